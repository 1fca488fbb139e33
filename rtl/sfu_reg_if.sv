module sfu_reg_if (
  input  logic clk,
  input  logic reset_n,
  input  logic reg_clk,
  input  logic reg_reset_n,
  input  logic reg_hold_n,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic enable,
  output logic command_pending,
  input  logic command_slot,
  output logic command_write,
  output logic [7:0] command_address,
  output logic [127:0] command_data,
  input  logic [7:0][127:0] ram_read_data
);

  logic command_request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic enable_sync;
  logic [1:0] command_op;
  logic [7:0] table_address;
  logic [4:0] read_select;
  logic control_value;
  logic [31:0] read_word;

  sfu_reg_if_register u_register_side (
    .reg_clk(reg_clk),
    .reset_n(reg_reset_n),
    .hold_n(reg_hold_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .command_request(command_request),
    .command_op(command_op),
    .table_address(table_address),
    .table_data(command_data),
    .read_select(read_select),
    .control_value(control_value),
    .acknowledge(acknowledge_sync),
    .enable(enable_sync),
    .read_word(read_word)
  );

  // crossings
  sfu_sync u_request_sync (
    .clk(clk),
    .data_in(command_request),
    .data_out(request_sync)
  );

  sfu_sync u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  sfu_sync u_enable_sync (
    .clk(reg_clk),
    .data_in(enable),
    .data_out(enable_sync)
  );

  sfu_reg_if_core u_core_side (
    .clk(clk),
    .reset_n(reset_n),
    .request(request_sync),
    .command_op(command_op),
    .table_address(table_address),
    .read_select(read_select),
    .control_value(control_value),
    .acknowledge(acknowledge),
    .enable(enable),
    .command_pending(command_pending),
    .command_slot(command_slot),
    .command_write(command_write),
    .command_address(command_address),
    .ram_read_data(ram_read_data),
    .read_word(read_word)
  );

endmodule
