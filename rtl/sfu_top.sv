module sfu_top
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic op_valid,
  output logic op_ready,
  input  logic [3:0] op_code,
  input  logic [7:0] op_tag,
  input  logic [31:0] op_mask,
  input  logic [1023:0] op_data,

  output logic res_valid,
  output logic [7:0] res_tag,
  output logic [31:0] res_mask,
  output logic [1023:0] res_data,

  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // resets
  logic core_hold_n;
  logic core_reset_n;
  logic reg_hold_n;
  logic reg_reset_n;

  sfu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .hold_n(core_hold_n),
    .reset_n(core_reset_n)
  );

  sfu_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .hold_n(reg_hold_n),
    .reset_n(reg_reset_n)
  );

  // the chains are stitched in the layout
  assign scan_out = '0;

  // issue
  logic enable;
  logic command_pending;
  logic command_slot;
  logic [7:0] slot_ready;
  logic [7:0] slot_active;
  logic [7:0] slot_interp;
  logic [7:0][3:0] slot_lane_select;
  logic [7:0] slot_command;
  logic [2:0] gather_load;
  logic [2:0] delay_load;
  logic out_load;
  logic [31:0] lane_interp;
  logic [31:0] lane_transcendental;
  logic [7:0] warp_tag;
  logic [31:0] warp_mask;

  sfu_issue u_issue (
    .clk(clk),
    .reset_n(core_reset_n),
    .hold_n(core_hold_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_tag(op_tag),
    .op_mask(op_mask),
    .op_ready(op_ready),
    .enable(enable),
    .command_pending(command_pending),
    .command_slot(command_slot),
    .slot_ready(slot_ready),
    .slot_active(slot_active),
    .slot_interp(slot_interp),
    .slot_lane_select(slot_lane_select),
    .slot_command(slot_command),
    .gather_load(gather_load),
    .delay_load(delay_load),
    .out_load(out_load),
    .lane_interp(lane_interp),
    .lane_transcendental(lane_transcendental),
    .warp_tag(warp_tag),
    .warp_mask(warp_mask)
  );

  // register port and table commands
  logic command_write;
  logic [7:0] command_address;
  logic [127:0] command_data;
  logic [7:0][127:0] ram_read_data;

  sfu_reg_if u_reg_if (
    .clk(clk),
    .reset_n(core_reset_n),
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_hold_n(reg_hold_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .enable(enable),
    .command_pending(command_pending),
    .command_slot(command_slot),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_read_data(ram_read_data)
  );

  // slots
  logic [7:0] ram_enable;
  logic [7:0] ram_write;
  logic [7:0][7:0] ram_address;
  logic [7:0][127:0] ram_write_data;
  logic [7:0] tile_valid;
  logic [7:0] tile_interp;
  logic [7:0][127:0] tile_data;
  logic [7:0][32*INTERP_LANES-1:0] tile_result;

  sfu_feeder u_feeder_0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[127:0]),
    .slot_ready(slot_ready[0]),
    .active(slot_active[0]),
    .interp(slot_interp[0]),
    .lane_select(slot_lane_select[0]),
    .command(slot_command[0]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[0]),
    .ram_write(ram_write[0]),
    .ram_address(ram_address[0]),
    .ram_write_data(ram_write_data[0]),
    .tile_valid(tile_valid[0]),
    .tile_interp(tile_interp[0]),
    .tile_data(tile_data[0])
  );

  sfu_table_ram u_ram_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data(ram_read_data[0])
  );

  sfu_tile u_tile_0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(),
    .in_valid(tile_valid[0]),
    .in_interp(tile_interp[0]),
    .in_data(tile_data[0]),
    .coef_data(ram_read_data[0]),
    .out_data(tile_result[0])
  );

  sfu_feeder u_feeder_1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[255:128]),
    .slot_ready(slot_ready[1]),
    .active(slot_active[1]),
    .interp(slot_interp[1]),
    .lane_select(slot_lane_select[1]),
    .command(slot_command[1]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[1]),
    .ram_write(ram_write[1]),
    .ram_address(ram_address[1]),
    .ram_write_data(ram_write_data[1]),
    .tile_valid(tile_valid[1]),
    .tile_interp(tile_interp[1]),
    .tile_data(tile_data[1])
  );

  sfu_table_ram u_ram_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data(ram_read_data[1])
  );

  sfu_tile u_tile_1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(),
    .in_valid(tile_valid[1]),
    .in_interp(tile_interp[1]),
    .in_data(tile_data[1]),
    .coef_data(ram_read_data[1]),
    .out_data(tile_result[1])
  );

  sfu_feeder u_feeder_2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[383:256]),
    .slot_ready(slot_ready[2]),
    .active(slot_active[2]),
    .interp(slot_interp[2]),
    .lane_select(slot_lane_select[2]),
    .command(slot_command[2]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[2]),
    .ram_write(ram_write[2]),
    .ram_address(ram_address[2]),
    .ram_write_data(ram_write_data[2]),
    .tile_valid(tile_valid[2]),
    .tile_interp(tile_interp[2]),
    .tile_data(tile_data[2])
  );

  sfu_table_ram u_ram_2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .address(ram_address[2]),
    .write_data(ram_write_data[2]),
    .read_data(ram_read_data[2])
  );

  sfu_tile u_tile_2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(),
    .in_valid(tile_valid[2]),
    .in_interp(tile_interp[2]),
    .in_data(tile_data[2]),
    .coef_data(ram_read_data[2]),
    .out_data(tile_result[2])
  );

  sfu_feeder u_feeder_3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[511:384]),
    .slot_ready(slot_ready[3]),
    .active(slot_active[3]),
    .interp(slot_interp[3]),
    .lane_select(slot_lane_select[3]),
    .command(slot_command[3]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[3]),
    .ram_write(ram_write[3]),
    .ram_address(ram_address[3]),
    .ram_write_data(ram_write_data[3]),
    .tile_valid(tile_valid[3]),
    .tile_interp(tile_interp[3]),
    .tile_data(tile_data[3])
  );

  sfu_table_ram u_ram_3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .address(ram_address[3]),
    .write_data(ram_write_data[3]),
    .read_data(ram_read_data[3])
  );

  sfu_tile u_tile_3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(),
    .in_valid(tile_valid[3]),
    .in_interp(tile_interp[3]),
    .in_data(tile_data[3]),
    .coef_data(ram_read_data[3]),
    .out_data(tile_result[3])
  );

  sfu_feeder u_feeder_4 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[639:512]),
    .slot_ready(slot_ready[4]),
    .active(slot_active[4]),
    .interp(slot_interp[4]),
    .lane_select(slot_lane_select[4]),
    .command(slot_command[4]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[4]),
    .ram_write(ram_write[4]),
    .ram_address(ram_address[4]),
    .ram_write_data(ram_write_data[4]),
    .tile_valid(tile_valid[4]),
    .tile_interp(tile_interp[4]),
    .tile_data(tile_data[4])
  );

  sfu_table_ram u_ram_4 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[4]),
    .write(ram_write[4]),
    .address(ram_address[4]),
    .write_data(ram_write_data[4]),
    .read_data(ram_read_data[4])
  );

  sfu_tile u_tile_4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(),
    .in_valid(tile_valid[4]),
    .in_interp(tile_interp[4]),
    .in_data(tile_data[4]),
    .coef_data(ram_read_data[4]),
    .out_data(tile_result[4])
  );

  sfu_feeder u_feeder_5 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[767:640]),
    .slot_ready(slot_ready[5]),
    .active(slot_active[5]),
    .interp(slot_interp[5]),
    .lane_select(slot_lane_select[5]),
    .command(slot_command[5]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[5]),
    .ram_write(ram_write[5]),
    .ram_address(ram_address[5]),
    .ram_write_data(ram_write_data[5]),
    .tile_valid(tile_valid[5]),
    .tile_interp(tile_interp[5]),
    .tile_data(tile_data[5])
  );

  sfu_table_ram u_ram_5 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[5]),
    .write(ram_write[5]),
    .address(ram_address[5]),
    .write_data(ram_write_data[5]),
    .read_data(ram_read_data[5])
  );

  sfu_tile u_tile_5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(),
    .in_valid(tile_valid[5]),
    .in_interp(tile_interp[5]),
    .in_data(tile_data[5]),
    .coef_data(ram_read_data[5]),
    .out_data(tile_result[5])
  );

  sfu_feeder u_feeder_6 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[895:768]),
    .slot_ready(slot_ready[6]),
    .active(slot_active[6]),
    .interp(slot_interp[6]),
    .lane_select(slot_lane_select[6]),
    .command(slot_command[6]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[6]),
    .ram_write(ram_write[6]),
    .ram_address(ram_address[6]),
    .ram_write_data(ram_write_data[6]),
    .tile_valid(tile_valid[6]),
    .tile_interp(tile_interp[6]),
    .tile_data(tile_data[6])
  );

  sfu_table_ram u_ram_6 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[6]),
    .write(ram_write[6]),
    .address(ram_address[6]),
    .write_data(ram_write_data[6]),
    .read_data(ram_read_data[6])
  );

  sfu_tile u_tile_6 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(),
    .in_valid(tile_valid[6]),
    .in_interp(tile_interp[6]),
    .in_data(tile_data[6]),
    .coef_data(ram_read_data[6]),
    .out_data(tile_result[6])
  );

  sfu_feeder u_feeder_7 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .op_code(op_code),
    .op_data(op_data[1023:896]),
    .slot_ready(slot_ready[7]),
    .active(slot_active[7]),
    .interp(slot_interp[7]),
    .lane_select(slot_lane_select[7]),
    .command(slot_command[7]),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ram_enable(ram_enable[7]),
    .ram_write(ram_write[7]),
    .ram_address(ram_address[7]),
    .ram_write_data(ram_write_data[7]),
    .tile_valid(tile_valid[7]),
    .tile_interp(tile_interp[7]),
    .tile_data(tile_data[7])
  );

  sfu_table_ram u_ram_7 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable[7]),
    .write(ram_write[7]),
    .address(ram_address[7]),
    .write_data(ram_write_data[7]),
    .read_data(ram_read_data[7])
  );

  sfu_tile u_tile_7 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(),
    .in_valid(tile_valid[7]),
    .in_interp(tile_interp[7]),
    .in_data(tile_data[7]),
    .coef_data(ram_read_data[7]),
    .out_data(tile_result[7])
  );

  // collector
  sfu_collector u_collector (
    .clk(clk),
    .reset_n(core_reset_n),
    .hold_n(core_hold_n),
    .scan_en(scan_en),
    .tile_result(tile_result),
    .gather_load(gather_load),
    .delay_load(delay_load),
    .out_load(out_load),
    .lane_interp(lane_interp),
    .lane_transcendental(lane_transcendental),
    .warp_tag(warp_tag),
    .warp_mask(warp_mask),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_mask(res_mask),
    .res_data(res_data)
  );

endmodule
