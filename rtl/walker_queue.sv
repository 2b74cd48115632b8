// Two-entry triangle queue, with the walker's own tile range found on the write path.
module walker_queue
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic [1:0]         column,         // interleave position i
  input  logic [1:0]         row,            // interleave position j

  input  logic               write,
  input  logic [BCAST_W-1:0] word,

  input  logic               take,
  output logic               head_valid,
  output logic [TAG_W-1:0]   head_tag,
  output logic [1:0]         head_samples,
  output logic [21:0]        head_a [3],
  output logic [21:0]        head_b [3],
  output logic [46:4]        head_e0 [3],    // E0 less bits 3:0, which never matter
  output logic [2:0]         head_cx,        // first own tile column right of the period origin
  output logic [2:0]         head_cy,        // first own tile row below the period origin
  output logic [6:0]         head_cols,      // own tile columns minus one
  output logic [6:0]         head_rows,      // own tile rows minus one
  output logic [8:0]         head_tile_x,
  output logic [8:0]         head_tile_y,
  output logic [3:0]         head_box_edges, // box edge falls in the first or last own tile: left, right, top, bottom
  output logic [15:0]        head_offsets,   // x0, x1, y0, y1 within their tiles

  output logic               credit
);

  localparam int ENTRY_W = TAG_W + 2 + 3 * (22 + 22 + 43) + 3 + 3 + 7 + 7 + 9 + 9 + 4 + 16;

  // FIELDS
  logic [12:0] x0;
  logic [12:0] y0;
  logic [12:0] x1;
  logic [12:0] y1;
  logic [1:0]  samples;
  logic [21:0] a [3];
  logic [21:0] b [3];
  logic [46:4] e0 [3];          // every later term is a multiple of 16, so bits 3:0 never carry

  assign x0 = word[BCAST_X0 +: COORD_W];
  assign y0 = word[BCAST_Y0 +: COORD_W];
  assign x1 = word[BCAST_X1 +: COORD_W];
  assign y1 = word[BCAST_Y1 +: COORD_W];
  assign samples = word[BCAST_SAMPLES +: 2];

  for (genvar k = 0; k < 3; k++) begin : field
    assign a[k] = word[BCAST_EDGE + BCAST_EDGE_STRIDE * k +: EDGE_A_W];
    assign b[k] = word[BCAST_EDGE + BCAST_EDGE_STRIDE * k + BCAST_EDGE_B +: EDGE_A_W];
    assign e0[k] = word[BCAST_EDGE + BCAST_EDGE_STRIDE * k + BCAST_EDGE_E0 + 4 +: EDGE_W - 4];
  end

  // OWN TILE RANGE
  // The first own tile lies i tiles right of and j tiles below the period
  // origin, or one period further when the box starts beyond it.
  logic       left_next;
  logic       top_next;
  logic [2:0] cx;
  logic [2:0] cy;
  logic [6:0] cols;
  logic [6:0] rows;
  logic [8:0] tile_x;
  logic [8:0] tile_y;
  logic [3:0] box_edges;

  assign left_next = column < x0[5:4];
  assign top_next = row < y0[5:4];
  assign cx = {left_next, column};
  assign cy = {top_next, row};
  assign cols = x1[12:6] - x0[12:6] - 7'(column > x1[5:4]) - 7'(left_next);
  assign rows = y1[12:6] - y0[12:6] - 7'(row > y1[5:4]) - 7'(top_next);
  assign tile_x = {x0[12:6], 2'b00} + 9'(cx);
  assign tile_y = {y0[12:6], 2'b00} + 9'(cy);
  assign box_edges = {row == y1[5:4], row == y0[5:4], column == x1[5:4], column == x0[5:4]};

  // ENTRY
  logic [ENTRY_W-1:0] entry_in;
  logic [ENTRY_W-1:0] entry [2];

  assign entry_in = {word[BCAST_TAG +: TAG_W], samples,
                     a[0], a[1], a[2], b[0], b[1], b[2], e0[0], e0[1], e0[2],
                     cx, cy, cols, rows, tile_x, tile_y, box_edges,
                     y1[3:0], y0[3:0], x1[3:0], x0[3:0]};

  // CONTROL
  // Two entries written and read in turn, so take reaches no data enable.
  logic [1:0] count;
  logic       write_slot;
  logic       read_slot;

  assign head_valid = count != 2'd0;
  assign {head_tag, head_samples,
          head_a[0], head_a[1], head_a[2], head_b[0], head_b[1], head_b[2], head_e0[0], head_e0[1], head_e0[2],
          head_cx, head_cy, head_cols, head_rows, head_tile_x, head_tile_y, head_box_edges,
          head_offsets} = entry[read_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count + 2'(write) - 2'(take);
      write_slot <= write_slot ^ write;
      read_slot <= read_slot ^ take;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_slot] <= entry_in;
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= take;
    end
  end

endmodule
