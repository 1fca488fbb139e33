module sfu_issue
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic hold_n,
  input  logic scan_en,

  input  logic op_valid,
  input  logic [3:0] op_code,
  input  logic [7:0] op_tag,
  input  logic [31:0] op_mask,
  output logic op_ready,

  input  logic enable,
  input  logic command_pending,
  output logic command_slot,

  output logic [7:0] slot_ready,
  output logic [7:0] slot_active,
  output logic [7:0] slot_interp,
  output logic [7:0][3:0] slot_lane_select,
  output logic [7:0] slot_command,

  output logic [2:0] gather_load,
  output logic [2:0] delay_load,
  output logic out_load,
  output logic [31:0] lane_interp,
  output logic [31:0] lane_transcendental,
  output logic [7:0] warp_tag,
  output logic [31:0] warp_mask
);

  // Warp stage k is loaded k edges after acceptance. The tile returns quarter
  // 0 or an interpolation quad during stage 9, and OUT loads from stage 12.
  localparam int FIRST_RESULT = 9;
  localparam int LAST_STAGE = LATENCY - 2;

  // acceptance
  logic ready_q;
  logic accept;
  logic op_interp;

  assign op_interp = op_code == OP_IPA;
  assign accept = op_valid & ready_q;
  assign op_ready = ready_q & hold_n;

  // lane feed: the SRAM quarter or interpolation quad of this cycle
  logic active_q;
  logic interp_q;
  logic [1:0] quarter_q;
  logic continue_transcendental;
  logic active_d;
  logic interp_d;
  logic [1:0] quarter_d;

  assign continue_transcendental = active_q & ~interp_q & (quarter_q != 2'd3);
  assign active_d = accept | continue_transcendental;
  assign interp_d = accept & op_interp;
  assign quarter_d = continue_transcendental ? quarter_q + 2'd1 : 2'd0;

  // one-hot for the feeders' lane mux, so that each copy drives one word
  logic [3:0] lane_select_d;

  assign lane_select_d = 4'd1 << quarter_d;

  // ready and command slot
  // A pending table command takes the first cycle in which a warp could
  // otherwise be accepted, and the SRAM serves it one cycle later, in the
  // cycle that the withheld warp's first quarter would have used.
  logic busy_d;
  logic take_d;
  logic ready_d;
  logic grant_q;
  logic command_slot_q;

  assign busy_d = active_d & (interp_d ? (INTERP_LANES == 2) : (quarter_d != 2'd3));
  assign take_d = command_pending & ~busy_d & ~grant_q & ~command_slot_q;
  assign ready_d = enable & ~busy_d & ~take_d;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      active_q <= 1'b0;
      interp_q <= 1'b0;
      quarter_q <= 2'd0;
      grant_q <= 1'b0;
      command_slot_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      active_q <= active_d;
      interp_q <= interp_d;
      quarter_q <= quarter_d;
      grant_q <= take_d;
      command_slot_q <= grant_q;
    end
  end

  assign command_slot = command_slot_q;

  // copies for each slot
  logic [7:0] slot_ready_q;
  logic [7:0] slot_active_q;
  logic [7:0] slot_interp_q;
  logic [7:0][3:0] slot_lane_select_q;
  logic [7:0] slot_command_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_ready_q <= '0;
      slot_active_q <= '0;
      slot_interp_q <= '0;
      slot_lane_select_q <= '0;
      slot_command_q <= '0;
    end else begin
      slot_ready_q <= {8{ready_d}};
      slot_active_q <= {8{active_d}};
      slot_interp_q <= {8{interp_d}};
      slot_lane_select_q <= {8{lane_select_d}};
      slot_command_q <= {8{grant_q}};
    end
  end

  assign slot_ready = slot_ready_q;
  assign slot_active = slot_active_q;
  assign slot_interp = slot_interp_q;
  assign slot_lane_select = slot_lane_select_q;
  assign slot_command = slot_command_q;

  // warp control pipeline
  logic [LAST_STAGE:0] warp_valid_q;
  logic [LAST_STAGE:0] warp_interp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warp_valid_q <= '0;
      warp_interp_q <= '0;
    end else begin
      warp_valid_q <= {warp_valid_q[LAST_STAGE-1:0], accept};
      warp_interp_q <= {warp_interp_q[LAST_STAGE-1:0], accept & op_interp};
    end
  end

  // tag and mask beside the warp, stage 0 being the IN register
  logic [LAST_STAGE:0] stage_load;
  logic [7:0] tag_chain [LAST_STAGE+1];
  logic [31:0] mask_chain [LAST_STAGE+1];

  assign stage_load = {warp_valid_q[LAST_STAGE-1:0], op_valid & ready_q};

  for (genvar stage = 0; stage <= LAST_STAGE; stage++) begin : gen_stage
    logic stage_clk;
    logic [7:0] tag_source;
    logic [31:0] mask_source;
    logic [7:0] tag_q;
    logic [31:0] mask_q;

    if (stage == 0) begin : gen_in
      assign tag_source = op_tag;
      assign mask_source = op_mask;
    end else begin : gen_shift
      assign tag_source = tag_chain[stage-1];
      assign mask_source = mask_chain[stage-1];
    end

    sfu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag_q <= tag_source;
      mask_q <= mask_source;
    end

    assign tag_chain[stage] = tag_q;
    assign mask_chain[stage] = mask_q;
  end

  assign warp_tag = tag_chain[LAST_STAGE];
  assign warp_mask = mask_chain[LAST_STAGE];

  // collector loads
  for (genvar step = 0; step < 3; step++) begin : gen_load
    assign gather_load[step] = warp_valid_q[FIRST_RESULT+step] & ~warp_interp_q[FIRST_RESULT+step];
    assign delay_load[step] = warp_valid_q[FIRST_RESULT+step] & warp_interp_q[FIRST_RESULT+step];
  end

  assign out_load = warp_valid_q[LAST_STAGE];

  // OUT lane selects, from a class copy for each slot of the stage before
  logic [7:0] group_interp_q;
  logic [7:0] group_transcendental_q;
  logic [31:0] lane_interp_q;
  logic [31:0] lane_transcendental_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_interp_q <= '0;
      group_transcendental_q <= '0;
      lane_interp_q <= '0;
      lane_transcendental_q <= '0;
    end else begin
      group_interp_q <= {8{warp_valid_q[LAST_STAGE-2] & warp_interp_q[LAST_STAGE-2]}};
      group_transcendental_q <= {8{warp_valid_q[LAST_STAGE-2] & ~warp_interp_q[LAST_STAGE-2]}};
      for (int lane = 0; lane < 32; lane++) begin
        lane_interp_q[lane] <= group_interp_q[lane/4] & mask_chain[LAST_STAGE-1][lane];
        lane_transcendental_q[lane] <= group_transcendental_q[lane/4] & mask_chain[LAST_STAGE-1][lane];
      end
    end
  end

  assign lane_interp = lane_interp_q;
  assign lane_transcendental = lane_transcendental_q;

endmodule
