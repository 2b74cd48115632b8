// Sample test of each visited stamp: edge values at the four pixels and the sample offsets, then the coverage mask.
module walker_sample (
  input  logic        clk,
  input  logic        reset,

  // STAMP FROM THE ENGINE
  input  logic        issue,
  input  logic [37:0] stamp_ps [3],
  input  logic [8:4]  stamp_low [3],
  input  logic [2:0]  stamp_a_positive,
  input  logic [2:0]  stamp_b_positive,
  input  logic [21:0] stamp_a [3],
  input  logic [21:0] stamp_b [3],
  input  logic [1:0]  stamp_samples,
  input  logic [2:0]  stamp_margin,
  input  logic [15:0] stamp_tag,
  input  logic [11:0] stamp_x,
  input  logic [11:0] stamp_y,
  input  logic [3:0]  stamp_pixels,

  // RESULT OF THE SECOND STAGE
  output logic        result_valid,
  output logic [31:0] result_mask,
  output logic [11:0] result_x,
  output logic [11:0] result_y,
  output logic [15:0] result_tag
);

  // SAMPLE CARRIES
  // A sample test needs only the carry out of a sum. It is looked ahead over
  // groups of four bits, shallow enough for the clock at fewer cells than a
  // full prefix adder.
  function automatic logic carry_out(input logic [12:0] x, input logic [12:0] y, input logic carry_in, input int width);
    logic generate_group;
    logic propagate_group;
    logic carry;
    carry = carry_in;
    for (int j = 0; j < width; j += 4) begin
      generate_group = 1'b0;
      propagate_group = 1'b1;
      for (int i = j; i < j + 4 && i < width; i++) begin
        generate_group = (x[i] & y[i]) | ((x[i] | y[i]) & generate_group);
        propagate_group = propagate_group & (x[i] | y[i]);
      end
      carry = generate_group | (propagate_group & carry);
    end
    return carry;
  endfunction

  // OFFSET ADDERS
  // The offsets have the first stage's whole clock, so their carries use a
  // Brent-Kung prefix, at about half the cells of the library's fast adder.
  function automatic logic [25:0] prefix_add(input logic [25:0] x, input logic [25:0] y, input logic carry_in);
    logic [25:0] g;
    logic [25:0] p;
    g = x & y;
    p = x ^ y;
    g[0] = g[0] | (p[0] & carry_in);
    for (int d = 1; d < 26; d = d * 2) begin
      for (int i = 2 * d - 1; i < 26; i += 2 * d) begin
        g[i] = g[i] | (p[i] & g[i - d]);
        p[i] = p[i] & p[i - d];
      end
    end
    for (int d = 8; d >= 1; d = d / 2) begin
      for (int i = 3 * d - 1; i < 26; i += 2 * d) begin
        g[i] = g[i] | (p[i] & g[i - d]);
        p[i] = p[i] & p[i - d];
      end
    end
    prefix_add = {g[24:0], carry_in} ^ x ^ y;
  endfunction

  // x + y + z + two carries in
  function automatic logic [25:0] add_3(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z,
                                        input logic [1:0] carry_in);
    logic [25:0] half;
    logic [25:0] carry;
    half = x ^ y ^ z;
    carry = {(x[24:0] & y[24:0]) | (z[24:0] & (x[24:0] | y[24:0])), carry_in[0]};
    return prefix_add(half, carry, carry_in[1]);
  endfunction

  // w + x + y + z + two carries in
  function automatic logic [25:0] add_4(input logic [25:0] w, input logic [25:0] x, input logic [25:0] y,
                                        input logic [25:0] z, input logic [1:0] carry_in);
    logic [25:0] half;
    logic [25:0] carry;
    half = w ^ x ^ y;
    carry = {(w[24:0] & x[24:0]) | (y[24:0] & (w[24:0] | x[24:0])), carry_in[0]};
    return add_3(half, carry, z, {carry_in[1], 1'b0});
  endfunction

  // SAMPLE OFFSETS
  // A sample's value is its pixel center value plus 16 * (A * dx + B * dy),
  // with dx and dy at most 7 from the center, so the offset stays below 2^29.
  // The offsets depend on the triangle alone and are formed from the
  // engine's gradients. Paired positions share one sum, and a negated offset
  // is kept inverted with a carry in of one.
  logic       eight;
  logic       four;
  logic [7:0] slot_used;

  assign eight = stamp_samples[1];
  assign four = stamp_samples == 2'd1;
  assign slot_used = eight ? 8'hff : (four ? 8'h0f : 8'h01);

  logic [25:0] offset [3][8];
  logic [7:0]  negate;

  assign negate = {4'b0011, eight, ~eight, eight, four};

  for (genvar k = 0; k < 3; k++) begin : slot_offset
    logic [25:0] av;
    logic [25:0] bv;
    logic [25:0] u1;
    logic [25:0] u2;
    logic [25:0] u3;
    logic [25:0] u4;
    logic [25:0] u5;
    logic [25:0] u6;
    logic [25:0] u7;
    logic [25:0] v1;
    logic [25:0] v2;

    assign av = 26'(signed'(stamp_a[k]));
    assign bv = 26'(signed'(stamp_b[k]));
    assign u1 = add_3(av, bv, ~(bv << 2), 2'b01);                   // A - 3B
    assign u2 = add_3(av << 2, av, bv, 2'b00);                      // 5A + B
    assign u3 = add_4(av << 2, ~av, bv << 2, bv, 2'b01);            // 3A + 5B
    assign u4 = add_4(av << 2, av, ~(bv << 2), ~bv, 2'b11);         // 5A - 5B
    assign u5 = add_3(av << 3, ~av, bv, 2'b01);                     // 7A + B
    assign u6 = add_4(av << 2, ~av, bv << 3, ~bv, 2'b11);           // 3A + 7B
    assign u7 = add_4(av << 3, ~av, ~(bv << 3), bv, 2'b11);         // 7A - 7B
    assign v1 = add_3(av, bv << 2, ~bv, 2'b01);                     // A + 3B
    assign v2 = add_3(av << 2, ~av, ~bv, 2'b11);                    // 3A - B

    assign offset[k][0] = eight ? u1 : (four ? ~(v1 << 1) : 26'd0);
    assign offset[k][1] = eight ? ~u1 : v2 << 1;
    assign offset[k][2] = eight ? u2 : ~(v2 << 1);
    assign offset[k][3] = eight ? ~u3 : v1 << 1;
    assign offset[k][4] = ~u4;
    assign offset[k][5] = ~u5;
    assign offset[k][6] = u6;
    assign offset[k][7] = u7;
  end

  // STAGE 1
  // The engine carries bits 46:9 of probe values and the triangle's bits
  // 8:4. Less the center offset, the probe value becomes the edge value at
  // the center of pixel 0. Pixel 0's center is half a pixel in from the
  // stamp corner, and the probe corner sits at the far side less the sample
  // margin m along a positive gradient G and at the margin otherwise, so the
  // offset is 24 G - m G or m G - 8 G in 1/16 pixel.
  logic        valid_1;
  logic [46:0] e_1 [3];
  logic [21:0] a_1 [3];
  logic [21:0] b_1 [3];
  logic [15:0] tag_1;
  logic [11:0] x_1;
  logic [11:0] y_1;
  logic [3:0]  pixels_1;
  logic [25:0] offset_1 [3][8];
  logic [7:0]  negate_1;
  logic [7:0]  slots_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : stage_1
    logic        a_up;
    logic        b_up;
    logic [46:0] a_wide;
    logic [46:0] b_wide;
    logic [46:0] a_margin;
    logic [46:0] b_margin;

    assign a_up = stamp_a_positive[k];
    assign b_up = stamp_b_positive[k];
    assign a_wide = 47'(signed'(stamp_a[k]));
    assign b_wide = 47'(signed'(stamp_b[k]));
    assign a_margin = ({47{stamp_margin[0]}} & (a_wide << 3)) | ({47{stamp_margin[1]}} & (a_wide << 1))
                    | ({47{stamp_margin[2]}} & a_wide);
    assign b_margin = ({47{stamp_margin[0]}} & (b_wide << 3)) | ({47{stamp_margin[1]}} & (b_wide << 1))
                    | ({47{stamp_margin[2]}} & b_wide);

    always_ff @(posedge clk) begin
      e_1[k] <= {stamp_ps[k], stamp_low[k], 4'd0}
              + ({47{a_up}} & ~(a_wide << 8)) + ({47{a_up}} ^ (a_wide << 7)) + ({47{~a_up}} ^ (a_margin << 4))
              + ({47{b_up}} & ~(b_wide << 8)) + ({47{b_up}} ^ (b_wide << 7)) + ({47{~b_up}} ^ (b_margin << 4))
              + 47'(a_up) + 47'(b_up) + 47'd2;
      a_1[k] <= stamp_a[k];
      b_1[k] <= stamp_b[k];
    end
  end

  always_ff @(posedge clk) begin
    offset_1 <= offset;
    negate_1 <= negate;
    slots_1 <= slot_used;
    tag_1 <= stamp_tag;
    x_1 <= stamp_x;
    y_1 <= stamp_y;
    pixels_1 <= stamp_pixels;
  end

  // PIXEL CENTERS AND LOW CARRIES
  // Bits 46:29 of the stamp value are shared by all samples. Each pixel keeps
  // its low sum and the tests of the shared high part against the carry, from
  // -1 to 1, that a sample adds to it. The carry out of the low twelve bits of
  // every sample sum is formed here, the rest after the register.
  logic [12:0] upper_2_next [3][4];
  logic [2:0]  high_2_next [3][4];
  logic [7:0]  carry_2_next [3][4];

  for (genvar k = 0; k < 3; k++) begin : centers
    logic signed [17:0] high;
    logic [28:0]        low;
    logic [6:0]         at_least;      // high >= 3, 2, 1, 0, -1, -2, -3
    logic [31:0]        pixel_sum [4];
    logic [31:0]        a_pixel;
    logic [31:0]        b_pixel;

    assign high = e_1[k][46:29];
    assign low = e_1[k][28:0];
    assign at_least[0] = ~high[17] & ((|high[16:2]) | (&high[1:0]));
    assign at_least[1] = ~high[17] & (|high[16:1]);
    assign at_least[2] = ~high[17] & (|high[16:0]);
    assign at_least[3] = ~high[17];
    assign at_least[4] = ~high[17] | (&high[16:0]);
    assign at_least[5] = ~high[17] | (&high[16:1]);
    assign at_least[6] = ~high[17] | ((&high[16:2]) & (|high[1:0]));

    assign a_pixel = {{2{a_1[k][21]}}, a_1[k], 8'd0};
    assign b_pixel = {{2{b_1[k][21]}}, b_1[k], 8'd0};
    assign pixel_sum[0] = {3'b000, low};
    assign pixel_sum[1] = {3'b000, low} + a_pixel;
    assign pixel_sum[2] = {3'b000, low} + b_pixel;
    assign pixel_sum[3] = {3'b000, low} + a_pixel + b_pixel;

    // A pixel whose low sum carried c into bit 29 passes a sample that
    // carries s when high + c + s >= 0. Bit s + 1 holds that test.
    for (genvar p = 0; p < 4; p++) begin : pixel
      logic [2:0] carry;

      assign carry = pixel_sum[p][31:29];
      assign high_2_next[k][p] = (carry == 3'b110) ? at_least[2:0]
                               : (carry == 3'b111) ? at_least[3:1]
                               : (carry == 3'b001) ? at_least[5:3]
                               : (carry == 3'b010) ? at_least[6:4]
                               : at_least[4:2];
      assign upper_2_next[k][p] = pixel_sum[p][28:16];

      for (genvar s = 0; s < 8; s++) begin : sample
        assign carry_2_next[k][p][s] = carry_out(pixel_sum[p][16:4], {1'b0, offset_1[k][s][11:0]}, negate_1[s], 12);
      end
    end
  end

  // STAGE 2
  logic        valid_2;
  logic [12:0] upper_2 [3][4];
  logic [2:0]  high_2 [3][4];
  logic [7:0]  carry_2 [3][4];
  logic [13:0] offset_2 [3][8];
  logic [7:0]  slots_2;
  logic [15:0] tag_2;
  logic [11:0] x_2;
  logic [11:0] y_2;
  logic [3:0]  pixels_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : stage_2
    for (genvar p = 0; p < 4; p++) begin : pixel
      always_ff @(posedge clk) begin
        upper_2[k][p] <= upper_2_next[k][p];
        high_2[k][p] <= high_2_next[k][p];
        carry_2[k][p] <= carry_2_next[k][p];
      end
    end
    for (genvar s = 0; s < 8; s++) begin : slot
      always_ff @(posedge clk) begin
        offset_2[k][s] <= offset_1[k][s][25:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    slots_2 <= slots_1;
    tag_2 <= tag_1;
    x_2 <= x_1;
    y_2 <= y_1;
    pixels_2 <= pixels_1;
  end

  // SAMPLE TESTS
  // The upper thirteen bits finish each carry. An offset's sign bit takes one
  // from it, so the sample adds -1, 0 or 1 to the shared high part.
  logic [31:0] covered;

  for (genvar p = 0; p < 4; p++) begin : test_pixel
    for (genvar s = 0; s < 8; s++) begin : test_sample
      logic [2:0] pass;

      for (genvar k = 0; k < 3; k++) begin : test_edge

        logic [13:0] sum;
        logic        carry;
        logic        borrow;

        assign sum = {1'b0, upper_2[k][p]} + {1'b0, offset_2[k][s][12:0]} + 14'(carry_2[k][p][s]);
        assign carry = sum[13];
        assign borrow = offset_2[k][s][13];
        assign pass[k] = (carry == borrow) ? high_2[k][p][1] : (carry ? high_2[k][p][2] : high_2[k][p][0]);
      end

      assign covered[8 * p + s] = (&pass) & pixels_2[p] & slots_2[s];
    end
  end

  assign result_valid = valid_2;
  assign result_mask = covered;
  assign result_x = x_2;
  assign result_y = y_2;
  assign result_tag = tag_2;

endmodule
