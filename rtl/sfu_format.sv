module sfu_format #(
  parameter int BASE_WIDTH = 11
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load_t6,
  input  logic        load_t7,
  input  logic        load_t8,

  input  logic [52:0] magnitude,
  input  logic [BASE_WIDTH-1:0] exponent_base,
  input  logic        sign,
  input  logic [1:0]  special,

  output logic [31:0] result
);

  logic        t6_clk;
  logic        t7_clk;
  logic        t8_clk;

  logic [52:0] t6_magnitude;
  logic [BASE_WIDTH-1:0] t6_base;
  logic [10:0] base_extended;
  logic        t6_sign;
  logic [1:0]  t6_special;

  logic [5:0]  leading_zeros;
  logic        magnitude_zero;
  logic [51:0] t7_magnitude;
  logic [5:0]  t7_shift;
  logic [10:0] t7_exponent;
  logic        t7_sign;
  logic [1:0]  t7_special;
  logic        t7_zero;

  logic [51:0] normalized;
  logic [23:0] fraction;
  logic [23:0] rounded;
  logic [10:0] exponent;
  logic [31:0] packed_result;
  logic [31:0] t8_result;

  sfu_clock_gate u_gate_t6 (.clk(clk), .enable(load_t6), .test_enable(scan_en), .gated_clk(t6_clk));
  sfu_clock_gate u_gate_t7 (.clk(clk), .enable(load_t7), .test_enable(scan_en), .gated_clk(t7_clk));
  sfu_clock_gate u_gate_t8 (.clk(clk), .enable(load_t8), .test_enable(scan_en), .gated_clk(t8_clk));

  always_ff @(posedge t6_clk) begin
    t6_magnitude <= magnitude;
    t6_base <= exponent_base;
    t6_sign <= sign;
    t6_special <= special;
  end

  // An 11-bit base is signed. The lanes' base is unsigned and 9 bits wide.
  if (BASE_WIDTH == 11) begin : g_signed_base
    assign base_extended = t6_base;
  end else begin : g_unsigned_base
    assign base_extended = 11'(t6_base);
  end

  // t7: leading-one detect and exponent
  sfu_format_count u_count (
    .value({t6_magnitude, 11'd0}),
    .count(leading_zeros),
    .zero(magnitude_zero)
  );

  // The leading one itself is never kept, so bit 52 is left out.
  always_ff @(posedge t7_clk) begin
    t7_magnitude <= t6_magnitude[51:0];
    t7_shift <= leading_zeros;
    t7_exponent <= base_extended - 11'(leading_zeros);
    t7_sign <= t6_sign;
    t7_special <= t6_special;
    t7_zero <= magnitude_zero;
  end

  // t8: normalisation, round half up on the bit below the fraction, then
  // range and specials
  assign normalized = t7_magnitude << t7_shift;
  assign fraction = normalized[51:28];
  assign rounded = {1'b0, fraction[23:1]} + 24'(fraction[0]);
  assign exponent = t7_exponent + 11'(rounded[23]);

  always_comb begin
    if (t7_special == sfu_pkg::SPECIAL_NAN) begin
      packed_result = sfu_pkg::CANONICAL_NAN;
    end else if (t7_special == sfu_pkg::SPECIAL_INF) begin
      packed_result = {t7_sign, 8'hff, 23'd0};
    end else if (t7_special == sfu_pkg::SPECIAL_ZERO) begin
      packed_result = {t7_sign, 31'd0};
    end else if (t7_zero) begin
      packed_result = 32'd0;
    end else if (!exponent[10] && exponent >= 11'd255) begin
      packed_result = {t7_sign, 8'hff, 23'd0};
    end else if (exponent[10] || exponent == 11'd0) begin
      packed_result = {t7_sign, 31'd0};
    end else begin
      packed_result = {t7_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge t8_clk) begin
    t8_result <= packed_result;
  end

  assign result = t8_result;

endmodule
