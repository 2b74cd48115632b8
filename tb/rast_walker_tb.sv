`timescale 1ns/1ps

module rast_walker_tb;
  import rast_tb_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  real half_period_ns = 0.5;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic [3:0]   walker_id = 4'd0;
  logic         bcast_in_valid = 1'b0;
  logic [7:0]   bcast_in_dest = '0;
  logic [342:0] bcast_in_data = '0;
  logic         bcast_out_valid;
  logic [7:0]   bcast_out_dest;
  logic [342:0] bcast_out_data;
  logic         quad_valid;
  logic         quad_ready = 1'b0;
  logic [71:0]  quad_data;
  logic         credit;
  logic         idle;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  rast_walker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .walker_id       (walker_id),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_dest   (bcast_in_dest),
    .bcast_in_data   (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_dest  (bcast_out_dest),
    .bcast_out_data  (bcast_out_data),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_data       (quad_data),
    .credit          (credit),
    .idle            (idle),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RANDOM NUMBERS
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(next_random() % longint'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // ERRORS
  int errors = 0;
  bit verbose = 1'b0;
  string test_name = "latency";
  longint cycle_limit = 100000;

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 200) finish_run();
  endfunction

  // WALKER POSITION
  int own_i;
  int own_j;
  int own_row;

  // TRIANGLE RECORDS
  // Every word the driver offers has a record. Kept words become serials in link order.
  triangle_t   record_triangle [int];
  box_t        record_box [int];
  int          record_code [int];
  bit          record_lazy [int];
  int          records = 0;

  longint      cycle = 0;
  logic [31:0] expected [longint];         // key: serial, stamp y, stamp x
  int          kept [$];                   // serials in link order with quads or credit pending
  int          serial_record [int];
  int          remaining [int];
  bit          credited [int];
  longint      kept_edge [int];
  bit          full_cover [int];
  bit          gapless [int];
  longint      order_list [longint];       // key: serial * 2^20 + index
  int          order_step [longint];       // engine steps since the first accepted tile
  bit          order_exact [longint];      // the tile queue cannot run dry before it
  int          first_delay [int];          // stepper clocks and search steps before the first quad
  int          order_next [int];
  longint      last_transfer [int];
  bit          gap_ready [int];            // skid buffer empty when kept
  longint      ready_low_edge = -1;
  int          credit_wait [$];            // serials whose credit has not come back
  int          next_serial = 0;
  longint      outstanding = 0;
  int          credits = 2;
  longint      delivered = 0;
  longint      last_quad_edge = -1;
  longint      last_keep_edge = -1;
  bit          last_kept_strict = 1'b1;

  // latency checks
  int          latency_serial = -1;
  longint      latency_extra = 0;          // traversal work before the first quad
  longint      latency_base = -1;          // pipeline depth, from the first case with no traversal work
  longint      latency_entry = -1;
  longint      latency_seen = -1;          // cycles of the last checked case
  int          latency_cases = 0;
  longint      timed_gaps = 0;
  bit          lazy_seen [longint];
  longint      lazy_first_edge = -1;

  function automatic longint quad_key(int serial, int qx, int qy);
    return (longint'(serial) <<< 24) | (longint'(qy) <<< 12) | longint'(qx);
  endfunction

  function automatic bit own_tile(int tx, int ty);
    return (tx & 3) == own_i && (ty & 3) == own_j;
  endfunction

  // Pixels of the stamp inside the box, every sample.
  function automatic logic [31:0] full_mask(int qx, int qy, box_t bx, int count);
    logic [31:0] mask;
    int x;
    int y;
    mask = '0;
    for (int p = 0; p < 4; p++) begin
      x = 2 * qx + (p & 1);
      y = 2 * qy + (p >> 1);
      if (x < bx.x0 || x > bx.x1 || y < bx.y0 || y > bx.y1) continue;
      for (int s = 0; s < count; s++) mask[8 * p + s] = 1'b1;
    end
    return mask;
  endfunction

  function automatic void flush_scoreboard();
    expected.delete();
    kept.delete();
    remaining.delete();
    credit_wait.delete();
    order_list.delete();
    order_step.delete();
    order_exact.delete();
    outstanding = 0;
    credits = 2;
    latency_serial = -1;
    lazy_seen.delete();
  endfunction

  // Expected quads of a kept word, and their order from the traversal of each accepted tile.
  function automatic void keep_word(int record, longint edge_number);
    triangle_t t;
    box_t      bx;
    int        count;
    int        serial;
    int        stamps;
    int        index;
    int        sx0;
    int        sy0;
    int        sx1;
    int        sy1;
    bit        covered_all;
    bit        all_wide;
    logic [31:0] mask;
    longint    plan_keys [$];
    int        plan_steps [$];
    bit        plan_exact [$];
    string     problem;
    int        delay;
    longint    position;
    t = record_triangle[record];
    bx = record_box[record];
    count = sample_count(record_code[record]);
    serial = next_serial;
    next_serial++;
    serial_record[serial] = record;
    remaining[serial] = 0;
    credited[serial] = 1'b0;
    kept_edge[serial] = edge_number;
    order_next[serial] = 0;
    last_transfer[serial] = -1;
    gap_ready[serial] = (outstanding == 0);
    kept.push_back(serial);
    credit_wait.push_back(serial);
    last_keep_edge = edge_number;
    covered_all = 1'b1;
    all_wide = 1'b1;
    if (!walker_marked(bx, int'(walker_id))) fail("bench sent a word to a walker that owns no tile of its box");
    if (record_lazy[record]) begin
      remaining[serial] = 1 << 30;
      full_cover[serial] = 1'b0;
      last_kept_strict = 1'b0;
      return;
    end

    // every covered stamp of the own tiles
    for (int ty = bx.y0 >> 4; ty <= (bx.y1 >> 4); ty++) begin
      for (int tx = bx.x0 >> 4; tx <= (bx.x1 >> 4); tx++) begin
        if (!own_tile(tx, ty)) continue;
        sx0 = ((16 * tx > bx.x0) ? 16 * tx : bx.x0) >> 1;
        sy0 = ((16 * ty > bx.y0) ? 16 * ty : bx.y0) >> 1;
        sx1 = ((16 * tx + 15 < bx.x1) ? 16 * tx + 15 : bx.x1) >> 1;
        sy1 = ((16 * ty + 15 < bx.y1) ? 16 * ty + 15 : bx.y1) >> 1;
        stamps = (sx1 - sx0 + 1) * (sy1 - sy0 + 1);
        if (stamps < 2) all_wide = 1'b0;
        if (!region_may_cover(t, 16 * tx, 16 * ty, 16 * tx + 15, 16 * ty + 15)) begin
          covered_all = 1'b0;
          continue;
        end
        for (int qy = sy0; qy <= sy1; qy++) begin
          for (int qx = sx0; qx <= sx1; qx++) begin
            mask = quad_mask(t, qx, qy, bx, count);
            if (mask != full_mask(qx, qy, bx, count)) covered_all = 1'b0;
            if (mask == 0) continue;
            expected[quad_key(serial, qx, qy)] = mask;
            remaining[serial] += 1;
            outstanding++;
          end
        end
      end
    end
    full_cover[serial] = covered_all;
    gapless[serial] = covered_all && all_wide;

    // order and engine steps from the traversal of the specification
    problem = walker_plan(t, bx, count, own_i, own_j, plan_keys, plan_steps, plan_exact, delay);
    first_delay[serial] = delay;
    if (problem != "") fail({"traversal model: ", problem});
    foreach (plan_keys[k]) begin
      position = (longint'(serial) <<< 20) + k;
      order_list[position] = quad_key(serial, int'(plan_keys[k] & 12'hFFF), int'(plan_keys[k] >>> 12));
      order_step[position] = plan_steps[k];
      order_exact[position] = plan_exact[k];
      if (!expected.exists(order_list[position]))
        fail($sformatf("traversal model: visits stamp (%0d,%0d) that is not covered", plan_keys[k] & 12'hFFF,
                       plan_keys[k] >>> 12));
    end
    index = plan_keys.size();
    if (index != remaining[serial])
      fail($sformatf("traversal model: tag %0d visits %0d of its %0d covered stamps", t.tag, index, remaining[serial]));
    if (verbose)
      $display("cycle %0d: kept tag %0d box (%0d,%0d)-(%0d,%0d) %0d samples, %0d quads%s", cycle, t.tag, bx.x0, bx.y0,
               bx.x1, bx.y1, count, remaining[serial], covered_all ? ", fully covered" : "");
    last_kept_strict = covered_all;
  endfunction

  // First own tile that passes, counting the rejected rows and tiles before it.
  function automatic void plan_latency(int serial, longint edge_number);
    triangle_t t;
    box_t      bx;
    int        count;
    int        first_tx;
    int        last_tx;
    int        rejected;
    bit        found;
    int        entry_x;
    int        entry_y;
    logic [31:0] mask;
    t = record_triangle[serial_record[serial]];
    bx = record_box[serial_record[serial]];
    count = sample_count(record_code[serial_record[serial]]);
    first_tx = -1;
    last_tx = -1;
    for (int tx = bx.x0 >> 4; tx <= (bx.x1 >> 4); tx++) begin
      if ((tx & 3) != own_i) continue;
      if (first_tx < 0) first_tx = tx;
      last_tx = tx;
    end
    rejected = 0;
    found = 1'b0;
    for (int ty = bx.y0 >> 4; ty <= (bx.y1 >> 4) && !found; ty++) begin
      if ((ty & 3) != own_j) continue;
      if (!probe_passes(t, 16 * first_tx, 16 * ty, 16 * last_tx + 15, 16 * ty + 15, count)) begin
        rejected++;
        continue;
      end
      for (int tx = first_tx; tx <= last_tx && !found; tx += 4) begin
        if (probe_passes(t, 16 * tx, 16 * ty, 16 * tx + 15, 16 * ty + 15, count)) begin
          found = 1'b1;
          entry_x = ((16 * tx > bx.x0) ? 16 * tx : bx.x0) >> 1;
          entry_y = ((16 * ty > bx.y0) ? 16 * ty : bx.y0) >> 1;
        end else begin
          rejected++;
        end
      end
    end
    if (!found) return;
    mask = quad_mask(t, entry_x, entry_y, bx, count);
    if (mask == 0) return;
    latency_serial = serial;
    latency_extra = rejected;
    latency_entry = quad_key(serial, entry_x, entry_y);
  endfunction

  // The first quad from the traversal model: rejected rows, rejected tiles and search steps before it.
  function automatic void plan_first_quad(int serial);
    if (first_delay[serial] < 0) return;
    latency_serial = serial;
    latency_extra = first_delay[serial];
    latency_entry = order_list[longint'(serial) <<< 20];
  endfunction

  // LAZY CHECK
  // A triangle too large to list: each quad is checked on arrival, and it never completes.
  function automatic void lazy_quad(int serial, int qx, int qy, logic [31:0] mask);
    triangle_t t;
    box_t bx;
    logic [31:0] want;
    longint key;
    t = record_triangle[serial_record[serial]];
    bx = record_box[serial_record[serial]];
    key = quad_key(serial, qx, qy);
    want = quad_mask(t, qx, qy, bx, sample_count(record_code[serial_record[serial]]));
    if (!own_tile(qx >> 3, qy >> 3)) fail($sformatf("quad (%0d,%0d) outside the own tiles", qx, qy));
    if (lazy_seen.exists(key)) fail($sformatf("quad (%0d,%0d) delivered twice", qx, qy));
    if (want != mask) fail($sformatf("quad (%0d,%0d) mask %h, expected %h", qx, qy, mask, want));
    lazy_seen[key] = 1'b1;
  endfunction

  function automatic void quad_arrived(logic [71:0] d, longint edge_number);
    logic [31:0] mask;
    int qx;
    int qy;
    int tag;
    int serial;
    int record;
    longint key;
    longint position;
    bit found_later;
    mask = d[31:0];
    qx = int'(d[43:32]);
    qy = int'(d[55:44]);
    tag = int'(d[71:56]);
    delivered++;
    last_quad_edge = edge_number;
    if (mask == 0) fail($sformatf("quad (%0d,%0d) tag %0d with an empty mask", qx, qy, tag));
    while (kept.size() > 0 && remaining[kept[0]] == 0) void'(kept.pop_front());
    if (kept.size() == 0) begin
      fail($sformatf("unexpected quad (%0d,%0d) mask %h tag %0d", qx, qy, mask, tag));
      return;
    end
    serial = kept[0];
    record = serial_record[serial];
    if (!credited[serial]) fail($sformatf("quad of tag %0d before its credit", tag));
    if (record_lazy[record] && record_triangle[record].tag == tag) begin
      lazy_quad(serial, qx, qy, mask);
      return;
    end
    key = quad_key(serial, qx, qy);
    if (!expected.exists(key) || record_triangle[record].tag != tag) begin
      found_later = 1'b0;
      for (int k = 1; k < kept.size(); k++) begin
        if (expected.exists(quad_key(kept[k], qx, qy)) && record_triangle[serial_record[kept[k]]].tag == tag)
          found_later = 1'b1;
      end
      if (found_later)
        fail($sformatf("quad (%0d,%0d) tag %0d overtook triangle tag %0d", qx, qy, tag, record_triangle[record].tag));
      else
        fail($sformatf("unexpected quad (%0d,%0d) mask %h tag %0d (expected tag %0d next)",
                       qx, qy, mask, tag, record_triangle[record].tag));
      return;
    end
    if (expected[key] != mask)
      fail($sformatf("quad (%0d,%0d) tag %0d mask %h, expected %h", qx, qy, tag, mask, expected[key]));
    position = (longint'(serial) <<< 20) + order_next[serial];
    if (order_list[position] != key) begin
      fail($sformatf("tag %0d: quad (%0d,%0d) out of traversal order, expected (%0d,%0d) as quad %0d", tag, qx, qy,
                     int'(order_list[position] & 12'hFFF), int'((order_list[position] >>> 12) & 12'hFFF),
                     order_next[serial]));
    end else if (gap_ready[serial] && ready_low_edge < kept_edge[serial] && order_next[serial] > 0) begin
      if (gapless[serial] && edge_number != last_transfer[serial] + 1)
        fail($sformatf("fully covered box: quad (%0d,%0d) came %0d cycles after the one before",
                       qx, qy, edge_number - last_transfer[serial]));
      if (order_exact[position]) timed_gaps++;
      if (order_exact[position] && edge_number - last_transfer[serial] != order_step[position] - order_step[position - 1])
        fail($sformatf("tag %0d: quad (%0d,%0d) came %0d cycles after the one before, the traversal takes %0d steps",
                       tag, qx, qy, edge_number - last_transfer[serial],
                       order_step[position] - order_step[position - 1]));
      if (edge_number - last_transfer[serial] < order_step[position] - order_step[position - 1])
        fail($sformatf("tag %0d: quad (%0d,%0d) came %0d cycles after the one before, sooner than %0d steps",
                       tag, qx, qy, edge_number - last_transfer[serial],
                       order_step[position] - order_step[position - 1]));
    end
    order_next[serial]++;
    last_transfer[serial] = edge_number;
    expected.delete(key);
    remaining[serial] -= 1;
    outstanding--;
  endfunction

  // BROADCAST DRIVER
  // Each queued entry is a record number, negative for a word addressed to another row.
  int     word_queue [$];
  int     word_gap_percent = 0;
  int     word_gap_max = 0;
  int     word_gap = 0;
  longint offer_from = 0;                 // first edge that may sample a queued word
  int     offered_record = -1;
  bit     word_offered = 1'b0;
  longint words_pushed = 0;
  longint words_taken = 0;

  always @(negedge clk) begin
    int record;
    logic [7:0] others;
    bcast_in_valid <= 1'b0;
    bcast_in_dest <= 8'(next_random());
    bcast_in_data <= {next_random(), next_random(), next_random(), next_random(), next_random(), next_random()};
    offered_record = -1;
    word_offered = 1'b0;
    others = 8'(next_random());
    others[own_row] = 1'b0;
    if (word_gap > 0) begin
      word_gap--;
    end else if (word_queue.size() > 0 && cycle + 1 >= offer_from) begin
      record = word_queue[0];
      if (record < 0) begin
        void'(word_queue.pop_front());
        word_offered = 1'b1;
        bcast_in_valid <= 1'b1;
        bcast_in_dest <= others;
      end else if (credits > 0) begin
        void'(word_queue.pop_front());
        word_offered = 1'b1;
        credits--;
        bcast_in_valid <= 1'b1;
        bcast_in_dest <= others | (8'd1 << own_row);
        bcast_in_data <= pack_broadcast(record_triangle[record], record_box[record], record_code[record]);
        offered_record = record;
      end
      if (word_gap_percent > 0 && chance(word_gap_percent)) word_gap = pick(1, word_gap_max);
    end
  end

  // QUAD READY, A REGISTER OF THE TOP
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_NEVER  = 3;
  localparam int READY_BURSTS = 4;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int burst_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: quad_ready <= 1'b1;
      READY_RANDOM: quad_ready <= chance(ready_percent);
      READY_TOGGLE: quad_ready <= ~quad_ready;
      READY_NEVER:  quad_ready <= 1'b0;
      default: begin
        if (burst_left == 0) begin
          quad_ready <= ~quad_ready;
          burst_left = quad_ready ? pick(10, 120) : pick(1, 40);
        end else begin
          burst_left--;
        end
      end
    endcase
  end

  // MONITOR
  bit          checking = 1'b0;
  bit          in_reset = 1'b0;
  longint      reset_a = -100;
  longint      reset_b = -100;
  longint      release_edge = -100;        // b + 1 of the last reset
  bit          seen_valid = 1'b0;
  logic [71:0] seen_data;
  bit          seen_transfer = 1'b0;
  bit          seen_clear = 1'b0;
  bit          seen_in_valid = 1'b0;
  logic [7:0]  seen_in_dest;
  logic [342:0] seen_in_data;
  bit          kept_one_back = 1'b0;
  bit          kept_two_back = 1'b0;
  longint      busy_before_last = 0;
  longint      strict_checked = -1;
  longint      keeps = 0;
  longint      keeps_since_reset = 0;
  longint      credit_pulses = 0;

  always @(posedge clk) begin
    bit reset_edge;
    bit clear_edge;
    bit window_low;
    bit transfer;
    bit keep;

    cycle++;
    reset_edge = !rst_n;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end

    if (reset_edge && !in_reset) begin
      in_reset = 1'b1;
      reset_a = cycle;
      checking = 1'b1;
    end
    if (reset_edge) reset_b = cycle;
    if (!reset_edge && in_reset) in_reset = 1'b0;
    // the walker clears its state at edges a + 1 to b + 1
    clear_edge = checking && cycle >= reset_a + 1 && (in_reset || cycle <= reset_b + 1);
    if (clear_edge) release_edge = cycle;

    // values seen here were set by edge cycle - 1
    window_low = checking && cycle - 1 >= reset_a + 1 && (in_reset || cycle - 1 <= reset_b + 1);
    if (window_low) begin
      if (quad_valid !== 1'b0) fail($sformatf("quad_valid high after edge a+%0d of a reset", cycle - 1 - reset_a));
      if (credit !== 1'b0) fail($sformatf("credit high after edge a+%0d of a reset", cycle - 1 - reset_a));
      if (idle !== 1'b0) fail($sformatf("idle high after edge a+%0d of a reset", cycle - 1 - reset_a));
    end

    // broadcast chain, one register
    if (checking && cycle - 1 > reset_a) begin
      if (bcast_out_data !== seen_in_data || bcast_out_dest !== seen_in_dest)
        fail("bcast_out does not repeat bcast_in one cycle later");
      if (window_low && bcast_out_valid !== 1'b0)
        fail($sformatf("bcast_out_valid high after edge a+%0d of a reset", cycle - 1 - reset_a));
      if (!window_low && bcast_out_valid !== seen_in_valid)
        fail("bcast_out_valid does not repeat bcast_in_valid one cycle later");
    end

    // credits
    if (checking && !window_low && cycle - 1 > reset_a && credit === 1'b1) begin
      credit_pulses++;
      if (credit_wait.size() == 0) begin
        fail("credit pulse with no triangle in the queue");
      end else begin
        credited[credit_wait.pop_front()] = 1'b1;
        credits++;
      end
      if (credits > 2) fail("more than two credits");
    end

    // quad port
    transfer = checking && cycle - 1 > reset_a && quad_valid === 1'b1 && quad_ready;
    if (checking && cycle - 1 > reset_a && seen_valid && !seen_transfer && !seen_clear) begin
      if (quad_valid !== 1'b1) fail("quad_valid dropped before its transfer");
      else if (quad_data !== seen_data) fail("quad_data changed before its transfer");
    end
    if (!quad_ready) ready_low_edge = cycle;
    if (checking && cycle - 1 > reset_a && quad_valid === 1'b1 && latency_serial >= 0) begin
      if (int'(quad_data[71:56]) == record_triangle[serial_record[latency_serial]].tag) begin
        latency_seen = cycle - 1 - kept_edge[latency_serial];
        latency_cases++;
        if (quad_key(latency_serial, int'(quad_data[43:32]), int'(quad_data[55:44])) != latency_entry)
          fail($sformatf("first quad (%0d,%0d) is not the first of the traversal", quad_data[43:32], quad_data[55:44]));
        if (latency_seen > 10 + latency_extra)
          fail($sformatf("first quad of tag %0d after %0d cycles, limit 10 and %0d of traversal work",
                         quad_data[71:56], latency_seen, latency_extra));
        // each rejected row, rejected tile and search step adds exactly one cycle
        if (latency_base >= 0 && latency_seen != latency_base + latency_extra)
          fail($sformatf("first quad of tag %0d after %0d cycles, not %0d of pipeline and %0d of traversal work",
                         quad_data[71:56], latency_seen, latency_base, latency_extra));
        if (latency_base < 0 && latency_extra == 0) latency_base = latency_seen;
        latency_serial = -1;
      end
    end
    if (transfer) quad_arrived(quad_data, cycle);
    if (checking && cycle - 1 > reset_a && lazy_first_edge == -2 && quad_valid === 1'b1) lazy_first_edge = cycle - 1;
    seen_valid = checking && cycle - 1 >= reset_a && quad_valid === 1'b1;
    seen_data = quad_data;
    seen_transfer = transfer;
    seen_clear = clear_edge;

    // idle
    if (checking && !window_low && cycle - 1 > reset_a) begin
      if (idle === 1'b1 && kept_two_back) fail("idle high one edge after a word was kept");
      if (idle === 1'b1 && busy_before_last != 0) fail($sformatf("idle high with %0d quads undelivered", busy_before_last));
      if (idle === 1'b1 && credit_wait.size() > 0 && kept_edge[credit_wait[0]] <= cycle - 2)
        fail("idle high with a credit not returned");
      if (outstanding == 0 && last_kept_strict && last_quad_edge >= last_keep_edge && word_queue.size() == 0 &&
          cycle - 1 >= last_quad_edge + 16 && strict_checked != last_quad_edge) begin
        strict_checked = last_quad_edge;
        if (idle !== 1'b1) fail($sformatf("idle still low 16 cycles after the last quad at edge %0d", last_quad_edge));
      end
      if (release_edge > last_keep_edge && release_edge > last_quad_edge && cycle - 1 == release_edge + 16 &&
          idle !== 1'b1)
        fail("idle still low 16 cycles after a reset with no work");
    end

    // words kept at this edge
    keep = checking && bcast_in_valid && bcast_in_dest[own_row] && !clear_edge;
    if (keep) begin
      keeps++;
      keeps_since_reset++;
      if (offered_record < 0) fail("bench error: kept word without a record");
      else begin
        keep_word(offered_record, cycle);
        // an idle walker, or one whose reset has just cleared it
        if ((idle === 1'b1 || keeps_since_reset == 1) && outstanding == remaining[next_serial - 1] &&
            credit_wait.size() == 1 && ready_mode == READY_ALWAYS && !record_lazy[offered_record])
          plan_first_quad(next_serial - 1);
        if (record_lazy[offered_record]) begin
          latency_serial = -1;
          lazy_first_edge = -2;
          plan_latency(next_serial - 1, cycle);
        end
      end
    end
    if (clear_edge) begin
      flush_scoreboard();
      keeps_since_reset = 0;
    end
    if (word_offered) words_taken++;
    word_offered = 1'b0;

    seen_in_valid = bcast_in_valid;
    seen_in_dest = bcast_in_dest;
    seen_in_data = bcast_in_data;
    kept_two_back = kept_one_back;
    kept_one_back = keep;
    busy_before_last = outstanding - (keep ? remaining[next_serial - 1] : 0);
  end

  // TEST HELPERS
  int next_tag = 1;

  function automatic int new_tag();
    int t;
    t = next_tag;
    next_tag = (next_tag + 1) & 16'hFFFF;
    if (next_tag == 0) next_tag = 1;
    return t;
  endfunction

  // Boxes are cut at the screen edge.
  function automatic box_t make_box(int x0, int y0, int x1, int y1);
    box_t s;
    s.x0 = x0;
    s.y0 = y0;
    s.x1 = (x1 > SCREEN - 1) ? SCREEN - 1 : x1;
    s.y1 = (y1 > SCREEN - 1) ? SCREEN - 1 : y1;
    return s;
  endfunction

  function automatic void raw_edge(ref triangle_t t, input int e, longint a, longint b, longint c);
    t.a[e] = a;
    t.b[e] = b;
    t.c[e] = c;
  endfunction

  function automatic void vertex_triangle(ref triangle_t t, input longint x0, longint y0, longint x1, longint y1,
                                          longint x2, longint y2);
    longint vx [3];
    longint vy [3];
    vx[0] = x0;
    vy[0] = y0;
    vx[1] = x1;
    vy[1] = y1;
    vx[2] = x2;
    vy[2] = y2;
    edges_from_vertices(t, vx, vy);
    box_from_vertices(t, vx, vy);
    t.tag = new_tag();
  endfunction

  function automatic void cover_all(ref triangle_t t);
    raw_edge(t, 0, A_MAX, A_MAX, C_MAX);
    raw_edge(t, 1, A_MIN, A_MIN, C_MAX);
    raw_edge(t, 2, A_MIN, A_MAX, C_MAX);
    t.tag = new_tag();
  endfunction

  // Queues a word for this walker with an already clipped box.
  function automatic void send_word(ref triangle_t t, input box_t bx, int code, bit lazy = 1'b0);
    if (!edges_fit(t)) fail($sformatf("bench error: tag %0d has an edge outside its field", t.tag));
    if (box_empty(bx) || bx.x0 < 0 || bx.y0 < 0 || bx.x1 > SCREEN - 1 || bx.y1 > SCREEN - 1)
      fail($sformatf("bench error: tag %0d has a box off the screen", t.tag));
    record_triangle[records] = t;
    record_box[records] = bx;
    record_code[records] = code;
    record_lazy[records] = lazy;
    word_queue.push_back(records);
    words_pushed++;
    records++;
  endfunction

  function automatic void drop_words();
    words_pushed -= word_queue.size();
    word_queue.delete();
  endfunction

  function automatic void send_foreign();
    word_queue.push_back(-1);
    words_pushed++;
  endfunction

  task automatic apply_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (words_taken < words_pushed || outstanding != 0 || credit_wait.size() != 0 || idle !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d quads, %0d credits outstanding after %0d cycles",
                       outstanding, credit_wait.size(), limit));
        report_missing();
        finish_run();
      end
    end
    @(negedge clk);
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    foreach (expected[key]) begin
      if (shown < 10)
        $display("  missing: tag %0d stamp (%0d,%0d) mask %h", record_triangle[serial_record[int'(key >>> 24)]].tag,
                 int'(key & 12'hFFF), int'((key >>> 12) & 12'hFFF), expected[key]);
      shown++;
    end
  endfunction

  // RANDOM WORK
  // A box that meets one own tile, and a triangle near it.
  function automatic box_t random_box(int size);
    int tx;
    int ty;
    int x0;
    int y0;
    int x1;
    int y1;
    int choice;
    choice = pick(0, 9);
    tx = 4 * ((choice == 0) ? 0 : (choice == 1) ? 127 : pick(0, 127)) + own_i;
    ty = 4 * ((choice == 2) ? 0 : (choice == 3) ? 127 : pick(0, 127)) + own_j;
    x0 = 16 * tx + pick(-size, 15);
    y0 = 16 * ty + pick(-size, 15);
    x1 = 16 * tx + pick(0, 15) + pick(0, size);
    y1 = 16 * ty + pick(0, 15) + pick(0, size);
    if (x0 > 16 * tx + 15) x0 = 16 * tx + 15;
    if (y0 > 16 * ty + 15) y0 = 16 * ty + 15;
    if (x1 < 16 * tx) x1 = 16 * tx;
    if (y1 < 16 * ty) y1 = 16 * ty;
    if (x0 > x1) x0 = x1;
    if (y0 > y1) y0 = y1;
    if (x0 < 0) x0 = 0;
    if (y0 < 0) y0 = 0;
    if (x1 > SCREEN - 1) x1 = SCREEN - 1;
    if (y1 > SCREEN - 1) y1 = SCREEN - 1;
    return make_box(x0, y0, x1, y1);
  endfunction

  function automatic longint clamp_position(longint v);
    if (v < 0) return 0;
    if (v > (64'sd1 <<< 21) - 1) return (64'sd1 <<< 21) - 1;
    return v;
  endfunction

  function automatic void random_triangle(ref triangle_t t, input box_t bx);
    longint vx [3];
    longint vy [3];
    int grid;
    int choice;
    int w;
    int h;
    choice = pick(0, 3);
    grid = (choice == 0) ? 1 : (choice == 1) ? 16 : (choice == 2) ? 128 : 256;
    w = bx.x1 - bx.x0 + 1;
    h = bx.y1 - bx.y0 + 1;
    for (int k = 0; k < 3; k++) begin
      vx[k] = clamp_position(256 * longint'(bx.x0 + pick(-w / 2 - 4, w + w / 2 + 4)) + pick(0, 255));
      vy[k] = clamp_position(256 * longint'(bx.y0 + pick(-h / 2 - 4, h + h / 2 + 4)) + pick(0, 255));
      if (grid > 1) begin
        vx[k] = vx[k] - vx[k] % grid;
        vy[k] = vy[k] - vy[k] % grid;
      end
    end
    if (chance(15)) begin
      // a sliver: the third vertex close to the first edge
      vx[2] = clamp_position((vx[0] + vx[1]) / 2 + pick(-300, 300));
      vy[2] = clamp_position((vy[0] + vy[1]) / 2 + pick(-300, 300));
    end
    vertex_triangle(t, vx[0], vy[0], vx[1], vy[1], vx[2], vy[2]);
  endfunction

  // Edges with small A and B through a point of the box, so that edge values near zero are common.
  function automatic void fine_triangle(ref triangle_t t, input box_t bx);
    longint qx;
    longint qy;
    qx = 256 * longint'(pick(bx.x0, bx.x1)) + 16 * sample_offset();
    qy = 256 * longint'(pick(bx.y0, bx.y1)) + 16 * sample_offset();
    for (int e = 0; e < 3; e++) begin
      t.a[e] = pick(-6, 6);
      t.b[e] = pick(-6, 6);
      t.c[e] = -(t.a[e] * qx + t.b[e] * qy) + (chance(70) ? pick(0, 4) : pick(0, 3000));
    end
    t.tag = new_tag();
  endfunction

  // Offsets of probe corners and sample rows in 1/16 pixel.
  function automatic int sample_offset();
    case (pick(0, 5))
      0: return 1;
      1: return 2;
      2: return 8;
      3: return 14;
      4: return 15;
      default: return pick(0, 15);
    endcase
  endfunction

  // Every edge at nearly its steepest, crossing close to a point of the box.
  function automatic void steep_triangle(ref triangle_t t, input box_t bx);
    longint qx;
    longint qy;
    qx = 256 * longint'(pick(bx.x0, bx.x1)) + pick(0, 255);
    qy = 256 * longint'(pick(bx.y0, bx.y1)) + pick(0, 255);
    for (int e = 0; e < 3; e++) begin
      t.a[e] = (chance(50) ? 1 : -1) * longint'(pick(1 << 20, (1 << 21) - 1));
      t.b[e] = (chance(50) ? 1 : -1) * longint'(pick(1 << 20, (1 << 21) - 1));
      t.c[e] = -(t.a[e] * qx + t.b[e] * qy) + longint'(pick(0, 1 << 30)) * pick(1, 4);
    end
    t.tag = new_tag();
  endfunction

  // A diagonal edge whose probe value is exactly 0 to 3 at every stamp of one diagonal of stamps,
  // the other two edges always passing: each row ends on a stamp that only just passes.
  function automatic void grazing_triangle(ref triangle_t t, input box_t bx, int count);
    int qx;
    int qy;
    int lo;
    int hi;
    int e;
    longint xs;
    longint ys;
    longint biased;
    lo = (count == 1) ? 8 : (count == 4) ? 2 : 1;
    hi = (count == 1) ? 8 : (count == 4) ? 14 : 15;
    qx = pick(bx.x0, bx.x1) >> 1;
    qy = pick(bx.y0, bx.y1) >> 1;
    e = pick(0, 2);
    for (int k = 0; k < 3; k++) begin
      t.a[k] = 0;
      t.b[k] = 0;
      t.c[k] = 1;
    end
    t.a[e] = chance(50) ? pick(1, 2) : -pick(1, 2);
    t.b[e] = (t.a[e] > 0) == chance(50) ? t.a[e] : -t.a[e];
    xs = (t.a[e] > 0) ? 256 * longint'(2 * qx + 1) + 16 * hi : 256 * longint'(2 * qx) + 16 * lo;
    ys = (t.b[e] > 0) ? 256 * longint'(2 * qy + 1) + 16 * hi : 256 * longint'(2 * qy) + 16 * lo;
    biased = longint'(pick(0, 7)) - (t.a[e] * xs + t.b[e] * ys);
    t.c[e] = top_or_left(t.a[e], t.b[e]) ? biased : biased + 1;
    t.tag = new_tag();
  endfunction

  // A steep diagonal edge within 1.5 * 2^30 of zero at the centre of pixel 0 of some stamp.
  function automatic void deep_triangle(ref triangle_t t, input box_t bx);
    int qx;
    int qy;
    int e;
    longint xc;
    longint yc;
    qx = pick(bx.x0, bx.x1) >> 1;
    qy = pick(bx.y0, bx.y1) >> 1;
    xc = 256 * longint'(2 * qx) + 128;
    yc = 256 * longint'(2 * qy) + 128;
    e = pick(0, 2);
    for (int k = 0; k < 3; k++) begin
      t.a[k] = 0;
      t.b[k] = 0;
      t.c[k] = 1;
    end
    t.a[e] = (chance(50) ? 1 : -1) * longint'(A_MAX - pick(0, 50));
    t.b[e] = (chance(50) ? 1 : -1) * longint'(A_MAX - pick(0, 50));
    t.c[e] = -(t.a[e] * xc + t.b[e] * yc) + longint'(pick(-(3 << 29), 3 << 29));
    t.tag = new_tag();
  endfunction

  // One edge with a given value at one sample of one stamp, from just below to just above zero
  // at every scale, and gradients of every size. The other edges always pass.
  function automatic void window_triangle(ref triangle_t t, input box_t bx, int count);
    int     qx;
    int     qy;
    int     p;
    int     s;
    int     e;
    int     scale;
    longint xs;
    longint ys;
    longint value;
    qx = pick(bx.x0, bx.x1) >> 1;
    qy = pick(bx.y0, bx.y1) >> 1;
    p = pick(0, 3);
    s = pick(0, count - 1);
    xs = 256 * longint'(2 * qx + (p & 1)) + 16 * sample_x(count, s);
    ys = 256 * longint'(2 * qy + (p >> 1)) + 16 * sample_y(count, s);
    e = pick(0, 2);
    for (int k = 0; k < 3; k++) begin
      t.a[k] = 0;
      t.b[k] = 0;
      t.c[k] = 1;
    end
    t.a[e] = (chance(50) ? 1 : -1) * (longint'(pick(0, (1 << pick(0, 21)) - 1)));
    t.b[e] = (chance(50) ? 1 : -1) * (longint'(pick(0, (1 << pick(0, 21)) - 1)));
    scale = chance(30) ? pick(0, 4) : pick(0, 30);
    value = (64'sd1 <<< scale) - longint'(pick(0, (1 << scale) / 2));
    if (chance(50)) value = -value;
    value = value - (t.a[e] * xs + t.b[e] * ys);
    t.c[e] = top_or_left(t.a[e], t.b[e]) ? value : value + 1;
    t.tag = new_tag();
  endfunction

  // Every edge multiplied by one factor: the same coverage with larger values.
  function automatic void scale_edges(ref triangle_t t);
    longint largest;
    longint factor;
    largest = 1;
    for (int e = 0; e < 3; e++) begin
      if (t.a[e] > largest) largest = t.a[e];
      if (-t.a[e] > largest) largest = -t.a[e];
      if (t.b[e] > largest) largest = t.b[e];
      if (-t.b[e] > largest) largest = -t.b[e];
    end
    factor = longint'(pick(2, 1 << 20)) % (A_MAX / largest + 1);
    for (int e = 0; e < 3; e++) begin
      if (factor < 2 || t.c[e] * factor > C_MAX || t.c[e] * factor < C_MIN) return;
    end
    for (int e = 0; e < 3; e++) begin
      t.a[e] *= factor;
      t.b[e] *= factor;
      t.c[e] *= factor;
    end
  endfunction

  function automatic void random_work(int size);
    triangle_t t;
    box_t bx;
    int code;
    int choice;
    bx = random_box(size);
    code = pick(0, 2);
    choice = pick(0, 99);
    if (choice < 8) cover_all(t);
    else if (choice < 18) fine_triangle(t, bx);
    else if (choice < 24) steep_triangle(t, bx);
    else if (choice < 32) grazing_triangle(t, bx, sample_count(code));
    else if (choice < 37) deep_triangle(t, bx);
    else if (choice < 50) window_triangle(t, bx, sample_count(code));
    else begin
      random_triangle(t, bx);
      if (choice < 60) scale_edges(t);
    end
    send_word(t, bx, code);
  endfunction

  task automatic start_up();
    apply_reset(6);
    wait_cycles(2);
  endtask

  // TESTS
  task automatic test_latency();
    triangle_t t;
    box_t bx;
    int x;
    int y;
    longint figure;
    cycle_limit = 20000;
    ready_mode = READY_ALWAYS;
    start_up();
    wait_cycles(20);

    // pipeline case: the first own tile is accepted and its entry stamp covered
    x = 16 * (4 * 9 + own_i);
    y = 16 * (4 * 5 + own_j);
    cover_all(t);
    send_word(t, make_box(x, y, x + 40, y + 23), 0);
    drain(2000);
    figure = latency_seen;
    if (latency_cases != 1) fail("pipeline case not measured");
    $display("FIGURE latency_cycles %0d", figure);
    if (figure > 10) fail($sformatf("pipeline latency %0d cycles, limit 10", figure));

    // the same with a vertex triangle, four and eight samples, and the box inside the tile
    for (int k = 0; k < 6; k++) begin
      x = 16 * (4 * pick(0, 127) + own_i);
      y = 16 * (4 * pick(0, 127) + own_j);
      vertex_triangle(t, 256 * longint'(x) - 512, 256 * longint'(y) - 512, 256 * longint'(x + 60), 256 * longint'(y),
                      256 * longint'(x), 256 * longint'(y + 50));
      bx = make_box(x + pick(0, 5), y + pick(0, 5), x + 30, y + 20);
      send_word(t, bx, k % 3);
      drain(2000);
      if (latency_seen > 10) fail($sformatf("latency %0d cycles", latency_seen));
    end

    // R3: lower-right half of a full-screen pass, the first own tile row is all rejected
    raw_edge(t, 0, 1, 1, -(64'sd1 <<< 21));
    raw_edge(t, 1, -1, 0, 64'sd1 <<< 21);
    raw_edge(t, 2, 0, -1, 64'sd1 <<< 21);
    t.tag = new_tag();
    send_word(t, make_box(0, 0, SCREEN - 1, SCREEN - 1), 0, 1'b1);
    while (lazy_seen.size() < 150 && cycle < 19000) @(negedge clk);
    if (lazy_first_edge < 0) fail("half-screen pass gave no quad");
    else $display("FIGURE half_screen_first_quad_cycles %0d", lazy_first_edge - last_keep_edge);

    // reset in the middle of that pass, then a word at edge b + 2, the first the walker keeps
    apply_reset(2);
    offer_from = reset_b + 2;
    cover_all(t);
    x = 16 * (4 * 3 + own_i);
    y = 16 * (4 * 2 + own_j);
    latency_cases = 0;
    send_word(t, make_box(x, y, x + 15, y + 15), 1);
    drain(2000);
    if (latency_cases != 1) fail("first word after a reset not measured");
    else $display("latency of the first word after a reset: %0d cycles", latency_seen);
  endtask

  task automatic test_random(int triangles);
    cycle_limit = 120000;
    ready_mode = READY_RANDOM;
    word_gap_percent = 30;
    word_gap_max = 12;
    start_up();
    for (int k = 0; k < triangles; k++) begin
      if (chance(10)) send_foreign();
      random_work(chance(80) ? pick(1, 40) : pick(40, 100));
      if (k % 25 == 24) begin
        case (pick(0, 4))
          0: ready_mode = READY_ALWAYS;
          1: ready_mode = READY_TOGGLE;
          2: ready_mode = READY_BURSTS;
          default: begin
            ready_mode = READY_RANDOM;
            ready_percent = pick(20, 100);
          end
        endcase
      end
      if (k % 60 == 59) begin
        wait_cycles(pick(0, 300));
        apply_reset(pick(1, 4));
        drop_words();
      end
      if (k % 30 == 15) begin
        ready_mode = READY_ALWAYS;
        drain(20000);
      end
      // one word at a time to an idle walker: first quads and gaps are timed
      if (k % 100 >= 80) begin
        ready_mode = READY_ALWAYS;
        drain(20000);
      end
      while (word_queue.size() > 3) @(negedge clk);
    end
    ready_mode = READY_RANDOM;
    drain(30000);
  endtask

  task automatic test_reset();
    triangle_t t;
    box_t bx;
    int x;
    int y;
    cycle_limit = 60000;
    start_up();
    for (int round = 0; round < 14; round++) begin
      ready_mode = (round % 3 == 0) ? READY_NEVER : (round % 3 == 1) ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 50;
      for (int k = 0; k < 4; k++) begin
        random_work(pick(10, 60));
        if (chance(30)) send_foreign();
      end
      wait_cycles(pick(1, 150));
      // words still queued go out during the reset and are dropped, or after it and are kept
      apply_reset(1 + round % 6);
      if (round % 2 == 0) begin
        drop_words();
        offer_from = reset_b + 2;
      end
      ready_mode = READY_ALWAYS;
      cover_all(t);
      x = 16 * (4 * pick(0, 127) + own_i);
      y = 16 * (4 * pick(0, 127) + own_j);
      bx = make_box(x + pick(0, 7), y + pick(0, 7), x + pick(8, 15), y + pick(8, 70));
      send_word(t, bx, round % 3);
      random_work(20);
      drain(8000);
    end

    // words addressed to this walker while its reset is held are not kept
    ready_mode = READY_ALWAYS;
    for (int len = 1; len < 5; len++) begin
      @(negedge clk);
      rst_n = 1'b0;
      for (int k = 0; k < 8; k++) begin
        cover_all(t);
        x = 16 * (4 * pick(0, 127) + own_i);
        y = 16 * (4 * pick(0, 127) + own_j);
        send_word(t, make_box(x, y, x + pick(0, 9), y + pick(0, 9)), k % 3);
      end
      repeat (len) @(negedge clk);
      rst_n = 1'b1;
      drain(4000);
    end
  endtask

  task automatic test_stall();
    triangle_t t;
    int x;
    int y;
    cycle_limit = 80000;
    start_up();
    ready_mode = READY_TOGGLE;
    for (int k = 0; k < 40; k++) begin
      random_work(pick(20, 70));
      while (word_queue.size() > 2) @(negedge clk);
    end
    drain(20000);
    ready_mode = READY_NEVER;
    for (int k = 0; k < 6; k++) random_work(pick(30, 80));
    wait_cycles(500);
    ready_mode = READY_BURSTS;
    drain(20000);
    // single cycles of ready against a full skid buffer
    for (int k = 0; k < 4; k++) begin
      ready_mode = READY_NEVER;
      cover_all(t);
      x = 16 * (4 * pick(0, 127) + own_i);
      y = 16 * (4 * pick(0, 127) + own_j);
      send_word(t, make_box(x, y, x + 15, y + 15), k % 3);
      wait_cycles(40);
      ready_mode = READY_RANDOM;
      ready_percent = 10 + 20 * k;
      drain(5000);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int k = 0; k < 30; k++) begin
      random_work(pick(5, 50));
      while (word_queue.size() > 2) @(negedge clk);
    end
    drain(20000);
  endtask

  task automatic test_edges();
    triangle_t t;
    box_t bx;
    int code;
    int x;
    int y;
    cycle_limit = 80000;
    ready_mode = READY_ALWAYS;
    start_up();

    // fully covered boxes: raster order of own tiles and stamps, one quad a clock
    for (int k = 0; k < 14; k++) begin
      cover_all(t);
      case (k)
        0: bx = make_box(0, 0, 8191, 16 * own_j + 3);
        1: bx = make_box(8100, 8100, 8191, 8191);
        2: bx = make_box(0, 8180, 200, 8191);
        3: bx = make_box(16 * own_i + 7, 16 * own_j + 7, 16 * own_i + 7, 16 * own_j + 7);
        4: bx = make_box(16 * own_i + 5, 0, 16 * own_i + 5, 8191);
        default: begin
          x = pick(0, 8000);
          y = pick(0, 8000);
          bx = make_box(x, y, x + pick(0, 180), y + pick(0, 140));
        end
      endcase
      if (!walker_marked(bx, int'(walker_id))) bx = make_box(16 * own_i, 16 * own_j, 16 * own_i + 70, 16 * own_j + 9);
      send_word(t, bx, k % 3);
      if (k < 3) drain(40000);
    end
    drain(40000);

    // R4: edge values past 46 bits at the corner of tile 511
    raw_edge(t, 0, A_MAX, 0, 64'sd30_792_501_687_423);
    raw_edge(t, 1, -1, 0, 256 * 8181);
    raw_edge(t, 2, 0, -1, 256 * 8192);
    t.tag = new_tag();
    send_word(t, make_box(8064, 16 * own_j, 8180, 16 * own_j + 80), 0);
    raw_edge(t, 0, A_MAX, A_MAX, C_MAX - A_MAX * 256 * 4000);
    t.tag = new_tag();
    send_word(t, make_box(8064 + 16 * own_i, 8000, 8191, 8191), 2);

    // largest slopes through the box
    for (int k = 0; k < 8; k++) begin
      longint px;
      longint py;
      longint a;
      longint b;
      bx = random_box(pick(10, 60));
      px = 256 * longint'((bx.x0 + bx.x1) / 2) + 16 * pick(0, 15);
      py = 256 * longint'((bx.y0 + bx.y1) / 2) + 16 * pick(0, 15);
      a = chance(50) ? A_MAX : -A_MAX;
      b = chance(50) ? A_MAX - pick(0, 3) : A_MIN + pick(0, 3);
      raw_edge(t, 0, a, b, -(a * px + b * py));
      raw_edge(t, 1, -a, b, a * px - b * py + A_MAX * 256 * 20);
      raw_edge(t, 2, pick(-5, 5), chance(50) ? A_MAX : A_MIN, 0);
      t.c[2] = -(t.a[2] * px + t.b[2] * py) + (chance(50) ? C_MAX / 4 : 0);
      t.tag = new_tag();
      send_word(t, bx, pick(0, 2));
    end

    // nothing covered: C at its most negative, and edges with A = B = 0
    raw_edge(t, 0, A_MAX, A_MAX, C_MIN);
    raw_edge(t, 1, A_MIN, 0, C_MAX);
    raw_edge(t, 2, 0, A_MIN, C_MAX);
    t.tag = new_tag();
    send_word(t, make_box(0, 0, 8191, 8191), 0);
    raw_edge(t, 0, 0, 0, 0);
    raw_edge(t, 1, 0, 0, 5);
    raw_edge(t, 2, 0, 0, 5);
    t.tag = new_tag();
    send_word(t, random_box(40), 1);
    raw_edge(t, 0, 0, 0, 1);
    t.tag = new_tag();
    send_word(t, random_box(40), 2);
    drain(40000);

    // top and bottom edges through sample rows, left and right edges through sample columns
    for (int code = 0; code < 3; code++) begin
      for (int k = 0; k < 4; k++) begin
        bx = random_box(30);
        y = (bx.y0 + bx.y1) / 2;
        x = (bx.x0 + bx.x1) / 2;
        raw_edge(t, 0, 0, 1, -(256 * longint'(y) + 16 * sample_y(sample_count(code), k)));
        raw_edge(t, 1, 0, -1, 256 * longint'(y + 3) + 16 * sample_y(sample_count(code), k));
        raw_edge(t, 2, (k & 1) ? 1 : -1, 0, (k & 1) ? -(256 * longint'(x) + 16 * sample_x(sample_count(code), k))
                                                   : 256 * longint'(x) + 16 * sample_x(sample_count(code), k));
        t.tag = new_tag();
        send_word(t, bx, code);
      end
    end
    drain(20000);

    // the first own rows rejected: the first quad comes one cycle later for each
    for (int k = 0; k < 8; k++) begin
      x = 16 * (4 * pick(0, 60) + own_i);
      y = 16 * (4 * pick(0, 60) + own_j);
      vertex_triangle(t, 256 * longint'(x + 100 * (k & 1)), 256 * longint'(y + 64 * (k / 2)), 256 * longint'(x + 400),
                      256 * longint'(y + 64 * (k / 2)), 256 * longint'(x + 250), 256 * longint'(y + 64 * (k / 2) + 300));
      bx = make_box(x, y, x + 250 + pick(0, 60), y + 64 * (k / 2) + 40);
      send_word(t, bx, pick(0, 2));
      drain(20000);
    end

    // edges that only just pass at the ends of rows, steep edges far below zero inside a stamp,
    // and edges near zero at one sample
    for (int k = 0; k < 60; k++) begin
      code = k % 3;
      bx = random_box(pick(10, 60));
      case (k % 4)
        0: deep_triangle(t, bx);
        1: grazing_triangle(t, bx, sample_count(code));
        default: window_triangle(t, bx, sample_count(code));
      endcase
      send_word(t, bx, code);
    end
    drain(30000);

    // wide boxes with gentle and steep edges: rows of many own tiles
    for (int k = 0; k < 16; k++) begin
      x = pick(0, 7000);
      y = pick(0, 8100);
      bx = make_box(x, y, x + pick(200, 1100), y + pick(4, 70));
      if (!walker_marked(bx, int'(walker_id))) bx = make_box(bx.x0, 16 * own_j, bx.x1, 16 * own_j + pick(0, 40));
      if (k % 2 == 0) fine_triangle(t, bx);
      else steep_triangle(t, bx);
      send_word(t, bx, pick(0, 2));
    end
    drain(30000);

    // shapes that need the left stack and searches both ways
    for (int k = 0; k < 40; k++) begin
      bx = random_box(pick(8, 30));
      x = bx.x0;
      y = bx.y0;
      case (k % 4)
        0: vertex_triangle(t, 256 * longint'(x + 14), 256 * longint'(y), 256 * longint'(x), 256 * longint'(y + 30),
                           256 * longint'(x + 30), 256 * longint'(y + 16));
        1: vertex_triangle(t, 256 * longint'(x + 2), 256 * longint'(y + 1), 256 * longint'(x + 31), 256 * longint'(y + 9),
                           256 * longint'(x + 5), 256 * longint'(y + 31));
        2: vertex_triangle(t, 256 * longint'(x + 30), 256 * longint'(y), 256 * longint'(x + 31), 256 * longint'(y + 31),
                           256 * longint'(x), 256 * longint'(y + 20));
        default: vertex_triangle(t, 256 * longint'(x) + pick(0, 4000), 256 * longint'(y) + pick(0, 4000),
                                 256 * longint'(x) + pick(0, 8000), 256 * longint'(y) + pick(0, 8000),
                                 256 * longint'(x) + pick(0, 8000), 256 * longint'(y) + pick(0, 8000));
      endcase
      send_word(t, bx, pick(0, 2));
      if (chance(20)) send_foreign();
    end
    drain(30000);
  endtask

  // MAIN
  initial begin
    int seed;
    int id;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (rng == 0) rng = 1;
    id = 0;
    void'($value$plusargs("id=%d", id));
    walker_id = 4'(id);
    own_i = id & 3;
    own_j = (id >> 2) & 3;
    own_row = id & 7;
    case (test_name)
      "latency": test_latency();
      "random":  test_random(400);
      "reset":   test_reset();
      "stall":   test_stall();
      "edges":   test_edges();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: walker %0d, %0d words kept, %0d quads, %0d credits in %0d cycles", test_name, id, keeps, delivered,
             credit_pulses, cycle);
    $display("%s: %0d first quads and %0d gaps between quads timed against the traversal", test_name, latency_cases,
             timed_gaps);
    finish_run();
  end

endmodule
