module sfu_mul_array #(
  parameter int MULTIPLICAND_WIDTH = 25,
  parameter int WIDTH = 42
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [16:0]                   multiplier,
  output logic [7:0][WIDTH-1:0]         rows
);

  localparam int M = MULTIPLICAND_WIDTH;
  localparam int EXTEND = WIDTH - M - 16;

  logic [16:0][M-2:0]     low;
  logic [16:0]            sign;
  logic [16:0][WIDTH-1:0] partial;
  logic [11:0][WIDTH-1:0] level1;

  // partial products
  for (genvar row = 0; row < 17; row++) begin : g_product
    assign low[row] = multiplicand[M-2:0] & {(M-1){multiplier[row]}};
    assign sign[row] = multiplicand[M-1] & multiplier[row];
  end

  // Each row's sign bit enters inverted and the constant 2^(M-1) - 2^(M+16)
  // restores the signed sum. Row 0 absorbs 2^(M-1) and row 16 carries the
  // upper ones, so no separate constant row is needed.
  assign partial[0] = WIDTH'({~sign[0], sign[0], low[0]});
  for (genvar row = 1; row < 16; row++) begin : g_row
    assign partial[row] = WIDTH'({~sign[row], low[row]}) << row;
  end
  assign partial[16] = {{EXTEND{1'b1}}, ~sign[16], low[16], 16'b0};

  // first two levels of the carry-save tree
  sfu_mul_layer #(.WIDTH(WIDTH), .ROWS(17)) u_level1 (.rows_in(partial), .rows_out(level1));
  sfu_mul_layer #(.WIDTH(WIDTH), .ROWS(12)) u_level2 (.rows_in(level1), .rows_out(rows));

endmodule
