module sfu_reset_select (
  input  logic test_mode,
  input  logic pin_n,
  input  logic synchronized_n,
  output logic reset_n
);

  // The selection is built from kit cells, so that synthesis cannot merge it
  // into a gate whose consensus term keeps a path from the reset pin while
  // test_mode is 0. With test_mode at 0, the first AND term is constant and
  // the pin reaches nothing but the synchronizer's clear.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(pin_n),
    .B1(test_mode_n),
    .B2(synchronized_n),
    .Y(reset_n)
  );

endmodule
