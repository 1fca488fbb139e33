// simulation model of the table SRAM with a plain write, in place of the kit's
// model, which ORs the new word into the old one
module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0] rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  // read data holds while ce_in is low; a write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
