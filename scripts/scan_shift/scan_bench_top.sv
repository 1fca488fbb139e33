module scan_bench_top;

  import scan_chains::*;

  logic             clk;
  logic [COUNT-1:0] scan_in;
  logic [COUNT-1:0] scan_out;

  // Both clocks come from the tester's one shift clock. Functional inputs
  // stay unknown, since shifting must not depend on them.
  sfu_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .op_valid(1'bx),
    .op_ready(),
    .op_code('x),
    .op_tag('x),
    .op_mask('x),
    .op_data('x),
    .res_valid(),
    .res_tag(),
    .res_mask(),
    .res_data(),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .reg_req(1'bx),
    .reg_we(1'bx),
    .reg_addr('x),
    .reg_wdata('x),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
