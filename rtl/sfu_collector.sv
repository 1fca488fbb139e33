module sfu_collector
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic hold_n,
  input  logic scan_en,

  input  logic [7:0][32*INTERP_LANES-1:0] tile_result,
  input  logic [2:0] gather_load,
  input  logic [2:0] delay_load,
  input  logic out_load,
  input  logic [31:0] lane_interp,
  input  logic [31:0] lane_transcendental,
  input  logic [7:0] warp_tag,
  input  logic [31:0] warp_mask,

  output logic res_valid,
  output logic [7:0] res_tag,
  output logic [31:0] res_mask,
  output logic [1023:0] res_data
);

  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot

    // gather register for quarters 0 to 2
    logic [31:0] gather_word [3];

    for (genvar quarter = 0; quarter < 3; quarter++) begin : gen_gather
      logic gather_clk;
      logic [31:0] gather_q;

      sfu_clock_gate u_gate (
        .clk(clk),
        .enable(gather_load[quarter]),
        .test_enable(scan_en),
        .gated_clk(gather_clk)
      );

      always_ff @(posedge gather_clk)
        gather_q <= tile_result[slot][31:0];

      assign gather_word[quarter] = gather_q;
    end

    // interpolation delay line
    logic [2:0] delay_clk;
    logic [127:0] delay_second_q;
    logic [127:0] delay_third_q;

    for (genvar step = 0; step < 3; step++) begin : gen_delay_gate
      sfu_clock_gate u_gate (
        .clk(clk),
        .enable(delay_load[step]),
        .test_enable(scan_en),
        .gated_clk(delay_clk[step])
      );
    end

    if (INTERP_LANES == 4) begin : gen_four_lanes
      logic [127:0] delay_first_q;

      always_ff @(posedge delay_clk[0])
        delay_first_q <= tile_result[slot];

      always_ff @(posedge delay_clk[1])
        delay_second_q <= delay_first_q;
    end else begin : gen_two_lanes
      // pixels 0 and 1 leave the tile one cycle ahead of pixels 2 and 3
      logic [63:0] delay_first_q;

      always_ff @(posedge delay_clk[0])
        delay_first_q <= tile_result[slot];

      always_ff @(posedge delay_clk[1])
        delay_second_q <= {tile_result[slot], delay_first_q};
    end

    always_ff @(posedge delay_clk[2])
      delay_third_q <= delay_second_q;

    // OUT data, zero in inactive lanes
    logic out_clk;
    logic [3:0][31:0] transcendental_result;
    logic [127:0] out_d;
    logic [127:0] out_q;

    assign transcendental_result = {tile_result[slot][31:0], gather_word[2], gather_word[1], gather_word[0]};

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign out_d[32*lane +: 32] = ({32{lane_interp[4*slot+lane]}} & delay_third_q[32*lane +: 32])
                                  | ({32{lane_transcendental[4*slot+lane]}} & transcendental_result[lane]);
    end

    sfu_clock_gate u_out_gate (
      .clk(clk),
      .enable(out_load),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk)
      out_q <= out_d;

    assign res_data[128*slot +: 128] = out_q;
  end

  // OUT tag and mask
  logic tag_clk;
  logic [7:0] tag_q;
  logic [31:0] mask_q;

  sfu_clock_gate u_tag_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q <= warp_tag;
    mask_q <= warp_mask;
  end

  assign res_tag = tag_q;
  assign res_mask = mask_q;

  // result valid, held low at the pin from the moment a core reset starts
  logic valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_q <= 1'b0;
    else
      valid_q <= out_load;
  end

  assign res_valid = valid_q & hold_n;

endmodule
