// Tile binning, walker credits and the broadcast launch into both columns.
module rast_dispatch
  import rast_pkg::*;
(
  input  logic                 clk,
  input  logic                 clear_n,

  // FROM INTAKE AND SETUP
  input  logic [4*COORD_W-1:0] record_box,
  input  logic [4*COORD_W-1:0] record_scissor,
  input  logic                 bin_load,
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

  logic [TILE_W-1:0]  box_x0;
  logic [TILE_W-1:0]  box_y0;
  logic [TILE_W-1:0]  box_x1;
  logic [TILE_W-1:0]  box_y1;
  logic [TILE_W-1:0]  scissor_x0;
  logic [TILE_W-1:0]  scissor_y0;
  logic [TILE_W-1:0]  scissor_x1;
  logic [TILE_W-1:0]  scissor_y1;
  logic [3:0]         column_hit;
  logic [3:0]         row_hit;
  logic [3:0]         column_hit_q;
  logic [3:0]         row_hit_q;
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
  // Walker (i, j) is marked when some tile column of the clipped box has
  // tile_x mod 4 equal to i and some tile row has tile_y mod 4 equal to j.
  function automatic logic [3:0] hits(logic [TILE_W-1:0] first, logic [TILE_W-1:0] last);
    logic [TILE_W-1:0] span;
    logic [1:0]        offset;

    span = last - first;
    for (int i = 0; i < 4; i++) begin
      offset = 2'(i) - first[1:0];
      hits[i] = (span > TILE_W'(2)) | (offset <= span[1:0]);
    end
  endfunction

  // The clipped box's tiles are those of the record's box or the scissor,
  // since a tile index never decreases with the pixel. The hits of all four
  // pairings are found at once and the tile compares only choose one, so the
  // hits are ready as the setup's first stage loads the record.
  assign box_x0 = record_box[0*COORD_W+4+:TILE_W];
  assign box_y0 = record_box[1*COORD_W+4+:TILE_W];
  assign box_x1 = record_box[2*COORD_W+4+:TILE_W];
  assign box_y1 = record_box[3*COORD_W+4+:TILE_W];
  assign scissor_x0 = record_scissor[0*COORD_W+4+:TILE_W];
  assign scissor_y0 = record_scissor[1*COORD_W+4+:TILE_W];
  assign scissor_x1 = record_scissor[2*COORD_W+4+:TILE_W];
  assign scissor_y1 = record_scissor[3*COORD_W+4+:TILE_W];

  always_comb begin
    case ({box_x0 > scissor_x0, box_x1 < scissor_x1})
      2'b11:   column_hit = hits(box_x0, box_x1);
      2'b10:   column_hit = hits(box_x0, scissor_x1);
      2'b01:   column_hit = hits(scissor_x0, box_x1);
      default: column_hit = hits(scissor_x0, scissor_x1);
    endcase
    case ({box_y0 > scissor_y0, box_y1 < scissor_y1})
      2'b11:   row_hit = hits(box_y0, box_y1);
      2'b10:   row_hit = hits(box_y0, scissor_y1);
      2'b01:   row_hit = hits(scissor_y0, box_y1);
      default: row_hit = hits(scissor_y0, scissor_y1);
    endcase
  end

  // The hits load with the setup's first stage, one clock ahead of the marks,
  // so the tile arithmetic stays off the path to tri_ready.
  always_ff @(posedge clk) begin
    if (bin_load) begin
      column_hit_q <= column_hit;
      row_hit_q <= row_hit;
    end
  end

  for (genvar id = 0; id < WALKERS; id++) begin : walker_mark
    assign bin_mark[id] = column_hit_q[id % 4] & row_hit_q[id / 4];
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
