// Huacho-RAST top: intake, setup, dispatch, sixteen walkers and the quad return.
module huacho_rast
  import rast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // TRIANGLE LINK
  input  logic                    tri_valid,
  output logic                    tri_ready,
  input  logic [LINK_W-1:0]       tri_data,

  // QUAD PORTS
  output logic [PORTS-1:0]        quad_valid,
  input  logic [PORTS-1:0]        quad_ready,
  output logic [PORTS*PORT_W-1:0] quad_data,

  output logic                    idle,

  // SCAN
  input  logic                    scan_en,
  input  logic [9:0]              scan_in,
  output logic [9:0]              scan_out
);

  // RESET PIPELINE
  logic spine_reset_n;
  logic clear_n;
  logic ports_open;
  logic walker_idle_valid;

  rast_reset_pipe u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .spine_reset_n     (spine_reset_n),
    .clear_n           (clear_n),
    .ports_open        (ports_open),
    .walker_idle_valid (walker_idle_valid)
  );

  // INTAKE
  logic                  record_valid;
  logic [TAG_W-1:0]      record_tag;
  logic [4*COORD_W-1:0]  record_box;
  logic [4*COORD_W-1:0]  record_scissor;
  logic [1:0]            record_samples;
  logic [3*EDGE_A_W-1:0] record_a;
  logic [3*EDGE_A_W-1:0] record_b;
  logic [3*EDGE_C_W-1:0] record_c;
  logic                  setup_ready;
  logic                  setup_full_next;
  logic                  dispatch_go_next;
  logic                  intake_busy;

  rast_intake u_intake (
    .clk              (clk),
    .clear_n          (clear_n),
    .ports_open       (ports_open),
    .scan_en          (scan_en),
    .tri_valid        (tri_valid),
    .tri_ready        (tri_ready),
    .tri_data         (tri_data),
    .record_valid     (record_valid),
    .record_tag       (record_tag),
    .record_box       (record_box),
    .record_scissor   (record_scissor),
    .record_samples   (record_samples),
    .record_a         (record_a),
    .record_b         (record_b),
    .record_c         (record_c),
    .setup_ready      (setup_ready),
    .setup_full_next  (setup_full_next),
    .dispatch_go_next (dispatch_go_next),
    .busy             (intake_busy)
  );

  // SETUP
  logic                 bin_load;
  logic                 word_valid;
  logic [BCAST_W-1:0]   word_n;
  logic                 dispatch_ready;
  logic                 setup_busy;

  rast_setup u_setup (
    .clk             (clk),
    .clear_n         (clear_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_tag      (record_tag),
    .record_box      (record_box),
    .record_scissor  (record_scissor),
    .record_samples  (record_samples),
    .record_a        (record_a),
    .record_b        (record_b),
    .record_c        (record_c),
    .setup_ready     (setup_ready),
    .setup_full_next (setup_full_next),
    .bin_load        (bin_load),
    .word_valid      (word_valid),
    .word_n          (word_n),
    .dispatch_ready  (dispatch_ready),
    .busy            (setup_busy)
  );

  // DISPATCH
  logic [WALKERS-1:0] credit;
  logic               credits_home;
  logic               west_valid;
  logic [ROWS-1:0]    west_dest;
  logic               east_valid;
  logic [ROWS-1:0]    east_dest;
  logic [BCAST_W-1:0] launch_data;
  logic               dispatch_busy;

  rast_dispatch u_dispatch (
    .clk              (clk),
    .clear_n          (clear_n),
    .record_box       (record_box),
    .record_scissor   (record_scissor),
    .bin_load         (bin_load),
    .word_valid       (word_valid),
    .word_n           (word_n),
    .dispatch_ready   (dispatch_ready),
    .dispatch_go_next (dispatch_go_next),
    .credit           (credit),
    .credits_home     (credits_home),
    .west_valid       (west_valid),
    .west_dest        (west_dest),
    .east_valid       (east_valid),
    .east_dest        (east_dest),
    .launch_data      (launch_data),
    .busy             (dispatch_busy)
  );

  // WALKERS AND SPINE STAGES
  // Walker id is 8 * column + row. Each column is a broadcast chain from row 0
  // at the foot, and the last row's output is left open.
  logic               chain_valid [WALKERS];
  logic [ROWS-1:0]    chain_dest [WALKERS];
  logic [BCAST_W-1:0] chain_data [WALKERS];
  logic [3:0]         chain_scan [WALKERS];
  logic [WALKERS-1:0] return_valid;
  logic [LANE_W-1:0]  return_data_n [WALKERS];
  logic [WALKERS-1:0] grant;
  logic [WALKERS-1:0] spine_credit;
  logic [WALKERS-1:0] spine_idle;

  for (genvar id = 0; id < WALKERS; id++) begin : walker
    localparam int ROW = id % ROWS;

    logic               bcast_valid;
    logic [ROWS-1:0]    bcast_dest;
    logic [BCAST_W-1:0] bcast_data;
    logic [3:0]         scan_chain;
    logic               pin_rst_n;
    logic               quad_valid_pin;
    logic               quad_ready_pin;
    logic [LANE_W-1:0]  quad_data_pin;
    logic               credit_pin;
    logic               idle_pin;

    if (ROW == 0) begin : chain_start
      assign bcast_valid = (id < ROWS) ? west_valid : east_valid;
      assign bcast_dest = (id < ROWS) ? west_dest : east_dest;
      assign bcast_data = launch_data;
      assign scan_chain = (id < ROWS) ? scan_in[3:0] : scan_in[7:4];
    end else begin : chain_link
      assign bcast_valid = chain_valid[id-1];
      assign bcast_dest = chain_dest[id-1];
      assign bcast_data = chain_data[id-1];
      assign scan_chain = chain_scan[id-1];
    end

    rast_spine_stage u_spine (
      .clk               (clk),
      .spine_reset_n     (spine_reset_n),
      .walker_rst_n      (pin_rst_n),
      .walker_quad_valid (quad_valid_pin),
      .walker_quad_ready (quad_ready_pin),
      .walker_quad_data  (quad_data_pin),
      .walker_credit     (credit_pin),
      .walker_idle       (idle_pin),
      .grant             (grant[id]),
      .return_valid      (return_valid[id]),
      .return_data_n     (return_data_n[id]),
      .credit            (spine_credit[id]),
      .idle              (spine_idle[id])
    );

    rast_walker u_walker (
      .clk             (clk),
      .rst_n           (pin_rst_n),
      .walker_id       (4'(id)),
      .bcast_in_valid  (bcast_valid),
      .bcast_in_dest   (bcast_dest),
      .bcast_in_data   (bcast_data),
      .bcast_out_valid (chain_valid[id]),
      .bcast_out_dest  (chain_dest[id]),
      .bcast_out_data  (chain_data[id]),
      .quad_valid      (quad_valid_pin),
      .quad_ready      (quad_ready_pin),
      .quad_data       (quad_data_pin),
      .credit          (credit_pin),
      .idle            (idle_pin),
      .scan_en         (scan_en),
      .scan_in         (scan_chain),
      .scan_out        (chain_scan[id])
    );
  end

  // FOOT REGISTERS
  // Credits and walker idle terms come down the spine into flip-flops at the
  // foot before they reach dispatch and the idle logic.
  logic [WALKERS-1:0] walker_idle;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      credit <= '0;
      walker_idle <= '0;
    end else begin
      credit <= spine_credit;
      walker_idle <= spine_idle;
    end
  end

  // QUAD PORTS
  // Port n takes walker n on lane 0 and walker 8 + n on lane 1.
  logic [PORTS-1:0] merge_busy;

  for (genvar n = 0; n < PORTS; n++) begin : port
    logic [LANE_W-1:0] lane_data [2];

    assign lane_data[0] = return_data_n[n];
    assign lane_data[1] = return_data_n[ROWS+n];

    rast_quad_merge u_merge (
      .clk          (clk),
      .clear_n      (clear_n),
      .ports_open   (ports_open),
      .scan_en      (scan_en),
      .return_valid ({return_valid[ROWS+n], return_valid[n]}),
      .return_data_n (lane_data),
      .grant        ({grant[ROWS+n], grant[n]}),
      .quad_valid   (quad_valid[n]),
      .quad_ready   (quad_ready[n]),
      .quad_data    (quad_data[n*PORT_W+:PORT_W]),
      .busy         (merge_busy[n])
    );
  end

  // IDLE
  logic walkers_idle;

  assign walkers_idle = (&walker_idle) | ~walker_idle_valid;

  always_ff @(posedge clk) begin
    idle <= ports_open & walkers_idle & credits_home & ~intake_busy & ~setup_busy & ~dispatch_busy & ~(|merge_busy);
  end

  // SCAN
  // The column chains enter on scan_in[7:0]. Flops, lockup latches and the
  // outputs are added in the layout, so scan_out stays tied here.
  assign scan_out = '0;

endmodule
