module sfu_mul_reduce #(
  parameter int WIDTH = 42
) (
  input  logic [7:0][WIDTH-1:0] rows,
  input  logic [WIDTH-1:0]      addend,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  logic [8:0][WIDTH-1:0] level2;
  logic [5:0][WIDTH-1:0] level3;
  logic [3:0][WIDTH-1:0] level4;
  logic [2:0][WIDTH-1:0] level5;
  logic [1:0][WIDTH-1:0] level6;

  // The addend fills the slot that the third level leaves open, so it costs
  // no extra level.
  assign level2 = {addend, rows};

  sfu_mul_layer #(.WIDTH(WIDTH), .ROWS(9)) u_level3 (.rows_in(level2), .rows_out(level3));
  sfu_mul_layer #(.WIDTH(WIDTH), .ROWS(6)) u_level4 (.rows_in(level3), .rows_out(level4));
  sfu_mul_layer #(.WIDTH(WIDTH), .ROWS(4)) u_level5 (.rows_in(level4), .rows_out(level5));
  sfu_mul_layer #(.WIDTH(WIDTH), .ROWS(3)) u_level6 (.rows_in(level5), .rows_out(level6));

  assign sum = level6[0];
  assign carry = level6[1];

endmodule
