// Scissor clip, fill-rule bias and edge values at the period origin.
module rast_setup
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      clear_n,
  input  logic                      scan_en,

  // RECORD FROM INTAKE
  input  logic                      record_valid,
  input  logic [TAG_W-1:0]          record_tag,
  input  logic [4*COORD_W-1:0]      record_box,      // x0, y0, x1, y1 from bit 0 up
  input  logic [4*COORD_W-1:0]      record_scissor,
  input  logic [1:0]                record_samples,
  input  logic [3*EDGE_A_W-1:0]     record_a,
  input  logic [3*EDGE_A_W-1:0]     record_b,
  input  logic [3*EDGE_C_W-1:0]     record_c,
  output logic                      setup_ready,
  output logic                      setup_full_next,

  // FIRST STAGE LOAD, FOR THE BINNING REGISTERS
  output logic                      bin_load,

  // BROADCAST WORD TO DISPATCH
  output logic                      word_valid,
  output logic [BCAST_W-1:0]        word_n,          // complement of the word
  input  logic                      dispatch_ready,

  output logic                      busy
);

  localparam int ORIGIN_W = COORD_W - 6;
  localparam int SHIFT = 14;
  localparam int TALLEST = 2 + 2 * ORIGIN_W;

  // E0 = C' + A * 256 * X0 + B * 256 * Y0 is formed as one carry-save sum.
  // X0 and Y0 are multiples of 64, so each product is A or B times a 7-bit
  // period index, shifted by 14. Every partial product row and C carry their
  // sign bit inverted, so no row needs sign extension. The bias is written
  // as (1 - bias) - 1 with 1 - bias in column 0, because a separate decrement
  // would ripple. OFFSET gathers the constants these forms leave.
  localparam logic [EDGE_W-1:0] OFFSET = EDGE_W'(-(64'(2 ** ORIGIN_W - 1) <<< (SHIFT + EDGE_A_W)) - (64'(1) <<< (EDGE_C_W - 1)) - 64'(1));

  function automatic int first_row(int position);
    return (position - SHIFT - EDGE_A_W + 1 > 0) ? position - SHIFT - EDGE_A_W + 1 : 0;
  endfunction

  function automatic int last_row(int position);
    return (position - SHIFT < ORIGIN_W - 1) ? position - SHIFT : ORIGIN_W - 1;
  endfunction

  function automatic int row_count(int position);
    return (last_row(position) >= first_row(position)) ? last_row(position) - first_row(position) + 1 : 0;
  endfunction

  // Bits in each column, 8 bits a column.
  function automatic logic [8*EDGE_W-1:0] column_counts();
    logic [8*EDGE_W-1:0] counts;
    for (int c = 0; c < EDGE_W; c++) begin
      counts[8*c+:8] = 8'(((c < EDGE_C_W) ? 1 : 0) + 2 * row_count(c) + int'(OFFSET[c]) + ((c == 0) ? 1 : 0));
    end
    return counts;
  endfunction

  localparam logic [8*EDGE_W-1:0] COUNTS = column_counts();

  logic [COORD_W-1:0]    box_x0;
  logic [COORD_W-1:0]    box_y0;
  logic [COORD_W-1:0]    box_x1;
  logic [COORD_W-1:0]    box_y1;
  logic [COORD_W-1:0]    scissor_x0;
  logic [COORD_W-1:0]    scissor_y0;
  logic [COORD_W-1:0]    scissor_x1;
  logic [COORD_W-1:0]    scissor_y1;
  logic [COORD_W-1:0]    clip_x0;
  logic [COORD_W-1:0]    clip_y0;
  logic [COORD_W-1:0]    clip_x1;
  logic [COORD_W-1:0]    clip_y1;
  logic                  clip_empty;
  logic [ORIGIN_W-1:0]   origin_x;
  logic [ORIGIN_W-1:0]   origin_y;
  logic [9*EDGE_W-1:0]   partial;               // three carry-save rows for each edge
  logic [2:0]            bias;

  logic                  first_valid;
  logic [TAG_W-1:0]      first_tag;
  logic [4*COORD_W-1:0]  first_box;
  logic [1:0]            first_samples;
  logic [3*EDGE_A_W-1:0] first_a;
  logic [3*EDGE_A_W-1:0] first_b;
  logic [9*EDGE_W-1:0]   first_rows;
  logic                  first_valid_next;
  logic                  word_valid_next;
  logic [BCAST_W-1:0]    word_next;
  logic [BCAST_W-1:0]    word;

  // CLIP
  assign box_x0 = record_box[0*COORD_W+:COORD_W];
  assign box_y0 = record_box[1*COORD_W+:COORD_W];
  assign box_x1 = record_box[2*COORD_W+:COORD_W];
  assign box_y1 = record_box[3*COORD_W+:COORD_W];
  assign scissor_x0 = record_scissor[0*COORD_W+:COORD_W];
  assign scissor_y0 = record_scissor[1*COORD_W+:COORD_W];
  assign scissor_x1 = record_scissor[2*COORD_W+:COORD_W];
  assign scissor_y1 = record_scissor[3*COORD_W+:COORD_W];

  assign clip_x0 = (box_x0 > scissor_x0) ? box_x0 : scissor_x0;
  assign clip_y0 = (box_y0 > scissor_y0) ? box_y0 : scissor_y0;
  assign clip_x1 = (box_x1 < scissor_x1) ? box_x1 : scissor_x1;
  assign clip_y1 = (box_y1 < scissor_y1) ? box_y1 : scissor_y1;
  assign clip_empty = (clip_x0 > clip_x1) | (clip_y0 > clip_y1);

  // PERIOD ORIGIN
  // The index of the clipped corner's period is the larger of the two
  // indices, which a 7-bit compare finds sooner than the full clip.
  assign origin_x = (box_x0[COORD_W-1:6] > scissor_x0[COORD_W-1:6]) ? box_x0[COORD_W-1:6] : scissor_x0[COORD_W-1:6];
  assign origin_y = (box_y0[COORD_W-1:6] > scissor_y0[COORD_W-1:6]) ? box_y0[COORD_W-1:6] : scissor_y0[COORD_W-1:6];

  // EDGE VALUES IN CARRY-SAVE FORM
  for (genvar e = 0; e < 3; e++) begin : edge_origin
    logic [EDGE_A_W-1:0] a;
    logic [EDGE_A_W-1:0] b;
    logic [EDGE_C_W-1:0] c;
    logic [EDGE_C_W-1:0] c_row;
    logic                a_zero;
    logic                left;
    logic                top;
    logic [EDGE_A_W-1:0] row_x [ORIGIN_W];
    logic [EDGE_A_W-1:0] row_y [ORIGIN_W];
    logic [EDGE_W*TALLEST-1:0] column;

    assign a = record_a[e*EDGE_A_W+:EDGE_A_W];
    assign b = record_b[e*EDGE_A_W+:EDGE_A_W];
    assign c = record_c[e*EDGE_C_W+:EDGE_C_W];
    assign c_row = {~c[EDGE_C_W-1], c[EDGE_C_W-2:0]};

    // An edge that is neither left (A > 0) nor top (A = 0, B > 0) loses one
    // from its constant, so every later test is E >= 0.
    assign a_zero = (a == '0);
    assign left = ~a[EDGE_A_W-1] & ~a_zero;
    assign top = a_zero & ~b[EDGE_A_W-1] & (b != '0);
    assign bias[e] = ~(left | top);

    for (genvar k = 0; k < ORIGIN_W; k++) begin : product_row
      assign row_x[k] = {~(origin_x[k] & a[EDGE_A_W-1]), a[EDGE_A_W-2:0] & {(EDGE_A_W-1){origin_x[k]}}};
      assign row_y[k] = {~(origin_y[k] & b[EDGE_A_W-1]), b[EDGE_A_W-2:0] & {(EDGE_A_W-1){origin_y[k]}}};
    end

    // Slots hold C, then the x and y rows that reach this column, then the
    // offset bit, and the complemented bias in column 0.
    for (genvar position = 0; position < EDGE_W; position++) begin : weight
      localparam int HAS_C = (position < EDGE_C_W) ? 1 : 0;
      localparam int FIRST = first_row(position);
      localparam int OFFSET_SLOT = HAS_C + 2 * row_count(position);

      for (genvar slot = 0; slot < TALLEST; slot++) begin : bit_slot
        if (slot < HAS_C) begin : c_term
          assign column[position*TALLEST+slot] = c_row[position];
        end else if (slot < OFFSET_SLOT) begin : product_term
          localparam int K = FIRST + (slot - HAS_C) / 2;
          if ((slot - HAS_C) % 2 == 0) begin : x_term
            assign column[position*TALLEST+slot] = row_x[K][position-SHIFT-K];
          end else begin : y_term
            assign column[position*TALLEST+slot] = row_y[K][position-SHIFT-K];
          end
        end else if (slot == OFFSET_SLOT && OFFSET[position]) begin : offset_term
          assign column[position*TALLEST+slot] = 1'b1;
        end else if (slot == OFFSET_SLOT + int'(OFFSET[position]) && position == 0) begin : bias_term
          assign column[position*TALLEST+slot] = ~bias[e];
        end else begin : unused
          assign column[position*TALLEST+slot] = 1'b0;
        end
      end
    end

    // The tree stops at three rows, and the second stage takes the last
    // full adder row, to balance the two stages.
    rast_csa_tree #(
      .WIDTH  (EDGE_W),
      .HEIGHT (TALLEST),
      .COUNT  (COUNTS),
      .ROWS   (3)
    ) u_tree (
      .column (column),
      .row    (partial[3*e*EDGE_W+:3*EDGE_W])
    );
  end

  // STAGE ONE
  logic first_clk;

  assign setup_ready = ~first_valid | dispatch_ready;
  assign first_valid_next = setup_ready ? (record_valid & ~clip_empty) : first_valid;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
    end
  end

  assign bin_load = setup_ready & record_valid;

  rast_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (bin_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_tag <= record_tag;
    first_box <= {clip_y1, clip_x1, clip_y0, clip_x0};
    first_samples <= record_samples;
    first_a <= record_a;
    first_b <= record_b;
    first_rows <= partial;
  end

  // BROADCAST WORD
  assign word_next[BCAST_TAG+:TAG_W] = first_tag;
  assign word_next[BCAST_X0+:COORD_W] = first_box[0*COORD_W+:COORD_W];
  assign word_next[BCAST_Y0+:COORD_W] = first_box[1*COORD_W+:COORD_W];
  assign word_next[BCAST_X1+:COORD_W] = first_box[2*COORD_W+:COORD_W];
  assign word_next[BCAST_Y1+:COORD_W] = first_box[3*COORD_W+:COORD_W];
  assign word_next[BCAST_SAMPLES+:2] = first_samples;

  for (genvar e = 0; e < 3; e++) begin : edge_word
    localparam int BASE = BCAST_EDGE + e * BCAST_EDGE_STRIDE;
    logic [3*EDGE_W-1:0] rows;
    logic [3*EDGE_W-1:0] column;
    logic [2*EDGE_W-1:0] final_rows;

    assign rows = first_rows[3*e*EDGE_W+:3*EDGE_W];

    for (genvar position = 0; position < EDGE_W; position++) begin : weight
      assign column[3*position+:3] = {rows[2*EDGE_W+position], rows[EDGE_W+position], rows[position]};
    end

    rast_csa_tree #(
      .WIDTH  (EDGE_W),
      .HEIGHT (3),
      .COUNT  ({EDGE_W{8'd3}}),
      .ROWS   (2)
    ) u_last (
      .column (column),
      .row    (final_rows)
    );

    assign word_next[BASE+:EDGE_A_W] = first_a[e*EDGE_A_W+:EDGE_A_W];
    assign word_next[BASE+BCAST_EDGE_B+:EDGE_A_W] = first_b[e*EDGE_A_W+:EDGE_A_W];
    assign word_next[BASE+BCAST_EDGE_E0+:EDGE_W] = final_rows[0+:EDGE_W] + final_rows[EDGE_W+:EDGE_W];
  end

  // STAGE TWO
  logic word_clk;

  assign word_valid_next = dispatch_ready ? first_valid : word_valid;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
    end
  end

  rast_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (dispatch_ready & first_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_next;
  end

  // The word leaves in complement form, which the inverting outputs of the
  // library's flip-flops drive with no gate in between.
  assign word_n = ~word;

  assign setup_full_next = first_valid_next & word_valid_next;
  assign busy = first_valid | word_valid;

endmodule
