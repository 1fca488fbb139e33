module sfu_feeder_decode
  import sfu_pkg::*;
(
  input  logic [31:0] operand,
  input  logic reciprocal,
  input  logic root,
  input  logic logarithm,
  input  logic exponential,
  input  logic sine,
  input  logic cosine,
  input  logic reserved,
  output logic [8:0] set_index,
  output logic [31:0] fields
);

  // operand fields
  logic sign;
  logic [7:0] exponent;
  logic [22:0] fraction;
  logic [23:0] significand;
  logic exponent_full;
  logic is_zero;
  logic is_infinity;
  logic is_nan;

  assign sign = operand[31];
  assign exponent = operand[30:23];
  assign fraction = operand[22:0];
  assign significand = {1'b1, fraction};
  assign exponent_full = exponent == 8'd255;
  assign is_zero = exponent == 8'd0;
  assign is_infinity = exponent_full & (fraction == 23'd0);
  assign is_nan = exponent_full & (fraction != 23'd0);

  // shared shifter: floor(M * 2^(E - 125)) mod 2^32
  // The shift is taken from the exponent bits without an adder. From E = 128
  // up it is M * 8 shifted left by E[4:0], and below 128 it is M * 4 shifted
  // right by 127 - E, which is ~E[6:0]. Outside E = 64 to 159 no bit remains.
  logic [31:0] up_source;
  logic [31:0] down_source;
  logic [31:0] shifted_up;
  logic [31:0] shifted_down;
  logic [31:0] scaled;

  assign up_source = {5'd0, significand, 3'b000};
  assign down_source = {6'd0, significand, 2'b00};
  assign shifted_up = up_source << exponent[4:0];
  assign shifted_down = down_source >> (~exponent[5:0]);
  always_comb begin
    if (exponent[7])
      scaled = (exponent[6:5] == 2'b00) ? shifted_up : 32'd0;
    else
      scaled = exponent[6] ? shifted_down : 32'd0;
  end

  // reciprocal
  logic [1:0] reciprocal_special;
  logic [8:0] reciprocal_index;
  logic [16:0] wide_dx;
  logic [9:0] reciprocal_k;

  assign reciprocal_index = {2'b00, fraction[22:16]};
  assign wide_dx = {fraction[15:0], 1'b0};
  assign reciprocal_k = 10'd127 - {2'b00, exponent};
  always_comb begin
    if (is_nan)
      reciprocal_special = SPECIAL_NAN;
    else if (is_infinity)
      reciprocal_special = SPECIAL_ZERO;
    else if (is_zero)
      reciprocal_special = SPECIAL_INF;
    else
      reciprocal_special = SPECIAL_NONE;
  end

  // reciprocal square root
  logic [1:0] root_special;
  logic root_sign;
  logic [8:0] root_index;
  logic [16:0] root_dx;
  logic [9:0] root_unbiased;
  logic [9:0] root_half;
  logic [9:0] root_k;

  assign root_index = {2'b01, ~exponent[0], fraction[22:17]};
  assign root_dx = fraction[16:0];
  assign root_unbiased = {2'b00, exponent} - 10'd127;
  assign root_half = {root_unbiased[9], root_unbiased[9:1]};
  assign root_k = 10'd0 - root_half;
  always_comb begin
    root_sign = 1'b0;
    if (is_nan) begin
      root_special = SPECIAL_NAN;
    end else if (is_zero) begin
      root_special = SPECIAL_INF;
      root_sign = sign;
    end else if (sign) begin
      root_special = SPECIAL_NAN;
    end else if (is_infinity) begin
      root_special = SPECIAL_ZERO;
    end else begin
      root_special = SPECIAL_NONE;
    end
  end

  // base-2 logarithm
  logic [1:0] logarithm_special;
  logic logarithm_sign;
  logic [8:0] logarithm_index;
  logic [9:0] logarithm_k;

  assign logarithm_index = {2'b10, fraction[22:16]};
  assign logarithm_k = {2'b00, exponent} - 10'd127;
  always_comb begin
    logarithm_sign = 1'b0;
    if (is_nan) begin
      logarithm_special = SPECIAL_NAN;
    end else if (is_zero) begin
      logarithm_special = SPECIAL_INF;
      logarithm_sign = 1'b1;
    end else if (sign) begin
      logarithm_special = SPECIAL_NAN;
    end else if (is_infinity) begin
      logarithm_special = SPECIAL_INF;
    end else begin
      logarithm_special = SPECIAL_NONE;
    end
  end

  // base-2 exponential, fixed point with 23 fraction bits
  logic [31:0] exponential_magnitude;
  logic [31:0] exponential_fixed;
  logic exponential_overflow;
  logic [1:0] exponential_special;
  logic [8:0] exponential_index;
  logic [16:0] exponential_dx;
  logic [9:0] exponential_k;

  assign exponential_magnitude = {2'b00, scaled[31:2]};
  assign exponential_fixed = sign ? 32'd0 - exponential_magnitude : exponential_magnitude;
  assign exponential_overflow = exponent >= 8'd134;
  assign exponential_index = {3'b110, exponential_fixed[22:17]};
  assign exponential_dx = exponential_fixed[16:0];
  assign exponential_k = {exponential_fixed[31], exponential_fixed[31:23]};
  always_comb begin
    if (is_nan)
      exponential_special = SPECIAL_NAN;
    else if ((is_infinity | exponential_overflow) & ~sign)
      exponential_special = SPECIAL_INF;
    else if (is_infinity | exponential_overflow)
      exponential_special = SPECIAL_ZERO;
    else
      exponential_special = SPECIAL_NONE;
  end

  // sine and cosine, revolutions with 25 fraction bits
  logic [24:0] turn;
  logic [24:0] turn_signed;
  logic [1:0] quadrant;
  logic [22:0] turn_within;
  logic [22:0] sine_position;
  logic [1:0] sine_special;
  logic [8:0] sine_index;
  logic [16:0] sine_dx;

  assign turn = scaled[24:0];
  assign turn_signed = sign ? 25'd0 - turn : turn;
  assign quadrant = turn_signed[24:23] + {1'b0, cosine};
  assign turn_within = turn_signed[22:0];
  assign sine_position = quadrant[0] ? ~turn_within : turn_within;
  assign sine_index = {3'b111, sine_position[22:17]};
  assign sine_dx = sine_position[16:0];
  assign sine_special = (is_nan | is_infinity) ? SPECIAL_NAN : SPECIAL_NONE;

  // select by function, one-hot
  logic [1:0] special;
  logic normal;
  logic [8:0] index;
  logic lane_sign;
  logic [16:0] dx;
  logic [9:0] k;

  assign special = ({2{reciprocal}} & reciprocal_special)
                 | ({2{root}} & root_special)
                 | ({2{logarithm}} & logarithm_special)
                 | ({2{exponential}} & exponential_special)
                 | ({2{sine}} & sine_special)
                 | ({2{reserved}} & SPECIAL_NAN);
  assign normal = special == SPECIAL_NONE;
  assign index = ({9{reciprocal}} & reciprocal_index)
               | ({9{root}} & root_index)
               | ({9{logarithm}} & logarithm_index)
               | ({9{exponential}} & exponential_index)
               | ({9{sine}} & sine_index);
  assign dx = ({17{reciprocal | logarithm}} & wide_dx)
            | ({17{root}} & root_dx)
            | ({17{exponential}} & exponential_dx)
            | ({17{sine}} & sine_dx);
  assign k = ({10{reciprocal}} & reciprocal_k)
           | ({10{root}} & root_k)
           | ({10{logarithm}} & logarithm_k)
           | ({10{exponential}} & exponential_k);
  assign lane_sign = (reciprocal & sign & ~is_nan)
                   | (root & root_sign)
                   | (logarithm & logarithm_sign)
                   | (sine & normal & quadrant[1]);

  // a special lane carries only its class and sign
  assign set_index = {9{normal}} & index;
  assign fields = {logarithm & normal, special, lane_sign, {10{normal}} & k, set_index[0], {17{normal}} & dx};

endmodule
