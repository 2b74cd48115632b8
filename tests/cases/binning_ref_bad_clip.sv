// The binning reference with its right edge clipped the wrong way, which the proof must reject.
module binning_ref
  import rast_pkg::*;
(
  input  logic [4*COORD_W-1:0] box,
  input  logic [4*COORD_W-1:0] scissor,
  output logic [3:0]           column_hit,
  output logic [3:0]           row_hit
);

  localparam int TILE_W = COORD_W - 4;

  logic [COORD_W-1:0] box_x0, box_y0, box_x1, box_y1;
  logic [COORD_W-1:0] scissor_x0, scissor_y0, scissor_x1, scissor_y1;
  logic [COORD_W-1:0] clip_x0, clip_y0, clip_x1, clip_y1;
  logic [TILE_W-1:0]  tile_x0, tile_y0, tile_x1, tile_y1;
  logic [TILE_W-1:0]  span_x, span_y;

  assign {box_y1, box_x1, box_y0, box_x0} = box;
  assign {scissor_y1, scissor_x1, scissor_y0, scissor_x0} = scissor;

  assign clip_x0 = (box_x0 > scissor_x0) ? box_x0 : scissor_x0;
  assign clip_y0 = (box_y0 > scissor_y0) ? box_y0 : scissor_y0;
  assign clip_x1 = (box_x1 < scissor_x1) ? scissor_x1 : box_x1;
  assign clip_y1 = (box_y1 < scissor_y1) ? box_y1 : scissor_y1;

  assign tile_x0 = clip_x0[COORD_W-1:4];
  assign tile_y0 = clip_y0[COORD_W-1:4];
  assign tile_x1 = clip_x1[COORD_W-1:4];
  assign tile_y1 = clip_y1[COORD_W-1:4];
  assign span_x = tile_x1 - tile_x0;
  assign span_y = tile_y1 - tile_y0;

  for (genvar i = 0; i < 4; i++) begin : interleave
    logic [1:0] offset_x;
    logic [1:0] offset_y;

    assign offset_x = 2'(i) - tile_x0[1:0];
    assign offset_y = 2'(i) - tile_y0[1:0];
    assign column_hit[i] = (span_x > TILE_W'(2)) | (offset_x <= span_x[1:0]);
    assign row_hit[i] = (span_y > TILE_W'(2)) | (offset_y <= span_y[1:0]);
  end

endmodule

// Dispatch beside the reference, every input free.
module binning_proof
  import rast_pkg::*;
(
  input logic                 clk,
  input logic                 clear_n,
  input logic [4*COORD_W-1:0] box,
  input logic [4*COORD_W-1:0] scissor,
  input logic                 bin_load,
  input logic                 word_valid,
  input logic [BCAST_W-1:0]   word_n,
  input logic [WALKERS-1:0]   credit
);

  logic [3:0] column_hit;
  logic [3:0] row_hit;

  binning_ref u_ref (
    .box        (box),
    .scissor    (scissor),
    .column_hit (column_hit),
    .row_hit    (row_hit)
  );

  rast_dispatch u_dispatch (
    .clk              (clk),
    .clear_n          (clear_n),
    .record_box       (box),
    .record_scissor   (scissor),
    .bin_load         (bin_load),
    .word_valid       (word_valid),
    .word_n           (word_n),
    .dispatch_ready   (),
    .dispatch_go_next (),
    .credit           (credit),
    .credits_home     (),
    .west_valid       (),
    .west_dest        (),
    .east_valid       (),
    .east_dest        (),
    .launch_data      (),
    .busy             ()
  );

endmodule
