module sfu_poly (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load_t2,
  input  logic        load_t3,
  input  logic        load_t4,
  input  logic        load_t5,

  input  logic [27:0] c0,
  input  logic [14:0] c2,
  input  logic [9:0]  exponent_offset,
  input  logic        sign,
  input  logic [1:0]  special,
  input  logic        log_flag,

  input  logic [16:0] square,
  input  logic [41:0] linear,

  output logic [52:0] magnitude,
  output logic [10:0] exponent_base,
  output logic        result_sign,
  output logic [1:0]  result_special
);

  logic        t2_clk;
  logic        t3_clk;
  logic        t4_clk;
  logic        t5_clk;

  logic [27:0] t2_c0;
  logic [14:0] t2_c2;
  logic [9:0]  t2_offset;
  logic        t2_sign;
  logic [1:0]  t2_special;
  logic        t2_log;

  logic [16:0] t3_square;
  logic [41:0] t3_linear;
  logic [27:0] t3_c0;
  logic [14:0] t3_c2;
  logic [9:0]  t3_offset;
  logic        t3_sign;
  logic [1:0]  t3_special;
  logic        t3_log;

  logic [7:0][44:0] quadratic_rows;
  logic [44:0] quadratic_sum;
  logic [44:0] quadratic_carry;
  logic [44:0] t4_quadratic_sum;
  logic [44:0] t4_quadratic_carry;
  logic [27:0] t4_c0;
  logic [9:0]  t4_offset;
  logic        t4_sign;
  logic [1:0]  t4_special;
  logic        t4_log;

  logic [2:0][44:0] terms;
  logic [1:0][44:0] terms_reduced;
  logic [44:0] polynomial;
  logic [31:0] t5_polynomial;
  logic [9:0]  t5_offset;
  logic        t5_sign;
  logic [1:0]  t5_special;
  logic [1:0]  t5_log;

  logic [29:0] fraction;
  logic [39:0] log_value;
  logic [38:0] log_magnitude;
  logic [10:0] offset_extended;

  sfu_clock_gate u_gate_t2 (.clk(clk), .enable(load_t2), .test_enable(scan_en), .gated_clk(t2_clk));
  sfu_clock_gate u_gate_t3 (.clk(clk), .enable(load_t3), .test_enable(scan_en), .gated_clk(t3_clk));
  sfu_clock_gate u_gate_t4 (.clk(clk), .enable(load_t4), .test_enable(scan_en), .gated_clk(t4_clk));
  sfu_clock_gate u_gate_t5 (.clk(clk), .enable(load_t5), .test_enable(scan_en), .gated_clk(t5_clk));

  // t2: coefficients and lane fields
  always_ff @(posedge t2_clk) begin
    t2_c0 <= c0;
    t2_c2 <= c2;
    t2_offset <= exponent_offset;
    t2_sign <= sign;
    t2_special <= special;
    t2_log <= log_flag;
  end

  // t3: square and linear term from the shared arrays
  always_ff @(posedge t3_clk) begin
    t3_square <= square;
    t3_linear <= linear;
    t3_c0 <= t2_c0;
    t3_c2 <= t2_c2;
    t3_offset <= t2_offset;
    t3_sign <= t2_sign;
    t3_special <= t2_special;
    t3_log <= t2_log;
  end

  // t4: c2 * square + c1 * dx in carry-save
  sfu_mul_array #(
    .MULTIPLICAND_WIDTH(15),
    .WIDTH(45)
  ) u_quadratic (
    .multiplicand(t3_c2),
    .multiplier(t3_square),
    .rows(quadratic_rows)
  );

  sfu_mul_reduce #(
    .WIDTH(45)
  ) u_quadratic_reduce (
    .rows(quadratic_rows),
    .addend({{3{t3_linear[41]}}, t3_linear}),
    .sum(quadratic_sum),
    .carry(quadratic_carry)
  );

  always_ff @(posedge t4_clk) begin
    t4_quadratic_sum <= quadratic_sum;
    t4_quadratic_carry <= quadratic_carry;
    t4_c0 <= t3_c0;
    t4_offset <= t3_offset;
    t4_sign <= t3_sign;
    t4_special <= t3_special;
    t4_log <= t3_log;
  end

  // t5: polynomial sum
  assign terms[0] = {2'b00, t4_c0, 15'd0};
  assign terms[1] = t4_quadratic_sum;
  assign terms[2] = t4_quadratic_carry;

  sfu_mul_layer #(.WIDTH(45), .ROWS(3)) u_sum (.rows_in(terms), .rows_out(terms_reduced));

  assign polynomial = terms_reduced[0] + terms_reduced[1];

  always_ff @(posedge t5_clk) begin
    t5_polynomial <= polynomial[44:13];
    t5_offset <= t4_offset;
    t5_sign <= t4_sign;
    t5_special <= t4_special;
    t5_log <= {2{t4_log}};
  end

  // t6: clamp at zero, limit below 2^30, log2 sum and magnitude
  always_comb begin
    if (t5_polynomial[31]) begin
      fraction = 30'd0;
    end else if (t5_polynomial[30]) begin
      fraction = {30{1'b1}};
    end else begin
      fraction = t5_polynomial[29:0];
    end
  end

  assign offset_extended = {t5_offset[9], t5_offset};
  assign log_value = {offset_extended + 11'(fraction[29]), fraction[28:0]};
  assign log_magnitude = log_value[39] ? 39'(-log_value) : log_value[38:0];

  assign magnitude = t5_log[0] ? 53'(log_magnitude) : 53'(fraction);
  assign exponent_base = t5_log[1] ? 11'd150 : offset_extended + 11'd150;
  // A special log2 result (zero or infinity) keeps the sign that the lane brought.
  assign result_sign = (t5_log[1] && t5_special == sfu_pkg::SPECIAL_NONE) ? log_value[39] : t5_sign;
  assign result_special = t5_special;

endmodule
