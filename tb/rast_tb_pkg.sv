package rast_tb_pkg;

  // SCREEN AND FIELD LIMITS
  localparam int SCREEN = 8192;
  localparam longint A_MAX = (64'sd1 <<< 21) - 1;
  localparam longint A_MIN = -(64'sd1 <<< 21);
  localparam longint C_MAX = (64'sd1 <<< 45) - 1;
  localparam longint C_MIN = -(64'sd1 <<< 45);

  typedef struct {
    longint a [3];
    longint b [3];
    longint c [3];
    int     x0;
    int     y0;
    int     x1;
    int     y1;
    int     tag;
  } triangle_t;

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
  } box_t;

  // SAMPLE POSITIONS
  function automatic int sample_count(int code);
    case (code & 3)
      0:       return 1;
      1:       return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int sample_x(int count, int s);
    if (count == 1) return 8;
    if (count == 4) begin
      case (s)
        0:       return 6;
        1:       return 14;
        2:       return 2;
        default: return 10;
      endcase
    end
    case (s)
      0:       return 9;
      1:       return 7;
      2:       return 13;
      3:       return 5;
      4:       return 3;
      5:       return 1;
      6:       return 11;
      default: return 15;
    endcase
  endfunction

  function automatic int sample_y(int count, int s);
    if (count == 1) return 8;
    if (count == 4) begin
      case (s)
        0:       return 2;
        1:       return 6;
        2:       return 10;
        default: return 14;
      endcase
    end
    case (s)
      0:       return 5;
      1:       return 11;
      2:       return 9;
      3:       return 3;
      4:       return 13;
      5:       return 7;
      6:       return 15;
      default: return 1;
    endcase
  endfunction

  // COVERAGE RULE
  function automatic bit top_or_left(longint a, longint b);
    return (a > 0) || (a == 0 && b > 0);
  endfunction

  function automatic bit edge_covers(longint a, longint b, longint c, longint xs, longint ys);
    longint value;
    value = a * xs + b * ys + c;
    if (value > 0) return 1'b1;
    if (value == 0 && top_or_left(a, b)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit sample_covered(input triangle_t t, longint xs, longint ys);
    for (int e = 0; e < 3; e++) begin
      if (!edge_covers(t.a[e], t.b[e], t.c[e], xs, ys)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit box_empty(box_t bx);
    return (bx.x0 > bx.x1) || (bx.y0 > bx.y1);
  endfunction

  function automatic box_t clip_box(input triangle_t t, box_t scissor);
    box_t r;
    r.x0 = (t.x0 > scissor.x0) ? t.x0 : scissor.x0;
    r.y0 = (t.y0 > scissor.y0) ? t.y0 : scissor.y0;
    r.x1 = (t.x1 < scissor.x1) ? t.x1 : scissor.x1;
    r.y1 = (t.y1 < scissor.y1) ? t.y1 : scissor.y1;
    return r;
  endfunction

  // Mask of the quad at stamp (qx, qy): bit 8p + s, pixels outside the box cleared.
  function automatic logic [31:0] quad_mask(input triangle_t t, int qx, int qy, box_t bx, int count);
    logic [31:0] mask;
    int x;
    int y;
    mask = '0;
    for (int p = 0; p < 4; p++) begin
      x = 2 * qx + (p & 1);
      y = 2 * qy + (p >> 1);
      if (x < bx.x0 || x > bx.x1 || y < bx.y0 || y > bx.y1) continue;
      for (int s = 0; s < count; s++) begin
        if (sample_covered(t, 256 * longint'(x) + 16 * sample_x(count, s),
                              256 * longint'(y) + 16 * sample_y(count, s)))
          mask[8 * p + s] = 1'b1;
      end
    end
    return mask;
  endfunction

  // A rectangle of pixels can hold a covered sample only if every edge reaches
  // zero somewhere on it. Used to skip empty regions of large boxes.
  function automatic bit region_may_cover(input triangle_t t, int px0, int py0, int px1, int py1);
    longint xs;
    longint ys;
    for (int e = 0; e < 3; e++) begin
      xs = (t.a[e] > 0) ? 256 * longint'(px1) + 256 : 256 * longint'(px0);
      ys = (t.b[e] > 0) ? 256 * longint'(py1) + 256 : 256 * longint'(py0);
      if (t.a[e] * xs + t.b[e] * ys + t.c[e] < 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // OWNERSHIP
  function automatic int stamp_walker(int qx, int qy);
    return 4 * ((qy >> 3) & 3) + ((qx >> 3) & 3);
  endfunction

  function automatic int pixel_walker(int x, int y);
    return 4 * ((y >> 4) & 3) + ((x >> 4) & 3);
  endfunction

  // Dispatch rule: the box shares a pixel with a tile of walker (i, j).
  function automatic bit walker_marked(box_t bx, int id);
    bit hit_x;
    bit hit_y;
    hit_x = 1'b0;
    hit_y = 1'b0;
    if (box_empty(bx)) return 1'b0;
    for (int tx = bx.x0 >> 4; tx <= (bx.x1 >> 4); tx++) if ((tx & 3) == (id & 3)) hit_x = 1'b1;
    for (int ty = bx.y0 >> 4; ty <= (bx.y1 >> 4); ty++) if ((ty & 3) == ((id >> 2) & 3)) hit_y = 1'b1;
    return hit_x && hit_y;
  endfunction

  // EDGES FROM VERTICES
  // Vertices in 1/256 pixel. The edges are oriented so that the inside is positive.
  function automatic void edges_from_vertices(ref triangle_t t, input longint vx [3], longint vy [3]);
    longint orient;
    for (int k = 0; k < 3; k++) begin
      t.a[k] = vy[k] - vy[(k + 1) % 3];
      t.b[k] = vx[(k + 1) % 3] - vx[k];
      t.c[k] = vx[k] * vy[(k + 1) % 3] - vx[(k + 1) % 3] * vy[k];
    end
    orient = t.a[0] * vx[2] + t.b[0] * vy[2] + t.c[0];
    if (orient < 0) begin
      for (int k = 0; k < 3; k++) begin
        t.a[k] = -t.a[k];
        t.b[k] = -t.b[k];
        t.c[k] = -t.c[k];
      end
    end
  endfunction

  function automatic bit edges_fit(input triangle_t t);
    for (int e = 0; e < 3; e++) begin
      if (t.a[e] > A_MAX || t.a[e] < A_MIN) return 1'b0;
      if (t.b[e] > A_MAX || t.b[e] < A_MIN) return 1'b0;
      if (t.c[e] > C_MAX || t.c[e] < C_MIN) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Box of the vertices, in pixels, limited to the screen.
  function automatic void box_from_vertices(ref triangle_t t, input longint vx [3], longint vy [3]);
    longint lo_x;
    longint hi_x;
    longint lo_y;
    longint hi_y;
    lo_x = vx[0];
    hi_x = vx[0];
    lo_y = vy[0];
    hi_y = vy[0];
    for (int k = 1; k < 3; k++) begin
      if (vx[k] < lo_x) lo_x = vx[k];
      if (vx[k] > hi_x) hi_x = vx[k];
      if (vy[k] < lo_y) lo_y = vy[k];
      if (vy[k] > hi_y) hi_y = vy[k];
    end
    t.x0 = int'(lo_x >>> 8);
    t.y0 = int'(lo_y >>> 8);
    t.x1 = int'(hi_x >>> 8);
    t.y1 = int'(hi_y >>> 8);
    if (t.x0 < 0) t.x0 = 0;
    if (t.y0 < 0) t.y0 = 0;
    if (t.x1 > SCREEN - 1) t.x1 = SCREEN - 1;
    if (t.y1 > SCREEN - 1) t.y1 = SCREEN - 1;
  endfunction

  // LINK PACKETS
  function automatic logic [383:0] pack_triangle(input triangle_t t);
    logic [383:0] d;
    int base;
    d = '0;
    d[0] = 1'b0;
    d[16:1] = t.tag[15:0];
    d[29:17] = t.x0[12:0];
    d[42:30] = t.y0[12:0];
    d[55:43] = t.x1[12:0];
    d[68:56] = t.y1[12:0];
    for (int e = 0; e < 3; e++) begin
      base = 69 + 90 * e;
      d[base +: 22] = t.a[e][21:0];
      d[base + 22 +: 22] = t.b[e][21:0];
      d[base + 44 +: 46] = t.c[e][45:0];
    end
    return d;
  endfunction

  function automatic logic [383:0] pack_config(box_t scissor, int code);
    logic [383:0] d;
    d = '0;
    d[0] = 1'b1;
    d[13:1] = scissor.x0[12:0];
    d[26:14] = scissor.y0[12:0];
    d[39:27] = scissor.x1[12:0];
    d[52:40] = scissor.y1[12:0];
    d[54:53] = code[1:0];
    return d;
  endfunction

  function automatic void unpack_triangle(logic [383:0] d, ref triangle_t t);
    int base;
    t.tag = int'(d[16:1]);
    t.x0 = int'(d[29:17]);
    t.y0 = int'(d[42:30]);
    t.x1 = int'(d[55:43]);
    t.y1 = int'(d[68:56]);
    for (int e = 0; e < 3; e++) begin
      base = 69 + 90 * e;
      t.a[e] = longint'($signed(d[base +: 22]));
      t.b[e] = longint'($signed(d[base + 22 +: 22]));
      t.c[e] = longint'($signed(d[base + 44 +: 46]));
    end
  endfunction

  function automatic box_t unpack_scissor(logic [383:0] d);
    box_t s;
    s.x0 = int'(d[13:1]);
    s.y0 = int'(d[26:14]);
    s.x1 = int'(d[39:27]);
    s.y1 = int'(d[52:40]);
    return s;
  endfunction

  // BROADCAST WORD
  function automatic longint biased_c(longint a, longint b, longint c);
    return top_or_left(a, b) ? c : c - 1;
  endfunction

  function automatic logic [342:0] pack_broadcast(input triangle_t t, box_t bx, int code);
    logic [342:0] d;
    longint origin_x;
    longint origin_y;
    longint e0;
    logic [63:0] e0_bits;
    int base;
    origin_x = 256 * longint'(bx.x0 & ~63);
    origin_y = 256 * longint'(bx.y0 & ~63);
    d = '0;
    d[15:0] = t.tag[15:0];
    d[28:16] = bx.x0[12:0];
    d[41:29] = bx.y0[12:0];
    d[54:42] = bx.x1[12:0];
    d[67:55] = bx.y1[12:0];
    d[69:68] = code[1:0];
    for (int e = 0; e < 3; e++) begin
      base = 70 + 91 * e;
      e0 = biased_c(t.a[e], t.b[e], t.c[e]) + t.a[e] * origin_x + t.b[e] * origin_y;
      e0_bits = e0;
      d[base +: 22] = t.a[e][21:0];
      d[base + 22 +: 22] = t.b[e][21:0];
      d[base + 44 +: 47] = e0_bits[46:0];
    end
    return d;
  endfunction

  // TILE PROBES
  // Largest biased edge value over the sample span of a pixel rectangle.
  function automatic bit probe_passes(input triangle_t t, int px0, int py0, int px1, int py1, int count);
    int lo;
    int hi;
    longint xs;
    longint ys;
    lo = (count == 1) ? 8 : (count == 4) ? 2 : 1;
    hi = (count == 1) ? 8 : (count == 4) ? 14 : 15;
    for (int e = 0; e < 3; e++) begin
      xs = (t.a[e] > 0) ? 256 * longint'(px1) + 16 * hi : 256 * longint'(px0) + 16 * lo;
      ys = (t.b[e] > 0) ? 256 * longint'(py1) + 16 * hi : 256 * longint'(py0) + 16 * lo;
      if (t.a[e] * xs + t.b[e] * ys + biased_c(t.a[e], t.b[e], t.c[e]) < 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // STAMP TRAVERSAL
  // The engine of the specification, step by step, over one accepted tile.
  localparam int ARRIVE_ENTRY = 0;
  localparam int ARRIVE_SWEEP = 1;
  localparam int ARRIVE_POP_LEFT = 2;
  localparam int ARRIVE_POP_DOWN = 3;
  localparam int ARRIVE_SEARCH_DOWN = 4;
  localparam int ARRIVE_SEARCH_RIGHT = 5;
  localparam int ARRIVE_SEARCH_LEFT = 6;

  function automatic bit stamp_live(input triangle_t t, int qx, int qy, int sx0, int sy0, int sx1, int sy1, int count);
    if (qx < sx0 || qx > sx1 || qy < sy0 || qy > sy1) return 1'b0;
    return probe_passes(t, 2 * qx, 2 * qy, 2 * qx + 1, 2 * qy + 1, count);
  endfunction

  function automatic bit map_live(const ref bit live_map [64], input int qx, int qy, int sx0, int sy0, int sx1, int sy1);
    if (qx < sx0 || qx > sx1 || qy < sy0 || qy > sy1) return 1'b0;
    return live_map[(qy - sy0) * 8 + (qx - sx0)];
  endfunction

  // Returns an empty string, or what went wrong with the model.
  function automatic string traverse_tile(input triangle_t t, box_t bx, int count, int tx, int ty,
                                          ref int visit_x [$], ref int visit_y [$], ref bit visit_live [$]);
    int  sx0;
    int  sy0;
    int  sx1;
    int  sy1;
    int  cx;
    int  cy;
    int  arrived;
    bit  right;
    bit  left_valid;
    int  left_x;
    int  left_y;
    bit  down_valid;
    int  down_x;
    int  down_y;
    bit  saved_down;
    bit  moved_left;
    bit  moved_right;
    bit  live;
    bit  want_right;
    bit  want_left;
    bit  flat_only;
    bit  flat_up;
    bit  seen [int];
    bit  live_map [64];
    int  xs;
    int  ys;
    int  lo;
    int  hi;
    longint v;
    sx0 = ((16 * tx > bx.x0) ? 16 * tx : bx.x0) >> 1;
    sy0 = ((16 * ty > bx.y0) ? 16 * ty : bx.y0) >> 1;
    sx1 = ((16 * tx + 15 < bx.x1) ? 16 * tx + 15 : bx.x1) >> 1;
    sy1 = ((16 * ty + 15 < bx.y1) ? 16 * ty + 15 : bx.y1) >> 1;
    lo = (count == 1) ? 8 : (count == 4) ? 2 : 1;
    hi = (count == 1) ? 8 : (count == 4) ? 14 : 15;
    for (int qy = sy0; qy <= sy1; qy++)
      for (int qx = sx0; qx <= sx1; qx++)
        live_map[(qy - sy0) * 8 + (qx - sx0)] = stamp_live(t, qx, qy, sx0, sy0, sx1, sy1, count);
    cx = sx0;
    cy = sy0;
    arrived = ARRIVE_ENTRY;
    right = 1'b1;
    left_valid = 1'b0;
    down_valid = 1'b0;
    saved_down = 1'b0;
    moved_left = 1'b0;
    moved_right = 1'b0;
    for (int step = 0; step < 200; step++) begin
      if (seen.exists(cy * 4096 + cx))
        return $sformatf("stamp (%0d,%0d) visited twice in tile (%0d,%0d)", cx, cy, tx, ty);
      seen[cy * 4096 + cx] = 1'b1;
      live = map_live(live_map, cx, cy, sx0, sy0, sx1, sy1);
      visit_x.push_back(cx);
      visit_y.push_back(cy);
      visit_live.push_back(live);
      if (live) begin
        if (arrived == ARRIVE_ENTRY || arrived == ARRIVE_POP_DOWN || arrived == ARRIVE_SEARCH_DOWN) begin
          right = 1'b1;
          if (map_live(live_map, cx - 1, cy, sx0, sy0, sx1, sy1)) begin
            left_valid = 1'b1;
            left_x = cx - 1;
            left_y = cy;
          end
        end
        if (arrived == ARRIVE_SEARCH_LEFT) right = 1'b0;
        if (arrived == ARRIVE_SEARCH_RIGHT) right = 1'b1;
        if (!down_valid && !saved_down && map_live(live_map, cx, cy + 1, sx0, sy0, sx1, sy1)) begin
          down_valid = 1'b1;
          down_x = cx;
          down_y = cy + 1;
          saved_down = 1'b1;
        end
        if (right && map_live(live_map, cx + 1, cy, sx0, sy0, sx1, sy1)) begin
          cx++;
          arrived = ARRIVE_SWEEP;
        end else if (right && left_valid) begin
          cx = left_x;
          cy = left_y;
          left_valid = 1'b0;
          right = 1'b0;
          arrived = ARRIVE_POP_LEFT;
        end else if (!right && map_live(live_map, cx - 1, cy, sx0, sy0, sx1, sy1)) begin
          cx--;
          arrived = ARRIVE_SWEEP;
        end else if (down_valid) begin
          cx = down_x;
          cy = down_y;
          down_valid = 1'b0;
          right = 1'b1;
          saved_down = 1'b0;
          moved_left = 1'b0;
          moved_right = 1'b0;
          arrived = ARRIVE_POP_DOWN;
        end else if (cy < sy1) begin
          cy++;
          saved_down = 1'b0;
          moved_left = 1'b0;
          moved_right = 1'b0;
          arrived = ARRIVE_SEARCH_DOWN;
        end else begin
          return "";
        end
      end else begin
        want_right = 1'b0;
        want_left = 1'b0;
        flat_only = 1'b1;
        flat_up = 1'b0;
        for (int e = 0; e < 3; e++) begin
          xs = (t.a[e] > 0) ? 256 * (2 * cx + 1) + 16 * hi : 256 * (2 * cx) + 16 * lo;
          ys = (t.b[e] > 0) ? 256 * (2 * cy + 1) + 16 * hi : 256 * (2 * cy) + 16 * lo;
          v = t.a[e] * longint'(xs) + t.b[e] * longint'(ys) + biased_c(t.a[e], t.b[e], t.c[e]);
          if (v >= 0) continue;
          if (t.a[e] > 0) want_right = 1'b1;
          if (t.a[e] < 0) want_left = 1'b1;
          if (t.a[e] != 0) flat_only = 1'b0;
          if (t.a[e] == 0 && t.b[e] < 0) flat_up = 1'b1;
        end
        if ((want_right && want_left) || cx < sx0 || cx > sx1) begin
          if (cy < sy1) begin
            cy++;
            saved_down = 1'b0;
            moved_left = 1'b0;
            moved_right = 1'b0;
            arrived = ARRIVE_SEARCH_DOWN;
          end else begin
            return "";
          end
        end else if (want_right && !moved_left && cx + 1 <= sx1) begin
          cx++;
          moved_right = 1'b1;
          arrived = ARRIVE_SEARCH_RIGHT;
        end else if (want_left && !moved_right && cx - 1 >= sx0) begin
          cx--;
          moved_left = 1'b1;
          arrived = ARRIVE_SEARCH_LEFT;
        end else if (flat_only && flat_up) begin
          return "";
        end else if (cy < sy1) begin
          cy++;
          saved_down = 1'b0;
          moved_left = 1'b0;
          moved_right = 1'b0;
          arrived = ARRIVE_SEARCH_DOWN;
        end else begin
          return "";
        end
      end
    end
    return $sformatf("tile (%0d,%0d) did not finish", tx, ty);
  endfunction


  // The quads of one walker in traversal order, with the engine steps before each and whether
  // its distance from the quad before it is exact: the tile queue cannot run dry between them
  // when the stepper needs fewer clocks to reach the next tile than the engine spends in the
  // current one, with a margin of three. A rejected row costs the stepper one clock, and so
  // does every tile of a passing row. first_delay counts the clocks and steps before the
  // first quad when it lies in the first accepted tile, else it is -1.
  function automatic string walker_plan(input triangle_t t, box_t bx, int count, int own_i, int own_j,
                                        ref longint keys [$], ref int steps [$], ref bit exact [$],
                                        ref int first_delay);
    int     first_tx;
    int     last_tx;
    int     tiles;
    int     clock;
    int     step;
    int     last_tile;
    bit     tight;
    int     tile_clock [$];
    int     tile_steps [$];
    int     visit_x [$];
    int     visit_y [$];
    bit     visit_live [$];
    string  problem;
    keys.delete();
    steps.delete();
    exact.delete();
    first_delay = -1;
    first_tx = -1;
    last_tx = -1;
    for (int tx = bx.x0 >> 4; tx <= (bx.x1 >> 4); tx++) begin
      if ((tx & 3) != own_i) continue;
      if (first_tx < 0) first_tx = tx;
      last_tx = tx;
    end
    if (first_tx < 0) return "";
    tiles = 0;
    clock = 0;
    step = 0;
    last_tile = -1;
    for (int ty = bx.y0 >> 4; ty <= (bx.y1 >> 4); ty++) begin
      if ((ty & 3) != own_j) continue;
      if (!probe_passes(t, 16 * first_tx, 16 * ty, 16 * last_tx + 15, 16 * ty + 15, count)) begin
        clock++;
        continue;
      end
      for (int tx = first_tx; tx <= last_tx; tx += 4) begin
        clock++;
        if (!probe_passes(t, 16 * tx, 16 * ty, 16 * tx + 15, 16 * ty + 15, count)) continue;
        visit_x.delete();
        visit_y.delete();
        visit_live.delete();
        problem = traverse_tile(t, bx, count, tx, ty, visit_x, visit_y, visit_live);
        if (problem != "") return problem;
        tile_clock.push_back(clock);
        tile_steps.push_back(visit_x.size());
        foreach (visit_x[k]) begin
          if (visit_live[k] && quad_mask(t, visit_x[k], visit_y[k], bx, count) != 0) begin
            tight = 1'b1;
            for (int m = (last_tile < 0) ? tiles : last_tile; m < tiles; m++)
              if (tile_clock[m + 1] - tile_clock[m] - 1 + 3 >= tile_steps[m]) tight = 1'b0;
            if (keys.size() == 0 && tiles == 0) first_delay = clock - 1 + k;
            keys.push_back((longint'(visit_y[k]) <<< 12) | longint'(visit_x[k]));
            steps.push_back(step);
            exact.push_back(tight);
            last_tile = tiles;
          end
          step++;
        end
        tiles++;
      end
    end
    return "";
  endfunction

  // QUAD LANE
  function automatic logic [71:0] pack_lane(logic [31:0] mask, int qx, int qy, int tag);
    logic [71:0] d;
    d[31:0] = mask;
    d[43:32] = qx[11:0];
    d[55:44] = qy[11:0];
    d[71:56] = tag[15:0];
    return d;
  endfunction

endpackage
