module scan_shifter
  import scan_chains::*;
(
  output logic             clk,
  output logic [COUNT-1:0] scan_in,
  input  logic [COUNT-1:0] scan_out
);

  localparam int MARGIN = 16;
  localparam time PERIOD = 10ns;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int SEGMENT = longest() + MARGIN;
  localparam int SHIFTS = 4 * SEGMENT + longest();

  // Each chain shifts in four segments as long as the longest chain plus a
  // margin. They hold zeros, a walking one, alternating bits and bits that
  // differ from chain to chain.
  function automatic logic pattern(int chain, int shift);
    int unsigned mixed;
    if (shift < SEGMENT)
      return 1'b0;
    if (shift < 2 * SEGMENT)
      return shift == SEGMENT;
    if (shift < 3 * SEGMENT)
      return shift % 2 == 0;
    if (shift < 4 * SEGMENT) begin
      mixed = (shift + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
      return mixed[16];
    end
    return 1'b0;
  endfunction

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  int compared [COUNT];
  int wrong [COUNT];
  int first_wrong [COUNT];
  logic first_seen [COUNT];
  logic first_expected [COUNT];
  int returned [COUNT];

  // scan_out is read and scan_in driven at each falling edge, so that a bit
  // driven at shift n is expected back at shift n plus the chain's length
  initial begin
    logic expected;
    int failing;

    scan_in = '0;
    foreach (LENGTH[chain]) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      returned[chain] = -1;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < COUNT; chain++) begin
        if (shift >= LENGTH[chain] && shift < 4 * SEGMENT + LENGTH[chain]) begin
          expected = pattern(chain, shift - LENGTH[chain]) ^ INVERSIONS[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            wrong[chain]++;
          end
        end
        if (returned[chain] < 0 && shift > SEGMENT && scan_out[chain] === !INVERSIONS[chain][0])
          returned[chain] = shift - SEGMENT;
        scan_in[chain] = pattern(chain, shift);
      end
    end

    // report
    failing = 0;
    for (int chain = 0; chain < COUNT; chain++) begin
      string summary;
      summary = $sformatf("chain %0d: %0d flops (%0s), %0d inversions, ", chain, LENGTH[chain], PLACES[chain],
                          INVERSIONS[chain]);
      if (wrong[chain] == 0) begin
        $display("%0sthe walking one back after %0d shifts, %0d bits right: pass", summary, returned[chain],
                 compared[chain]);
      end else begin
        failing++;
        $display("%0s%0d of %0d bits wrong, the first at shift %0d (%b instead of %b): FAIL", summary, wrong[chain],
                 compared[chain], first_wrong[chain], first_seen[chain], first_expected[chain]);
      end
    end
    if (failing == 0) begin
      $display("scan shift %0s: PASS, all %0d chains return their patterns", DESIGN, COUNT);
    end else begin
      $display("scan shift %0s: FAIL, %0d of %0d chains do not return their patterns", DESIGN, failing, COUNT);
      $error("scan chains fail");
    end
    $finish;
  end

endmodule
