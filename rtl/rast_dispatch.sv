// Tile binning, walker credits and the broadcast launch into both columns.
module rast_dispatch
  import rast_pkg::*;
(
  input  logic                 clk,
  input  logic                 clear_n,

  // FROM SETUP
  input  logic [4*COORD_W-1:0] bin_box,
  input  logic                 word_valid,
  input  logic [BCAST_W-1:0]   word_n,    // complement of the word
  output logic                 dispatch_ready,
  output logic                 dispatch_go_next,

  // CREDIT RETURN
  input  logic [WALKERS-1:0]   credit,
  output logic                 credits_home,

  // LAUNCH
  output logic                 west_valid,
  output logic [ROWS-1:0]      west_dest,
  output logic                 east_valid,
  output logic [ROWS-1:0]      east_dest,
  output logic [BCAST_W-1:0]   launch_data,

  output logic                 busy
);

  localparam int TILE_W = COORD_W - 4;
  localparam int CREDITS = 2;

  logic [TILE_W-1:0]  tile_x0;
  logic [TILE_W-1:0]  tile_y0;
  logic [TILE_W-1:0]  tile_x1;
  logic [TILE_W-1:0]  tile_y1;
  logic [TILE_W-1:0]  span_x;
  logic [TILE_W-1:0]  span_y;
  logic [3:0]         column_hit;
  logic [3:0]         row_hit;
  logic [WALKERS-1:0] bin_mark;
  logic [WALKERS-1:0] mark;
  logic [WALKERS-1:0] mark_next;
  logic [WALKERS-1:0][1:0] count;       // packed, so synthesis keeps one register per walker
  logic [WALKERS-1:0][1:0] count_next;
  logic [WALKERS-1:0] has_credit;
  logic [WALKERS-1:0] has_credit_next;
  logic [WALKERS-1:0] home;
  logic               launch;
  logic [BCAST_W-1:0] launch_data_n;

  // BINNING
  // Walker (i, j) is marked when some tile column of the box has tile_x mod 4
  // equal to i and some tile row has tile_y mod 4 equal to j.
  assign tile_x0 = bin_box[0*COORD_W+4+:TILE_W];
  assign tile_y0 = bin_box[1*COORD_W+4+:TILE_W];
  assign tile_x1 = bin_box[2*COORD_W+4+:TILE_W];
  assign tile_y1 = bin_box[3*COORD_W+4+:TILE_W];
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

  for (genvar id = 0; id < WALKERS; id++) begin : walker_mark
    assign bin_mark[id] = column_hit[id % 4] & row_hit[id / 4];
  end

  // The marks are registered beside the setup's second stage and load with it.
  assign mark_next = dispatch_ready ? bin_mark : mark;

  always_ff @(posedge clk) begin
    mark <= mark_next;
  end

  // CREDIT CHECK
  assign launch = word_valid & (&(~mark | has_credit));
  assign dispatch_ready = ~word_valid | launch;

  // CREDIT COUNTERS
  for (genvar id = 0; id < WALKERS; id++) begin : walker_credit
    always_comb begin
      count_next[id] = count[id];
      if (credit[id] & ~(launch & mark[id])) begin
        count_next[id] = count[id] + 2'd1;
      end else if (~credit[id] & launch & mark[id]) begin
        count_next[id] = count[id] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!clear_n) begin
        count[id] <= 2'(CREDITS);
      end else begin
        count[id] <= count_next[id];
      end
    end

    assign has_credit[id] = (count[id] != 2'd0);
    assign has_credit_next[id] = (count_next[id] != 2'd0);
    assign home[id] = (count[id] == 2'(CREDITS));
  end

  // Whether the word held after this edge can launch at the next one, for the
  // registered tri_ready.
  assign dispatch_go_next = &(~mark_next | has_credit_next);
  assign credits_home = &home;

  // LAUNCH REGISTERS
  // The data register follows the second setup stage on every clock. The
  // walkers read it only with a valid bit. It holds the word as it arrives,
  // in complement form, so the inverting outputs of the library's flip-flops
  // drive the walker pins with no gate in between.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= launch & (|mark[ROWS-1:0]);
      east_valid <= launch & (|mark[WALKERS-1:ROWS]);
    end
  end

  always_ff @(posedge clk) begin
    west_dest <= mark[ROWS-1:0];
    east_dest <= mark[WALKERS-1:ROWS];
    launch_data_n <= word_n;
  end

  assign launch_data = ~launch_data_n;

  assign busy = west_valid | east_valid;

endmodule
