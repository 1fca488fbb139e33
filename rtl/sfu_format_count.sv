module sfu_format_count (
  input  logic [63:0] value,
  output logic [5:0]  count,
  output logic        zero
);

  logic [7:0]       byte_zero;
  logic [7:0][2:0]  byte_count;
  logic [2:0]       first_byte;

  // leading zeros inside each byte
  for (genvar index = 0; index < 8; index++) begin : g_byte
    logic [7:0] bits;

    assign bits = value[8*index+7:8*index];
    assign byte_zero[index] = bits == 8'd0;

    always_comb begin
      byte_count[index] = 3'd7;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (bits[bit_index]) begin
          byte_count[index] = 3'(7 - bit_index);
        end
      end
    end
  end

  // first byte from the top that holds a one
  always_comb begin
    first_byte = 3'd7;
    for (int index = 0; index < 8; index++) begin
      if (!byte_zero[index]) begin
        first_byte = 3'(7 - index);
      end
    end
  end

  assign zero = &byte_zero;
  assign count = {first_byte, byte_count[3'd7-first_byte]};

endmodule
