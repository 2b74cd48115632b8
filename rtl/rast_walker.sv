// Hardened stamp walker: broadcast register, triangle queue, tile stepper, stamp engine, sample test and quad port.
module rast_walker
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         walker_id,

  // BROADCAST CHAIN
  input  logic               bcast_in_valid,
  input  logic [ROWS-1:0]    bcast_in_dest,
  input  logic [BCAST_W-1:0] bcast_in_data,
  output logic               bcast_out_valid,
  output logic [ROWS-1:0]    bcast_out_dest,
  output logic [BCAST_W-1:0] bcast_out_data,

  // QUAD PORT
  output logic               quad_valid,
  input  logic               quad_ready,
  output logic [LANE_W-1:0]  quad_data,

  output logic               credit,
  output logic               idle,

  // SCAN
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  // RESET AND POSITION
  // The id pins are tied in the top but timed as inputs, so they are
  // registered before they reach the keep decision and the queue's arithmetic.
  logic       reset;
  logic [3:0] position;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    position <= walker_id;
  end

  // BROADCAST REGISTER
  logic keep;
  logic arriving;

  walker_bcast u_bcast (
    .clk       (clk),
    .reset     (reset),
    .row       (position[2:0]),
    .in_valid  (bcast_in_valid),
    .in_dest   (bcast_in_dest),
    .in_data   (bcast_in_data),
    .out_valid (bcast_out_valid),
    .out_dest  (bcast_out_dest),
    .out_data  (bcast_out_data),
    .keep      (keep),
    .arriving  (arriving)
  );

  // TRIANGLE QUEUE
  logic        take;
  logic        head_valid;
  logic [15:0] head_tag;
  logic [1:0]  head_samples;
  logic [21:0] head_a [3];
  logic [21:0] head_b [3];
  logic [46:4] head_e0 [3];
  logic [2:0]  head_cx;
  logic [2:0]  head_cy;
  logic [6:0]  head_cols;
  logic [6:0]  head_rows;
  logic [8:0]  head_tile_x;
  logic [8:0]  head_tile_y;
  logic [3:0]  head_box_edges;
  logic [15:0] head_offsets;

  walker_queue u_queue (
    .clk          (clk),
    .reset        (reset),
    .column       (position[1:0]),
    .row          (position[3:2]),
    .write        (keep),
    .word         (bcast_out_data),
    .take         (take),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .head_samples (head_samples),
    .head_a       (head_a),
    .head_b       (head_b),
    .head_e0      (head_e0),
    .head_cx      (head_cx),
    .head_cy      (head_cy),
    .head_cols    (head_cols),
    .head_rows    (head_rows),
    .head_tile_x  (head_tile_x),
    .head_tile_y  (head_tile_y),
    .head_box_edges (head_box_edges),
    .head_offsets (head_offsets),
    .credit       (credit)
  );

  // CLOCK GATE
  // Traversal and sample registers run while the walker holds work, while a
  // triangle for it sits in the broadcast register, and through its reset.
  logic gated_clk;
  logic tiles_busy;
  logic step_busy;
  logic emit_busy;
  logic holding;

  assign holding = head_valid | tiles_busy | step_busy | emit_busy;

  rast_clock_gate u_gate (
    .clk         (clk),
    .enable      (holding | keep | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TILE STEPPER
  logic        tile_pop;
  logic        tile_valid;
  logic [37:0] tile_ps [3];
  logic [21:0] tile_a [3];
  logic [21:0] tile_b [3];
  logic [8:4]  tile_low [3];
  logic [1:0]  tile_samples;
  logic [15:0] tile_tag;
  logic [8:0]  tile_x;
  logic [8:0]  tile_y;
  logic [2:0]  tile_column_min;
  logic [2:0]  tile_column_max;
  logic [2:0]  tile_row_min;
  logic [2:0]  tile_row_max;
  logic [3:0]  tile_cut;

  walker_tiles u_tiles (
    .clk             (gated_clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_samples    (head_samples),
    .head_a          (head_a),
    .head_b          (head_b),
    .head_e0         (head_e0),
    .head_cx         (head_cx),
    .head_cy         (head_cy),
    .head_cols       (head_cols),
    .head_rows       (head_rows),
    .head_tile_x     (head_tile_x),
    .head_tile_y     (head_tile_y),
    .head_box_edges  (head_box_edges),
    .head_offsets    (head_offsets),
    .take            (take),
    .tile_pop        (tile_pop),
    .tile_valid      (tile_valid),
    .tile_ps         (tile_ps),
    .tile_a          (tile_a),
    .tile_b          (tile_b),
    .tile_low        (tile_low),
    .tile_samples    (tile_samples),
    .tile_tag        (tile_tag),
    .tile_x          (tile_x),
    .tile_y          (tile_y),
    .tile_column_min (tile_column_min),
    .tile_column_max (tile_column_max),
    .tile_row_min    (tile_row_min),
    .tile_row_max    (tile_row_max),
    .tile_cut        (tile_cut),
    .busy            (tiles_busy)
  );

  // STAMP ENGINE
  logic        room;
  logic        issue;
  logic [37:0] stamp_ps [3];
  logic [8:4]  stamp_low [3];
  logic [2:0]  stamp_a_positive;
  logic [2:0]  stamp_b_positive;
  logic [21:0] stamp_a [3];
  logic [21:0] stamp_b [3];
  logic [1:0]  stamp_samples;
  logic [2:0]  stamp_margin;
  logic [15:0] stamp_tag;
  logic [11:0] stamp_x;
  logic [11:0] stamp_y;
  logic [3:0]  stamp_pixels;

  walker_step u_step (
    .clk             (gated_clk),
    .reset           (reset),
    .room            (room),
    .tile_valid      (tile_valid),
    .tile_ps         (tile_ps),
    .tile_a          (tile_a),
    .tile_b          (tile_b),
    .tile_low        (tile_low),
    .tile_samples    (tile_samples),
    .tile_tag        (tile_tag),
    .tile_x          (tile_x),
    .tile_y          (tile_y),
    .tile_column_min (tile_column_min),
    .tile_column_max (tile_column_max),
    .tile_row_min    (tile_row_min),
    .tile_row_max    (tile_row_max),
    .tile_cut        (tile_cut),
    .tile_pop        (tile_pop),
    .issue           (issue),
    .stamp_ps        (stamp_ps),
    .stamp_low       (stamp_low),
    .stamp_a_positive (stamp_a_positive),
    .stamp_b_positive (stamp_b_positive),
    .stamp_a         (stamp_a),
    .stamp_b         (stamp_b),
    .stamp_samples   (stamp_samples),
    .stamp_margin    (stamp_margin),
    .stamp_tag       (stamp_tag),
    .stamp_x         (stamp_x),
    .stamp_y         (stamp_y),
    .stamp_pixels    (stamp_pixels),
    .busy            (step_busy)
  );

  // SAMPLE TEST
  logic        result_valid;
  logic [31:0] result_mask;
  logic [11:0] result_x;
  logic [11:0] result_y;
  logic [15:0] result_tag;

  walker_sample u_sample (
    .clk           (gated_clk),
    .reset         (reset),
    .issue         (issue),
    .stamp_ps      (stamp_ps),
    .stamp_low     (stamp_low),
    .stamp_a_positive (stamp_a_positive),
    .stamp_b_positive (stamp_b_positive),
    .stamp_a       (stamp_a),
    .stamp_b       (stamp_b),
    .stamp_samples (stamp_samples),
    .stamp_margin  (stamp_margin),
    .stamp_tag     (stamp_tag),
    .stamp_x       (stamp_x),
    .stamp_y       (stamp_y),
    .stamp_pixels  (stamp_pixels),
    .result_valid  (result_valid),
    .result_mask   (result_mask),
    .result_x      (result_x),
    .result_y      (result_y),
    .result_tag    (result_tag)
  );

  // QUAD PORT
  walker_emit u_emit (
    .clk          (gated_clk),
    .reset        (reset),
    .issue        (issue),
    .result_valid (result_valid),
    .result_mask  (result_mask),
    .result_x     (result_x),
    .result_y     (result_y),
    .result_tag   (result_tag),
    .room         (room),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_data    (quad_data),
    .busy         (emit_busy)
  );

  // IDLE
  // A word for this walker on the pins already holds idle low at the edge that captures it.
  always_ff @(posedge clk) begin
    idle <= ~(reset | arriving | keep | holding);
  end

  // SCAN
  assign scan_out = 4'b0;

endmodule
