module sfu_table_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  // The SRAM holds its read word while it is not enabled, so its clock
  // stops in those cycles.
  sfu_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_sram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(ram_clk),
    .ce_in(enable)
  );

endmodule
