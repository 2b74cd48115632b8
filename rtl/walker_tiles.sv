// Tile stepper over the walker's own tiles, with the two-entry tile queue in front of the stamp engine.
module walker_tiles
  import rast_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // TRIANGLE QUEUE HEAD
  input  logic        head_valid,
  input  logic [15:0] head_tag,
  input  logic [1:0]  head_samples,
  input  logic [21:0] head_a [3],
  input  logic [21:0] head_b [3],
  input  logic [46:4] head_e0 [3],
  input  logic [2:0]  head_cx,
  input  logic [2:0]  head_cy,
  input  logic [6:0]  head_cols,
  input  logic [6:0]  head_rows,
  input  logic [8:0]  head_tile_x,
  input  logic [8:0]  head_tile_y,
  input  logic [3:0]  head_box_edges,
  input  logic [15:0] head_offsets,
  output logic        take,

  // TILE QUEUE HEAD
  input  logic        tile_pop,
  output logic        tile_valid,
  output logic [37:0] tile_ps [3],       // probe value of the entry stamp, bits 46:9
  output logic [8:4]  tile_low [3],      // bits 8:4 of every probe value of the triangle
  output logic [21:0] tile_a [3],
  output logic [21:0] tile_b [3],
  output logic [1:0]  tile_samples,
  output logic [15:0] tile_tag,
  output logic [8:0]  tile_x,
  output logic [8:0]  tile_y,
  output logic [2:0]  tile_column_min,
  output logic [2:0]  tile_column_max,
  output logic [2:0]  tile_row_min,
  output logic [2:0]  tile_row_max,
  output logic [3:0]  tile_cut,          // outer pixel column or row outside the box: left, right, top, bottom

  output logic        busy
);

  // Every step inside a triangle moves a probe value by a multiple of 2^9,
  // so the stepper and the stamp engine keep bits 46:9, and bits 8:4 travel
  // once per triangle. Every term of every sum is a multiple of 16, so bits
  // 3:0 of E0 never carry and are not kept.

  // TRIANGLE REGISTERS
  logic [21:0] a [3];
  logic [21:0] b [3];
  logic        a_positive [3];
  logic        b_positive [3];
  logic [8:4]  low [3];
  logic [1:0]  samples;
  logic [2:0]  margin;          // sample margin of 8, 2 or 1 in 1/16 pixel, one-hot
  logic [15:0] tag;
  logic [2:0]  cx;
  logic [2:0]  cy;
  logic [6:0]  cols;
  logic [6:0]  rows;
  logic [8:0]  first_x;
  logic [3:0]  box_edges;
  logic [15:0] offsets;

  always_ff @(posedge clk) begin
    if (take) begin
      a <= head_a;
      b <= head_b;
      for (int k = 0; k < 3; k++) begin
        a_positive[k] <= ~head_a[k][21] & (head_a[k] != '0);
        b_positive[k] <= ~head_b[k][21] & (head_b[k] != '0);
      end
      samples <= head_samples;
      margin <= {head_samples[1], head_samples == SAMPLES_4, head_samples == SAMPLES_1};
      tag <= head_tag;
      cols <= head_cols;
      rows <= head_rows;
      first_x <= head_tile_x;
      box_edges <= head_box_edges;
      offsets <= head_offsets;
    end
  end

  // STEPPER STATE
  // The probe values are kept at the probes themselves: tile_probe of the
  // current tile and row_start of the first own tile of the current row.
  // row_pass holds the signs of the current row's probe. Each decision reads
  // only registered signs.
  logic        active;
  logic        first_probe;     // clock after take: first tile probe from E0
  logic        first_row;       // clock after that: first row probe
  logic [6:0]  col;
  logic [6:0]  row;
  logic [8:0]  x;
  logic [8:0]  y;
  logic [37:0] tile_probe [3];
  logic [37:0] row_start [3];
  logic [2:0]  row_pass;

  // STEP DECISION
  // A row whose probe fails is skipped in the clock of its first tile. A
  // passing tile waits while the tile queue is full. The row probe is the
  // first tile's probe plus a run that is never negative, so a skipped row
  // always has a failing first tile and push and advance need no row test.
  logic [1:0] queued;
  logic       queue_full;
  logic       at_left;
  logic       at_top;
  logic       last_col;
  logic       last_row;
  logic       tile_pass;
  logic       skip_row;
  logic       row_end;
  logic       stepping;
  logic       push;
  logic       advance;
  logic       new_row;
  logic       finish;

  assign tile_pass = ~tile_probe[0][37] & ~tile_probe[1][37] & ~tile_probe[2][37];

  assign queue_full = queued == 2'd2;
  assign skip_row = at_left & ~(&row_pass);
  assign stepping = active & ~first_probe & ~first_row;
  assign push = stepping & tile_pass & ~queue_full;
  assign advance = stepping & (~tile_pass | ~queue_full);
  assign row_end = skip_row | last_col;
  assign new_row = advance & row_end;
  assign finish = new_row & last_row;
  assign take = head_valid & (~active | finish);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      first_probe <= 1'b0;
      first_row <= 1'b0;
    end else begin
      first_probe <= take;
      first_row <= first_probe;
      if (take) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // ENTRY OFFSETS
  // cx and cy place the first own tile and are only needed for the first
  // probe. c0 and r0 move the entry stamp in from the box's left and top
  // edges in the tiles that hold them. Each pair is zero outside its use.
  logic [2:0] c0;
  logic [2:0] r0;

  always_ff @(posedge clk) begin
    if (take) begin
      cx <= head_cx;
      cy <= head_cy;
      c0 <= 3'd0;
      r0 <= 3'd0;
    end else if (first_probe) begin
      cx <= 3'd0;
      cy <= 3'd0;
      c0 <= box_edges[0] ? offsets[3:1] : 3'd0;
      r0 <= box_edges[2] ? offsets[11:9] : 3'd0;
    end else if (new_row) begin
      c0 <= box_edges[0] ? offsets[3:1] : 3'd0;
      r0 <= 3'd0;
    end else if (advance) begin
      c0 <= 3'd0;
    end
  end

  // The place flags are kept in registers beside the counters, so the
  // decision and the entry stamp do not wait for their compares.
  always_ff @(posedge clk) begin
    if (take) begin
      col <= 7'd0;
      row <= 7'd0;
      x <= head_tile_x;
      y <= head_tile_y;
      at_left <= 1'b1;
      at_top <= 1'b1;
      last_col <= head_cols == 7'd0;
      last_row <= head_rows == 7'd0;
    end else if (new_row) begin
      col <= 7'd0;
      row <= row + 7'd1;
      x <= first_x;
      y <= y + 9'd4;
      at_left <= 1'b1;
      at_top <= 1'b0;
      last_col <= cols == 7'd0;
      last_row <= row + 7'd1 == rows;
    end else if (advance) begin
      col <= col + 7'd1;
      x <= x + 9'd4;
      at_left <= 1'b0;
      last_col <= col + 7'd1 == cols;
    end
  end

  // PROBES
  // For an edge, the probe corner of a rectangle sits, in 1/16 pixel, at the
  // far side less the sample margin m along a positive gradient and at the
  // margin otherwise, and the tile probe looks a further 7 stamps along a
  // positive gradient. The first tile probe therefore moves E0 by cx and cy
  // tiles and by 256 G - m G along a positive gradient G, m G otherwise.
  // The entry probe goes 7 stamps back along positive gradients and c0 and
  // r0 stamps in. A step to the next own tile adds 64 pixels of A, one to
  // the next own row 64 pixels of B, and the row probe adds the run of the
  // positive part of A to the last own tile.
  logic [37:0] entry_ps [3];

  for (genvar k = 0; k < 3; k++) begin : probe
    logic [46:0] a_wide;
    logic [46:0] b_wide;
    logic [46:0] a_margin;
    logic [46:0] b_margin;
    logic [46:0] probe_sum;
    logic [37:0] a_step;
    logic [37:0] b_step;
    logic [37:0] step_base;
    logic [37:0] step_sum;
    logic [37:0] row_base;
    logic [37:0] row_probe;
    logic [37:0] run_part [7];

    assign a_wide = 47'(signed'(a[k]));
    assign b_wide = 47'(signed'(b[k]));
    assign a_margin = ({47{margin[0]}} & (a_wide << 3)) | ({47{margin[1]}} & (a_wide << 1)) | ({47{margin[2]}} & a_wide);
    assign b_margin = ({47{margin[0]}} & (b_wide << 3)) | ({47{margin[1]}} & (b_wide << 1)) | ({47{margin[2]}} & b_wide);

    // The first probe and the entry probe share one adder: the first probe
    // only forms in the clock after take, when nothing is pushed. Each term
    // is gated by its own mode, so the mode flag meets a few gates only.
    logic        a_negate;
    logic        b_negate;
    logic [46:0] a_corner;
    logic [46:0] b_corner;

    assign a_negate = ~first_probe | a_positive[k];
    assign b_negate = ~first_probe | b_positive[k];
    assign a_corner = ({47{first_probe}} & (a_margin << 4)) | ({47{~first_probe & a_positive[k]}} & (a_wide << 12));
    assign b_corner = ({47{first_probe}} & (b_margin << 4)) | ({47{~first_probe & b_positive[k]}} & (b_wide << 12));
    assign probe_sum = {tile_probe[k], low[k], 4'd0}
                     + (({47{cx[0]}} & (a_wide << 12)) | ({47{c0[0]}} & (a_wide << 9)))
                     + (({47{cx[1]}} & (a_wide << 13)) | ({47{c0[1]}} & (a_wide << 10)))
                     + (({47{cx[2]}} & (a_wide << 14)) | ({47{c0[2]}} & (a_wide << 11)))
                     + (({47{cy[0]}} & (b_wide << 12)) | ({47{r0[0]}} & (b_wide << 9)))
                     + (({47{cy[1]}} & (b_wide << 13)) | ({47{r0[1]}} & (b_wide << 10)))
                     + (({47{cy[2]}} & (b_wide << 14)) | ({47{r0[2]}} & (b_wide << 11)))
                     + (({47{first_probe & a_positive[k]}} & (a_wide << 12))
                        | ({47{~first_probe & a_positive[k]}} & (a_wide << 9)))
                     + (({47{first_probe & b_positive[k]}} & (b_wide << 12))
                        | ({47{~first_probe & b_positive[k]}} & (b_wide << 9)))
                     + ({47{a_negate}} ^ a_corner) + ({47{b_negate}} ^ b_corner)
                     + 47'(a_negate) + 47'(b_negate);
    assign entry_ps[k] = probe_sum[46:9];

    // One adder steps to the next tile, or to the next row's first tile.
    assign a_step = {{11{a[k][21]}}, a[k], 5'd0};
    assign b_step = {{11{b[k][21]}}, b[k], 5'd0};
    assign step_base = row_end ? row_start[k] : tile_probe[k];
    assign step_sum = step_base + (row_end ? b_step : a_step);

    // The next row's probe, or in the first row clock the first row's.
    for (genvar i = 0; i < 7; i++) begin : run
      assign run_part[i] = {38{cols[i] & a_positive[k]}} & (38'(a[k][20:0]) << (i + 5));
    end
    assign row_base = first_row ? tile_probe[k] : row_start[k];
    assign row_probe = row_base + ({38{~first_row}} & b_step) + run_part[0] + run_part[1] + run_part[2]
                     + run_part[3] + run_part[4] + run_part[5] + run_part[6];

    always_ff @(posedge clk) begin
      if (take) begin
        tile_probe[k] <= head_e0[k][46:9];
        low[k] <= head_e0[k][8:4];
      end else if (first_probe) begin
        tile_probe[k] <= probe_sum[46:9];
        low[k] <= probe_sum[8:4];
      end else if (advance) begin
        tile_probe[k] <= step_sum;
      end
      if (first_row) begin
        row_start[k] <= tile_probe[k];
      end else if (new_row) begin
        row_start[k] <= step_sum;
      end
      if (first_row | new_row) begin
        row_pass[k] <= ~row_probe[37];
      end
    end
  end

  // TILE LIMITS
  logic [2:0] column_min;
  logic [2:0] column_max;
  logic [2:0] row_min;
  logic [2:0] row_max;
  logic [3:0] cut;
  logic       box_left;
  logic       box_right;
  logic       box_top;
  logic       box_bottom;

  assign box_left = at_left & box_edges[0];
  assign box_right = last_col & box_edges[1];
  assign box_top = at_top & box_edges[2];
  assign box_bottom = last_row & box_edges[3];
  assign column_min = box_left ? offsets[3:1] : 3'd0;
  assign column_max = box_right ? offsets[7:5] : 3'd7;
  assign row_min = box_top ? offsets[11:9] : 3'd0;
  assign row_max = box_bottom ? offsets[15:13] : 3'd7;
  assign cut = {box_bottom & ~offsets[12], box_top & offsets[8], box_right & ~offsets[4], box_left & offsets[0]};

  // TILE QUEUE
  // Two entries written and read in turn. A push writes only the entry the
  // write slot points at, so the engine's pop reaches no data enable.
  localparam int TILE_W = 3 * (38 + 5 + 22 + 22) + 2 + 16 + 9 + 9 + 12 + 4;

  logic [TILE_W-1:0] tile_in;
  logic [TILE_W-1:0] tile_entry [2];
  logic              write_slot;
  logic              read_slot;

  assign tile_in = {entry_ps[0], entry_ps[1], entry_ps[2], low[0], low[1], low[2],
                    a[0], a[1], a[2], b[0], b[1], b[2], samples, tag, x, y,
                    column_min, column_max, row_min, row_max, cut};

  assign {tile_ps[0], tile_ps[1], tile_ps[2], tile_low[0], tile_low[1], tile_low[2],
          tile_a[0], tile_a[1], tile_a[2], tile_b[0], tile_b[1], tile_b[2], tile_samples, tile_tag, tile_x, tile_y,
          tile_column_min, tile_column_max, tile_row_min, tile_row_max, tile_cut} = tile_entry[read_slot];

  assign tile_valid = queued != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      queued <= queued + 2'(push) - 2'(tile_pop);
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ tile_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tile_entry[write_slot] <= tile_in;
    end
  end

  assign busy = active | tile_valid;

endmodule
