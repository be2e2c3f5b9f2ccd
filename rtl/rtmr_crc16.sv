// CRC-16 step over one 16-bit word

module rtmr_crc16 (
  input  logic [15:0] crc,
  input  logic [15:0] data,
  output logic [15:0] next
);

  // Shift the word in, most significant bit first, polynomial 0x1021
  always_comb begin
    next = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (next[15] ^ data[bit_index]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
  end

endmodule
