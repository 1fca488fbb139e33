module sfu_tile #(
  parameter int INTERP_LANES = sfu_pkg::INTERP_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,
  input  logic                        in_valid,
  input  logic                        in_interp,
  input  logic [127:0]                in_data,
  input  logic [127:0]                coef_data,
  output logic [32*INTERP_LANES-1:0]  out_data
);

  localparam int LANES = INTERP_LANES;
  localparam int B_ROWS = INTERP_LANES / 2;

  // control registers
  logic                 t1_valid;
  logic [9:0]           t1_interp;
  logic                 t1_second;
  logic                 trans_start;
  logic                 lane_start;
  logic                 t2_trans;
  logic                 t3_trans;
  logic                 t4_trans;
  logic [2:0]           t5_trans;
  logic [LANES-1:0]     t2_lane;
  logic [LANES-1:0]     t3_lane;
  logic [LANES-1:0]     t4_lane;
  logic [LANES-1:0]     t5_lane;
  logic [LANES-1:0]     format_load;
  logic [LANES-1:0]     t6_format;
  logic [LANES-1:0]     t7_format;

  // input registers
  logic                 t1_quad_clk;
  logic                 t1_lane_clk;
  logic [127:0]         t1_quad;
  logic [31:0]          t1_lane;
  logic [27:0]          t1_c0;
  logic [20:0]          t1_c1;
  logic [14:0]          t1_c2;

  // lane and quad fields
  logic [27:0]          c0;
  logic [20:0]          c1;
  logic [14:0]          c2;
  logic [16:0]          dx;
  logic [31:0]          a_word;
  logic [31:0]          b_word;
  logic [31:0]          c_word;
  logic [15:0]          x;
  logic [15:0]          y;
  logic [7:0]           a_exponent;
  logic [7:0]           b_exponent;
  logic [7:0]           c_exponent;
  logic                 a_zero;
  logic                 b_zero;
  logic                 c_zero;
  logic                 a_infinite;
  logic                 b_infinite;
  logic                 c_infinite;
  logic                 any_nan;
  logic                 x_nonzero;
  logic                 y_nonzero;

  // shared arrays
  logic [24:0]          a_multiplicand;
  logic [16:0]          a_multiplier;
  logic [24:0]          b_multiplicand;
  logic [16:0]          b_multiplier;
  logic [7:0][41:0]     a_rows;
  logic [7:0][41:0]     b_rows;
  logic [41:0]          a_step;
  logic [41:0]          b_step;
  logic [1:0][41:0]     a_sum;
  logic [1:0][41:0]     a_carry;
  logic [B_ROWS-1:0][41:0] b_sum;
  logic [B_ROWS-1:0][41:0] b_carry;

  logic                 t2_poly_clk;
  logic                 t2_lane_clk;
  logic [33:0]          t2_square_sum;
  logic [33:0]          t2_square_carry;
  logic [41:0]          t2_linear_sum;
  logic [41:0]          t2_linear_carry;
  logic [33:0]          square_product;
  logic [41:0]          linear_product;
  logic [1:0][41:0]     t2_a_sum;
  logic [1:0][41:0]     t2_a_carry;
  logic [B_ROWS-1:0][41:0] t2_b_sum;
  logic [B_ROWS-1:0][41:0] t2_b_carry;
  logic [22:0]          t2_c_fraction;
  logic [1:0][41:0]     a_products;
  logic [B_ROWS-1:0][41:0] b_products;

  // results toward the formatters
  logic [52:0]              poly_magnitude;
  logic [10:0]              poly_base;
  logic                     poly_sign;
  logic [1:0]               poly_special;
  logic [LANES-1:0][52:0]   lane_magnitude;
  logic [LANES-1:0][8:0]    lane_base;
  logic [LANES-1:0]         lane_sign;
  logic [LANES-1:0][1:0]    lane_special;
  logic [52:0]              shared_magnitude;
  logic [10:0]              shared_base;
  logic                     shared_sign;
  logic [1:0]               shared_special;
  logic [LANES-1:0][31:0]   format_result;

  // Scan chains are stitched in the layout, which reconnects these pins.
  assign scan_out = 2'b00;

  // valid and class pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_interp <= '0;
      t2_trans <= 1'b0;
      t3_trans <= 1'b0;
      t4_trans <= 1'b0;
      t5_trans <= '0;
      t2_lane <= '0;
      t3_lane <= '0;
      t4_lane <= '0;
      t5_lane <= '0;
      t6_format <= '0;
      t7_format <= '0;
    end else begin
      t1_valid <= in_valid;
      if (in_valid) begin
        t1_interp <= {10{in_interp}};
      end
      t2_trans <= trans_start;
      t3_trans <= t2_trans;
      t4_trans <= t3_trans;
      t5_trans <= {3{t4_trans}};
      t2_lane <= {LANES{lane_start}};
      t3_lane <= t2_lane;
      t4_lane <= t3_lane;
      t5_lane <= t4_lane;
      t6_format <= format_load;
      t7_format <= t6_format;
    end
  end

  // With two lanes the quad stays in T1 for a second edge, which evaluates
  // pixels 2 and 3.
  if (INTERP_LANES == 2) begin : g_pairs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        t1_second <= 1'b0;
      end else begin
        t1_second <= t1_valid && t1_interp[9];
      end
    end
  end else begin : g_quads
    assign t1_second = 1'b0;
  end

  assign trans_start = t1_valid && !t1_interp[9];
  assign lane_start = (t1_valid && t1_interp[9]) || t1_second;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_format_load
    if (lane == 0) begin : g_shared
      assign format_load[lane] = t5_trans[2] || t5_lane[lane];
    end else begin : g_own
      assign format_load[lane] = t5_lane[lane];
    end
  end

  // t1: input registers
  // Each class loads its own register, so that the other class's logic holds
  // still. The quad register keeps the last quad through transcendental
  // items, which only the lanes read, and those load after a quad alone.
  sfu_clock_gate u_gate_t1_quad (.clk(clk), .enable(in_valid && in_interp), .test_enable(scan_en), .gated_clk(t1_quad_clk));
  sfu_clock_gate u_gate_t1_lane (.clk(clk), .enable(in_valid && !in_interp), .test_enable(scan_en), .gated_clk(t1_lane_clk));

  always_ff @(posedge t1_quad_clk) begin
    t1_quad <= in_data;
  end

  // half of the table word
  always_ff @(posedge t1_lane_clk) begin
    t1_lane <= in_data[31:0];
    t1_c0 <= in_data[17] ? coef_data[127:100] : coef_data[63:36];
    t1_c1 <= in_data[17] ? coef_data[99:79] : coef_data[35:15];
    t1_c2 <= in_data[17] ? coef_data[78:64] : coef_data[14:0];
  end

  assign c0 = t1_c0;
  assign c1 = t1_c1;
  assign c2 = t1_c2;
  assign dx = t1_lane[16:0];

  // quad operands
  assign a_word = t1_quad[31:0];
  assign b_word = t1_quad[63:32];
  assign c_word = t1_quad[95:64];
  assign x = t1_quad[111:96];
  assign y = t1_quad[127:112];

  assign a_exponent = a_word[30:23];
  assign b_exponent = b_word[30:23];
  assign c_exponent = c_word[30:23];
  assign a_zero = a_exponent == 8'h00;
  assign b_zero = b_exponent == 8'h00;
  assign c_zero = c_exponent == 8'h00;
  assign a_infinite = a_exponent == 8'hff && a_word[22:0] == 23'd0;
  assign b_infinite = b_exponent == 8'hff && b_word[22:0] == 23'd0;
  assign c_infinite = c_exponent == 8'hff && c_word[22:0] == 23'd0;
  assign any_nan = (a_exponent == 8'hff && a_word[22:0] != 23'd0)
                || (b_exponent == 8'hff && b_word[22:0] != 23'd0)
                || (c_exponent == 8'hff && c_word[22:0] != 23'd0);
  assign x_nonzero = x != 16'd0;
  assign y_nonzero = y != 16'd0;

  // operand select of the squarer and the c1 array, each copy of the class
  // bit steering a dozen bits or fewer
  assign a_multiplicand[24] = 1'b0;
  assign a_multiplicand[23] = t1_interp[0];
  assign a_multiplicand[22:12] = t1_interp[1] ? a_word[22:12] : {6'd0, dx[16:12]};
  assign a_multiplicand[11:0] = t1_interp[2] ? a_word[11:0] : dx[11:0];
  assign a_multiplier[16:8] = t1_interp[3] ? {1'b0, x[15:8]} : dx[16:8];
  assign a_multiplier[7:0] = t1_interp[4] ? x[7:0] : dx[7:0];
  assign b_multiplicand[24:13] = t1_interp[5] ? {2'b01, b_word[22:13]} : {{4{c1[20]}}, c1[20:13]};
  assign b_multiplicand[12:0] = t1_interp[6] ? b_word[12:0] : c1[12:0];
  assign b_multiplier[16:8] = t1_interp[7] ? {1'b0, y[15:8]} : dx[16:8];
  assign b_multiplier[7:0] = t1_interp[8] ? y[7:0] : dx[7:0];

  sfu_mul_array u_array_a (
    .multiplicand(a_multiplicand),
    .multiplier(a_multiplier),
    .rows(a_rows)
  );

  sfu_mul_array u_array_b (
    .multiplicand(b_multiplicand),
    .multiplier(b_multiplier),
    .rows(b_rows)
  );

  // The products at x + 16 and y + 16 add 16 times the significand in the
  // tree's free slot, so they share the array and take no extra level.
  assign a_step = {14'd0, 1'b1, a_word[22:0], 4'd0};

  sfu_mul_reduce u_reduce_a0 (
    .rows(a_rows),
    .addend(42'd0),
    .sum(a_sum[0]),
    .carry(a_carry[0])
  );

  sfu_mul_reduce u_reduce_a1 (
    .rows(a_rows),
    .addend(a_step),
    .sum(a_sum[1]),
    .carry(a_carry[1])
  );

  if (INTERP_LANES == 4) begin : g_rows
    assign b_step = {14'd0, 1'b1, b_word[22:0], 4'd0};

    sfu_mul_reduce u_reduce_b0 (
      .rows(b_rows),
      .addend(42'd0),
      .sum(b_sum[0]),
      .carry(b_carry[0])
    );

    sfu_mul_reduce u_reduce_b1 (
      .rows(b_rows),
      .addend(b_step),
      .sum(b_sum[1]),
      .carry(b_carry[1])
    );
  end else begin : g_row
    assign b_step = t1_second ? {14'd0, 1'b1, b_word[22:0], 4'd0} : 42'd0;

    sfu_mul_reduce u_reduce_b0 (
      .rows(b_rows),
      .addend(b_step),
      .sum(b_sum[0]),
      .carry(b_carry[0])
    );
  end

  // t2: carry-save products
  // The evaluator takes its own copy of the first rows, so that the lanes'
  // registers and the logic behind them hold still in transcendental items.
  sfu_clock_gate u_gate_t2_poly (.clk(clk), .enable(trans_start), .test_enable(scan_en), .gated_clk(t2_poly_clk));
  sfu_clock_gate u_gate_t2_lane (.clk(clk), .enable(lane_start), .test_enable(scan_en), .gated_clk(t2_lane_clk));

  always_ff @(posedge t2_poly_clk) begin
    t2_square_sum <= a_sum[0][33:0];
    t2_square_carry <= a_carry[0][33:0];
    t2_linear_sum <= b_sum[0];
    t2_linear_carry <= b_carry[0];
  end

  always_ff @(posedge t2_lane_clk) begin
    t2_a_sum <= a_sum;
    t2_a_carry <= a_carry;
    t2_b_sum <= b_sum;
    t2_b_carry <= b_carry;
    t2_c_fraction <= c_word[22:0];
  end

  // t3: carry-propagate adds
  assign square_product = t2_square_sum + t2_square_carry;
  assign linear_product = t2_linear_sum + t2_linear_carry;

  for (genvar row = 0; row < 2; row++) begin : g_a_product
    assign a_products[row] = t2_a_sum[row] + t2_a_carry[row];
  end

  for (genvar row = 0; row < B_ROWS; row++) begin : g_b_product
    assign b_products[row] = t2_b_sum[row] + t2_b_carry[row];
  end

  // quadratic evaluator
  sfu_poly u_poly (
    .clk(clk),
    .scan_en(scan_en),
    .load_t2(trans_start),
    .load_t3(t2_trans),
    .load_t4(t3_trans),
    .load_t5(t4_trans),
    .c0(c0),
    .c2(c2),
    .exponent_offset(t1_lane[27:18]),
    .sign(t1_lane[28]),
    .special(t1_lane[30:29]),
    .log_flag(t1_lane[31]),
    .square(square_product[33:17]),
    .linear(linear_product),
    .magnitude(poly_magnitude),
    .exponent_base(poly_base),
    .result_sign(poly_sign),
    .result_special(poly_special)
  );

  // interpolation lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic pixel_x_nonzero;
    logic pixel_y_nonzero;

    assign pixel_x_nonzero = (lane % 2 == 1) || x_nonzero;
    assign pixel_y_nonzero = (lane / 2 == 1) || t1_second || y_nonzero;

    sfu_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .load_t2(lane_start),
      .load_t3(t2_lane[lane]),
      .load_t4(t3_lane[lane]),
      .load_t5(t4_lane[lane]),
      .a_exponent(a_exponent),
      .b_exponent(b_exponent),
      .c_exponent(c_exponent),
      .a_zero(a_zero),
      .b_zero(b_zero),
      .c_zero(c_zero),
      .a_infinite(a_infinite),
      .b_infinite(b_infinite),
      .c_infinite(c_infinite),
      .any_nan(any_nan),
      .a_sign(a_word[31]),
      .b_sign(b_word[31]),
      .c_sign(c_word[31]),
      .x_nonzero(pixel_x_nonzero),
      .y_nonzero(pixel_y_nonzero),
      .a_product(a_products[lane%2][40:0]),
      .b_product(b_products[lane/2][40:0]),
      .c_fraction(t2_c_fraction),
      .magnitude(lane_magnitude[lane]),
      .exponent_base(lane_base[lane]),
      .result_sign(lane_sign[lane]),
      .result_special(lane_special[lane])
    );
  end

  // Lane 0's formatter also takes the evaluator's results.
  assign shared_magnitude[26:0] = t5_trans[0] ? poly_magnitude[26:0] : lane_magnitude[0][26:0];
  assign shared_magnitude[52:27] = t5_trans[1] ? poly_magnitude[52:27] : lane_magnitude[0][52:27];
  assign shared_base = t5_trans[2] ? poly_base : 11'(lane_base[0]);
  assign shared_sign = t5_trans[2] ? poly_sign : lane_sign[0];
  assign shared_special = t5_trans[2] ? poly_special : lane_special[0];

  // normalise and round
  sfu_format u_format_shared (
    .clk(clk),
    .scan_en(scan_en),
    .load_t6(format_load[0]),
    .load_t7(t6_format[0]),
    .load_t8(t7_format[0]),
    .magnitude(shared_magnitude),
    .exponent_base(shared_base),
    .sign(shared_sign),
    .special(shared_special),
    .result(format_result[0])
  );

  for (genvar lane = 1; lane < LANES; lane++) begin : g_format
    sfu_format #(
      .BASE_WIDTH(9)
    ) u_format (
      .clk(clk),
      .scan_en(scan_en),
      .load_t6(format_load[lane]),
      .load_t7(t6_format[lane]),
      .load_t8(t7_format[lane]),
      .magnitude(lane_magnitude[lane]),
      .exponent_base(lane_base[lane]),
      .sign(lane_sign[lane]),
      .special(lane_special[lane]),
      .result(format_result[lane])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_out
    assign out_data[32*lane+31:32*lane] = format_result[lane];
  end

endmodule
