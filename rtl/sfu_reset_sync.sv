module sfu_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic hold_n,
  output logic reset_n
);

  logic [1:0] clear_q;
  logic [1:0] release_q;

  // asserted at once, released on a clock edge
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n)
      clear_q <= 2'b00;
    else
      clear_q <= {clear_q[0], 1'b1};
  end

  // two more stages without reset, so that every other flop of the domain
  // enters and leaves reset on a timed edge
  always_ff @(posedge clk)
    release_q <= {release_q[0], clear_q[1]};

  // test patterns drive the reset pin directly
  sfu_reset_select u_hold_select (
    .test_mode(test_mode),
    .pin_n(reset_pin_n),
    .synchronized_n(clear_q[1]),
    .reset_n(hold_n)
  );

  sfu_reset_select u_reset_select (
    .test_mode(test_mode),
    .pin_n(reset_pin_n),
    .synchronized_n(release_q[1]),
    .reset_n(reset_n)
  );

endmodule
