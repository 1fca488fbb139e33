module sfu_reg_if_register
  import sfu_pkg::*;
(
  input  logic reg_clk,
  input  logic reset_n,
  input  logic hold_n,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic command_request,
  output logic [1:0] command_op,
  output logic [7:0] table_address,
  output logic [127:0] table_data,
  output logic [4:0] read_select,
  output logic control_value,
  input  logic acknowledge,
  input  logic enable,
  input  logic [31:0] read_word
);

  // pin registers
  logic request_q;
  logic write_q;
  logic [7:0] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      request_q <= 1'b0;
    else
      request_q <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_we;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // handshake with the core
  // Command words change only while the handshake is idle, so they are
  // stable whenever the core may read them. The address and word select
  // therefore advance after the acknowledge has fallen, not when it rises.
  logic command_request_q;
  logic [1:0] command_op_q;
  logic advance_q;
  logic handshake_idle;
  logic serve;
  logic complete;

  assign handshake_idle = ~command_request_q & ~acknowledge;
  assign complete = command_request_q & acknowledge;

  // transfer decode
  logic ack_q;
  logic write_access;
  logic read_access;
  logic all_written;
  logic launch_write;
  logic launch_read;
  logic launch_control;
  logic launch;
  logic drop_write;

  assign serve = request_q & ~ack_q & handshake_idle & ~advance_q;
  assign write_access = serve & write_q;
  assign read_access = serve & ~write_q;
  assign launch_write = write_access & (address_q == REG_TABLE_DATA3) & all_written;
  assign drop_write = write_access & (address_q == REG_TABLE_DATA3) & ~all_written;
  assign launch_control = write_access & (address_q == REG_CONTROL);
  assign launch_read = read_access & (address_q == REG_READ_DATA);
  assign launch = launch_write | launch_control | launch_read;

  // written flags, request, acknowledge and status
  logic address_written_q;
  logic [2:0] data_written_q;
  logic dropped_q;

  assign all_written = address_written_q & (&data_written_q);

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      address_written_q <= 1'b0;
      data_written_q <= 3'd0;
      dropped_q <= 1'b0;
      command_request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (write_access & (address_q == REG_TABLE_ADDR))
        address_written_q <= 1'b1;
      for (int word = 0; word < 3; word++) begin
        if (write_access & (address_q == REG_TABLE_DATA0 + 8'(word)))
          data_written_q[word] <= 1'b1;
      end
      if (launch_write) begin
        data_written_q <= 3'd0;
        dropped_q <= 1'b0;
      end
      if (drop_write)
        dropped_q <= 1'b1;

      if (launch)
        command_request_q <= 1'b1;
      else if (complete)
        command_request_q <= 1'b0;

      if ((serve & ~launch) | complete)
        ack_q <= 1'b1;
      else if (~request_q)
        ack_q <= 1'b0;
    end
  end

  // advance after a table command, carried across a reset of this domain
  // because the master may already have seen its acknowledge
  always_ff @(posedge reg_clk) begin
    if (complete & (command_op_q != CMD_CONTROL))
      advance_q <= 1'b1;
    else if (handshake_idle)
      advance_q <= 1'b0;
  end

  // register file, kept through reset
  logic control_value_q;
  logic [7:0] table_address_q;
  logic [3:0][31:0] table_data_q;
  logic [4:0] read_select_q;
  logic advance_now;
  logic address_step;

  assign advance_now = advance_q & handshake_idle;
  assign address_step = (command_op_q == CMD_TABLE_WRITE) | (read_select_q[4:3] == 2'd3);

  always_ff @(posedge reg_clk) begin
    if (launch_write)
      command_op_q <= CMD_TABLE_WRITE;
    if (launch_read)
      command_op_q <= CMD_TABLE_READ;
    if (launch_control) begin
      command_op_q <= CMD_CONTROL;
      control_value_q <= wdata_q[0];
    end

    if (write_access & (address_q == REG_TABLE_ADDR))
      table_address_q <= wdata_q[7:0];
    else if (advance_now & address_step)
      table_address_q <= table_address_q + 8'd1;

    for (int word = 0; word < 4; word++) begin
      if (write_access & (address_q == REG_TABLE_DATA0 + 8'(word)))
        table_data_q[word] <= wdata_q;
    end

    if (write_access & (address_q == REG_READ_SELECT))
      read_select_q <= wdata_q[4:0];
    else if (advance_now & (command_op_q == CMD_TABLE_READ))
      read_select_q[4:3] <= read_select_q[4:3] + 2'd1;
  end

  // The request drops as soon as the register reset is asserted. The
  // synchronous clear comes three reg_clk edges later, by which time a core
  // that leaves reset together with this domain would take a request left
  // over from power-up.
  assign command_request = command_request_q & hold_n;
  assign command_op = command_op_q;
  assign control_value = control_value_q;
  assign table_address = table_address_q;
  assign table_data = table_data_q;
  assign read_select = read_select_q;

  // read data
  logic [31:0] local_word;
  logic [31:0] rdata_q;

  always_comb begin
    case (address_q)
      REG_ID: local_word = ID_WORD;
      REG_CONTROL: local_word = {31'd0, enable};
      REG_STATUS: local_word = {30'd0, dropped_q, enable};
      REG_TABLE_ADDR: local_word = {24'd0, table_address_q};
      REG_TABLE_DATA0: local_word = table_data_q[0];
      REG_TABLE_DATA1: local_word = table_data_q[1];
      REG_TABLE_DATA2: local_word = table_data_q[2];
      REG_TABLE_DATA3: local_word = table_data_q[3];
      REG_READ_SELECT: local_word = {27'd0, read_select_q};
      default: local_word = 32'd0;
    endcase
  end

  // loaded once, when the synchronized acknowledge rises
  always_ff @(posedge reg_clk) begin
    if (read_access & ~launch_read)
      rdata_q <= local_word;
    else if (complete & (command_op_q == CMD_TABLE_READ))
      rdata_q <= read_word;
  end

  assign reg_ack = ack_q & hold_n;
  assign reg_rdata = rdata_q;

endmodule
