module reset_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.469ns;
  localparam realtime REG_HALF = 2.5ns;
  localparam realtime REG_OFFSET = 1.7ns;
  localparam realtime ASSERT_AT = 4ns;
  localparam realtime SETTLE = 0.01ns;
  localparam realtime CORE_RELEASE = ASSERT_AT + 2 * 2 * CLK_HALF;
  localparam realtime REG_RELEASE = ASSERT_AT + 4 * 2 * REG_HALF;
  localparam realtime FINISH = REG_RELEASE + 60ns;
  localparam int SHOWN = 5;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic op_valid;
  logic reg_req;
  logic scan_en;
  logic test_mode;
  logic op_ready;
  logic res_valid;
  logic reg_ack;
  logic [7:0] res_tag;
  logic [31:0] res_mask;
  logic [1023:0] res_data;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  // data inputs stay unknown throughout
  sfu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_code('x),
    .op_tag('x),
    .op_mask('x),
    .op_data('x),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_mask(res_mask),
    .res_data(res_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(1'bx),
    .reg_addr('x),
    .reg_wdata('x),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('x),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #REG_OFFSET;
    forever begin
      reg_clk = ~reg_clk;
      #REG_HALF;
    end
  end

  // Both resets are asserted together and held for their minimum lengths.
  // Until then every input but the clocks is unknown.
  initial begin
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    op_valid = 1'bx;
    reg_req = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;

    #ASSERT_AT;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    op_valid = 1'b0;
    reg_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    #(CORE_RELEASE - ASSERT_AT);
    rst_n = 1'b1;
    #(REG_RELEASE - CORE_RELEASE);
    reg_rst_n = 1'b1;
  end

  // checks
  // From 10 ps after the assertion on, the control outputs are sampled at
  // each falling edge of either clock and have to be 0. Before it they have
  // to be unknown somewhere, which shows that the run starts from unknown.
  int samples = 0;
  int wrong = 0;
  bit unknown_before = 1'b0;

  function automatic string phase(realtime now);
    if (now < CORE_RELEASE)
      return "while both resets are asserted";
    if (now < REG_RELEASE)
      return $sformatf("%0.3f ns after rst_n ended", now - CORE_RELEASE);
    return $sformatf("%0.3f ns after both resets ended", now - REG_RELEASE);
  endfunction

  task automatic sample();
    logic [2:0] controls;
    controls = {op_ready, res_valid, reg_ack};
    if ($realtime < ASSERT_AT) begin
      unknown_before |= $isunknown(controls);
      return;
    end
    samples++;
    if (controls !== 3'b000) begin
      wrong++;
      if (wrong <= SHOWN)
        $display("reset: at %0.3f ns, %0s: op_ready %b, res_valid %b, reg_ack %b",
                 $realtime, phase($realtime), op_ready, res_valid, reg_ack);
    end
  endtask

  always @(negedge clk)
    sample();

  always @(negedge reg_clk)
    sample();

  initial begin
    #(ASSERT_AT + SETTLE);
    sample();
  end

  initial begin
    #FINISH;
    $display("reset: %0d samples from %0.3f ns to %0.3f ns, rst_n released at %0.3f ns and reg_rst_n at %0.3f ns",
             samples, ASSERT_AT + SETTLE, FINISH, CORE_RELEASE, REG_RELEASE);
    $display("reset: unknown data bits at the end (allowed): res_tag %0d, res_mask %0d, res_data %0d, reg_rdata %0d",
             $countbits(res_tag, 'x, 'z), $countbits(res_mask, 'x, 'z), $countbits(res_data, 'x, 'z),
             $countbits(reg_rdata, 'x, 'z));
    if (!unknown_before) begin
      $display("reset run: FAIL, the controls were known before the reset, so the run did not start from unknown");
      $error("no unknown start");
    end else if (wrong > 0) begin
      $display("reset run: FAIL, %0d of %0d samples show a control output that is unknown or not 0", wrong, samples);
      $error("controls unknown or set after reset");
    end else begin
      $display("reset run: PASS, op_ready, res_valid and reg_ack are 0 in all %0d samples", samples);
    end
    $finish;
  end

endmodule
