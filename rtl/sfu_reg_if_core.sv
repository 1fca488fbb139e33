module sfu_reg_if_core
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic request,
  input  logic [1:0] command_op,
  input  logic [7:0] table_address,
  input  logic [4:0] read_select,
  input  logic control_value,
  output logic acknowledge,

  output logic enable,
  output logic command_pending,
  input  logic command_slot,
  output logic command_write,
  output logic [7:0] command_address,
  input  logic [7:0][127:0] ram_read_data,
  output logic [31:0] read_word
);

  // one command for each rise of the synchronized request
  logic pending_q;
  logic reading_q;
  logic acknowledge_q;
  logic enable_q;
  logic command_write_q;
  logic start;
  logic control;

  assign start = request & ~pending_q & ~reading_q & ~acknowledge_q;
  assign control = command_op == CMD_CONTROL;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
      reading_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      if (start & control)
        enable_q <= control_value;

      if (start & ~control)
        pending_q <= 1'b1;
      else if (command_slot)
        pending_q <= 1'b0;

      reading_q <= pending_q & command_slot & ~command_write_q;
    end
  end

  // The acknowledge keeps its value through a core reset. A command that
  // completed just before the reset then stays done, and the request still
  // in the synchronizer cannot start it again after the register side has
  // moved its address on.
  always_ff @(posedge clk) begin
    if (reset_n & ((start & control) | (pending_q & command_slot & command_write_q) | reading_q))
      acknowledge_q <= 1'b1;
    else if (~request)
      acknowledge_q <= 1'b0;
  end

  // The command's address and select are taken when it starts. A command
  // repeated after a core reset may start while the register side already
  // counts it done, and they must not have advanced by then.
  logic [7:0] command_address_q;
  logic [4:0] command_select_q;

  always_ff @(posedge clk) begin
    if (start) begin
      command_write_q <= command_op == CMD_TABLE_WRITE;
      command_address_q <= table_address;
      command_select_q <= read_select;
    end
  end

  // read-back word, stable while the acknowledge is high
  // The SRAMs stand across the whole die. The select is decoded into one
  // register for each slot and quarter, so that the read takes only the
  // SRAMs' data across the die, and not the select as well. The decoded
  // copies are loaded in every cycle: the select is taken at the start of the
  // command, and the read follows at least three edges later.
  logic [7:0][3:0] slot_select_q;
  logic [31:0] selected_word;
  logic [31:0] read_word_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        slot_select_q[slot][quarter] <= command_select_q == {2'(quarter), 3'(slot)};
    end
  end

  always_comb begin
    selected_word = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int quarter = 0; quarter < 4; quarter++)
        selected_word = selected_word | ({32{slot_select_q[slot][quarter]}} & ram_read_data[slot][32*quarter +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (reading_q)
      read_word_q <= selected_word;
  end

  assign acknowledge = acknowledge_q;
  assign enable = enable_q;
  assign command_pending = pending_q;
  assign command_write = command_write_q;
  assign command_address = command_address_q;
  assign read_word = read_word_q;

endmodule
