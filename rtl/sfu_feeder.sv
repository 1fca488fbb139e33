module sfu_feeder
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [3:0] op_code,
  input  logic [127:0] op_data,
  input  logic slot_ready,

  input  logic active,
  input  logic interp,
  input  logic [3:0] lane_select,
  input  logic command,
  input  logic command_write,
  input  logic [7:0] command_address,
  input  logic [127:0] command_data,

  output logic ram_enable,
  output logic ram_write,
  output logic [7:0] ram_address,
  output logic [127:0] ram_write_data,

  output logic tile_valid,
  output logic tile_interp,
  output logic [127:0] tile_data
);

  // IN register, loaded in every cycle in which the issue logic could accept
  // a warp, so that its clock gate waits for no more than the ready copy of
  // this slot. op_valid would reach the gate's enable from the far end of the
  // die. A word loaded without a warp is never read: the lane and
  // interpolation registers take it only in the cycles after an acceptance.
  logic in_clk;
  logic [127:0] in_data_q;
  logic in_reciprocal_q;
  logic in_root_q;
  logic in_logarithm_q;
  logic in_exponential_q;
  logic in_sine_q;
  logic in_cosine_q;
  logic in_reserved_q;

  sfu_clock_gate u_in_gate (
    .clk(clk),
    .enable(slot_ready),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= op_data;
    in_reciprocal_q <= op_code == OP_RCP;
    in_root_q <= op_code == OP_RSQ;
    in_logarithm_q <= op_code == OP_LOG2;
    in_exponential_q <= op_code == OP_EXP2;
    in_sine_q <= (op_code == OP_SIN) | (op_code == OP_COS);
    in_cosine_q <= op_code == OP_COS;
    in_reserved_q <= op_code > OP_COS;
  end

  // quarter select and argument decode
  logic [31:0] lane_operand;
  logic [8:0] set_index;
  logic [31:0] lane_fields;

  always_comb begin
    lane_operand = '0;
    for (int lane = 0; lane < 4; lane++)
      lane_operand = lane_operand | ({32{lane_select[lane]}} & in_data_q[32*lane +: 32]);
  end

  sfu_feeder_decode u_decode (
    .operand(lane_operand),
    .reciprocal(in_reciprocal_q),
    .root(in_root_q),
    .logarithm(in_logarithm_q),
    .exponential(in_exponential_q),
    .sine(in_sine_q),
    .cosine(in_cosine_q),
    .reserved(in_reserved_q),
    .set_index(set_index),
    .fields(lane_fields)
  );

  // table SRAM port, shared with table commands
  assign ram_enable = command | (active & ~interp);
  assign ram_write = command & command_write;
  assign ram_address = command ? command_address : set_index[8:1];
  assign ram_write_data = command_data;

  // lane register
  logic lane_clk;
  logic [31:0] lane_q;

  sfu_clock_gate u_lane_gate (
    .clk(clk),
    .enable(active & ~interp),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk)
    lane_q <= lane_fields;

  // interpolation register
  logic interp_clk;
  logic [127:0] interp_q;

  sfu_clock_gate u_interp_gate (
    .clk(clk),
    .enable(active & interp),
    .test_enable(scan_en),
    .gated_clk(interp_clk)
  );

  always_ff @(posedge interp_clk)
    interp_q <= in_data_q;

  // tile controls, one class copy for each 32-bit word of the tile input
  logic tile_valid_q;
  logic [3:0] tile_interp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid_q <= 1'b0;
      tile_interp_q <= 4'd0;
    end else begin
      tile_valid_q <= active;
      tile_interp_q <= {4{interp}};
    end
  end

  assign tile_valid = tile_valid_q;
  assign tile_interp = tile_interp_q[0];
  assign tile_data[31:0] = tile_interp_q[0] ? interp_q[31:0] : lane_q;
  assign tile_data[63:32] = {32{tile_interp_q[1]}} & interp_q[63:32];
  assign tile_data[95:64] = {32{tile_interp_q[2]}} & interp_q[95:64];
  assign tile_data[127:96] = {32{tile_interp_q[3]}} & interp_q[127:96];

endmodule
