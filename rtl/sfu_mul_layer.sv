module sfu_mul_layer #(
  parameter int WIDTH = 42,
  parameter int ROWS = 17
) (
  input  logic [ROWS-1:0][WIDTH-1:0]          rows_in,
  output logic [ROWS-ROWS/3-1:0][WIDTH-1:0]   rows_out
);

  localparam int GROUPS = ROWS / 3;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    sfu_mul_compress #(
      .WIDTH(WIDTH)
    ) u_compress (
      .a(rows_in[3*group]),
      .b(rows_in[3*group+1]),
      .c(rows_in[3*group+2]),
      .sum(rows_out[2*group]),
      .carry(rows_out[2*group+1])
    );
  end

  for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
    assign rows_out[row-GROUPS] = rows_in[row];
  end

endmodule
