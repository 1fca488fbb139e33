module scan_bench_tile;

  import scan_chains::*;

  logic             clk;
  logic [COUNT-1:0] scan_in;
  logic [COUNT-1:0] scan_out;

  // functional inputs stay unknown, since shifting must not depend on them
  sfu_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'bx),
    .in_interp(1'bx),
    .in_data('x),
    .coef_data('x),
    .out_data()
  );

  scan_shifter shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
