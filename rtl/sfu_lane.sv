module sfu_lane (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load_t2,
  input  logic        load_t3,
  input  logic        load_t4,
  input  logic        load_t5,

  input  logic [7:0]  a_exponent,
  input  logic [7:0]  b_exponent,
  input  logic [7:0]  c_exponent,
  input  logic        a_zero,
  input  logic        b_zero,
  input  logic        c_zero,
  input  logic        a_infinite,
  input  logic        b_infinite,
  input  logic        c_infinite,
  input  logic        any_nan,
  input  logic        a_sign,
  input  logic        b_sign,
  input  logic        c_sign,
  input  logic        x_nonzero,
  input  logic        y_nonzero,

  input  logic [40:0] a_product,
  input  logic [40:0] b_product,
  input  logic [22:0] c_fraction,

  output logic [52:0] magnitude,
  output logic [8:0]  exponent_base,
  output logic        result_sign,
  output logic [1:0]  result_special
);

  logic        t2_clk;
  logic        t3_clk;
  logic        t4_clk;
  logic        t5_clk;

  logic        a_live;
  logic        b_live;
  logic        c_live;
  logic [7:0]  a_effective;
  logic [7:0]  b_effective;
  logic [7:0]  c_effective;
  logic        a_over_b;
  logic        a_over_c;
  logic        b_over_c;
  logic [7:0]  exponent_max;
  logic [5:0]  a_shift;
  logic [5:0]  b_shift;
  logic [5:0]  c_shift;

  logic        a_term_infinite;
  logic        b_term_infinite;
  logic        positive_infinity;
  logic        negative_infinity;
  logic        nan;
  logic [1:0]  special;

  logic [2:0][5:0] t2_a_shift;
  logic [2:0][5:0] t2_b_shift;
  logic [1:0][5:0] t2_c_shift;
  logic [7:0]  t2_exponent_max;
  logic [1:0]  t2_a_flip;
  logic [1:0]  t2_b_flip;
  logic        t2_c_sign;
  logic [1:0]  t2_special;
  logic        t2_special_sign;

  logic [2:0][50:0] a_shifted;
  logic [2:0][50:0] b_shifted;
  logic [1:0][37:0] c_shifted;
  logic [50:0] a_aligned;
  logic [50:0] b_aligned;
  logic [37:0] c_aligned;
  logic [50:0] a_term;
  logic [50:0] b_term;
  logic [50:0] t3_a_term;
  logic [50:0] t3_b_term;
  logic [37:0] t3_c_term;
  logic        t3_a_flip;
  logic        t3_b_flip;
  logic        t3_c_sign;
  logic [8:0]  t3_base;
  logic [1:0]  t3_special;
  logic        t3_special_sign;

  logic [2:0][53:0] terms;
  logic [1:0][53:0] terms_reduced;
  logic [53:0] total;
  logic [52:0] t4_total;
  logic [1:0]  t4_negative;
  logic        t4_c_sign;
  logic [8:0]  t4_base;
  logic [1:0]  t4_special;
  logic        t4_special_sign;

  logic [52:0] flipped;
  logic [52:0] t5_flipped;
  logic        t5_negative;
  logic [8:0]  t5_base;
  logic        t5_sign;
  logic [1:0]  t5_special;

  function automatic logic [5:0] shift_amount(input logic live, input logic [7:0] distance);
    if (!live || distance > 8'd63) begin
      return 6'd63;
    end
    return distance[5:0];
  endfunction

  sfu_clock_gate u_gate_t2 (.clk(clk), .enable(load_t2), .test_enable(scan_en), .gated_clk(t2_clk));
  sfu_clock_gate u_gate_t3 (.clk(clk), .enable(load_t3), .test_enable(scan_en), .gated_clk(t3_clk));
  sfu_clock_gate u_gate_t4 (.clk(clk), .enable(load_t4), .test_enable(scan_en), .gated_clk(t4_clk));
  sfu_clock_gate u_gate_t5 (.clk(clk), .enable(load_t5), .test_enable(scan_en), .gated_clk(t5_clk));

  // largest exponent of the non-zero terms
  assign a_live = !a_zero && x_nonzero;
  assign b_live = !b_zero && y_nonzero;
  assign c_live = !c_zero;
  assign a_effective = a_live ? a_exponent : 8'd0;
  assign b_effective = b_live ? b_exponent : 8'd0;
  assign c_effective = c_live ? c_exponent : 8'd0;

  assign a_over_b = a_effective >= b_effective;
  assign a_over_c = a_effective >= c_effective;
  assign b_over_c = b_effective >= c_effective;

  always_comb begin
    if (a_over_b && a_over_c) begin
      exponent_max = a_effective;
    end else if (!a_over_b && b_over_c) begin
      exponent_max = b_effective;
    end else begin
      exponent_max = c_effective;
    end
  end

  // A zero term takes the full shift, which clears it.
  assign a_shift = shift_amount(a_live, exponent_max - a_effective);
  assign b_shift = shift_amount(b_live, exponent_max - b_effective);
  assign c_shift = shift_amount(c_live, exponent_max - c_effective);

  // special operands
  assign a_term_infinite = a_infinite && x_nonzero;
  assign b_term_infinite = b_infinite && y_nonzero;
  assign positive_infinity = (a_term_infinite && !a_sign) || (b_term_infinite && !b_sign) || (c_infinite && !c_sign);
  assign negative_infinity = (a_term_infinite && a_sign) || (b_term_infinite && b_sign) || (c_infinite && c_sign);
  assign nan = any_nan || (a_infinite && !x_nonzero) || (b_infinite && !y_nonzero) || (positive_infinity && negative_infinity);

  always_comb begin
    if (nan) begin
      special = sfu_pkg::SPECIAL_NAN;
    end else if (positive_infinity || negative_infinity) begin
      special = sfu_pkg::SPECIAL_INF;
    end else begin
      special = sfu_pkg::SPECIAL_NONE;
    end
  end

  // Shift amounts and signs are held two or three times, one copy for each
  // part of the datapath, to keep their fan-out low.
  always_ff @(posedge t2_clk) begin
    t2_a_shift <= {3{a_shift}};
    t2_b_shift <= {3{b_shift}};
    t2_c_shift <= {2{c_shift}};
    t2_exponent_max <= exponent_max;
    t2_a_flip <= {2{a_sign ^ c_sign}};
    t2_b_flip <= {2{b_sign ^ c_sign}};
    t2_c_sign <= c_sign;
    t2_special <= special;
    t2_special_sign <= negative_infinity;
  end

  // t3: alignment to the largest exponent
  for (genvar part = 0; part < 3; part++) begin : g_shift
    assign a_shifted[part] = {a_product, 10'd0} >> t2_a_shift[part];
    assign b_shifted[part] = {b_product, 10'd0} >> t2_b_shift[part];
  end

  for (genvar part = 0; part < 2; part++) begin : g_shift_c
    assign c_shifted[part] = {1'b1, c_fraction, 14'd0} >> t2_c_shift[part];
  end

  assign a_aligned = {a_shifted[2][50:34], a_shifted[1][33:17], a_shifted[0][16:0]};
  assign b_aligned = {b_shifted[2][50:34], b_shifted[1][33:17], b_shifted[0][16:0]};
  assign c_aligned = {c_shifted[1][37:19], c_shifted[0][18:0]};

  // The sum is formed with C taken as positive, A and B flipped where their
  // sign differs from C's, and C's sign applied to the result. Only the
  // magnitude and sign are needed, so nothing is negated in full.
  assign a_term[25:0] = a_aligned[25:0] ^ {26{t2_a_flip[0]}};
  assign a_term[50:26] = a_aligned[50:26] ^ {25{t2_a_flip[1]}};
  assign b_term[25:0] = b_aligned[25:0] ^ {26{t2_b_flip[0]}};
  assign b_term[50:26] = b_aligned[50:26] ^ {25{t2_b_flip[1]}};

  always_ff @(posedge t3_clk) begin
    t3_a_term <= a_term;
    t3_b_term <= b_term;
    t3_c_term <= c_aligned;
    t3_a_flip <= t2_a_flip[0];
    t3_b_flip <= t2_b_flip[0];
    t3_c_sign <= t2_c_sign;
    t3_base <= {1'b0, t2_exponent_max} + 9'd15;
    t3_special <= t2_special;
    t3_special_sign <= t2_special_sign;
  end

  // t4: three-term sum, the ones of flipped terms in the free carry bit and
  // the carry input
  assign terms[0] = {{3{t3_a_flip}}, t3_a_term};
  assign terms[1] = {{3{t3_b_flip}}, t3_b_term};
  assign terms[2] = {16'd0, t3_c_term};

  sfu_mul_layer #(.WIDTH(54), .ROWS(3)) u_sum (.rows_in(terms), .rows_out(terms_reduced));

  assign total = terms_reduced[0] + {terms_reduced[1][53:1], t3_a_flip} + 54'(t3_b_flip);

  always_ff @(posedge t4_clk) begin
    t4_total <= total[52:0];
    t4_negative <= {2{total[53]}};
    t4_c_sign <= t3_c_sign;
    t4_base <= t3_base;
    t4_special <= t3_special;
    t4_special_sign <= t3_special_sign;
  end

  // t5: sign and ones' complement of a negative sum
  assign flipped[26:0] = t4_total[26:0] ^ {27{t4_negative[0]}};
  assign flipped[52:27] = t4_total[52:27] ^ {26{t4_negative[1]}};

  always_ff @(posedge t5_clk) begin
    t5_flipped <= flipped;
    t5_negative <= t4_negative[0];
    t5_base <= t4_base;
    t5_sign <= (t4_special == sfu_pkg::SPECIAL_NONE) ? t4_negative[1] ^ t4_c_sign : t4_special_sign;
    t5_special <= t4_special;
  end

  // t6: the carry that completes the magnitude
  assign magnitude = t5_flipped + 53'(t5_negative);
  assign exponent_base = t5_base;
  assign result_sign = t5_sign;
  assign result_special = t5_special;

endmodule
