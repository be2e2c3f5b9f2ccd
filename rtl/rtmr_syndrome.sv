// Syndrome accumulator of one lane

module rtmr_syndrome #(
  parameter int P = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           valid,
  input  logic           first,
  input  logic [15:0]    symbols,
  output logic [16*8-1:0] syndromes
);

  // Multiply two field elements, p(x) = x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Power of alpha
  function automatic logic [7:0] alpha_pow(input int exponent);
    logic [7:0] result;
    result = 8'd1;
    for (int step = 0; step < exponent % 255; step++) begin
      result = gf_mul(result, 8'h02);
    end
    return result;
  endfunction

  if (P == 2) begin : g_two

    // Horner step over two symbols: S_i = S_i a^2i + r0 a^i + r1. The
    // branch clock runs only around valid words, and an extra step before
    // word 0 is undone by its load, so the registers need no enable.
    always_ff @(posedge clk) begin
      for (int i = 0; i < 16; i++) begin
        syndromes[i*8 +: 8] <= (first ? 8'd0 : gf_mul(syndromes[i*8 +: 8], alpha_pow(2 * i)))
                             ^ gf_mul(symbols[7:0], alpha_pow(i))
                             ^ symbols[15:8];
      end
    end

  end else begin : g_four

    // Pair each even word with the odd word after it
    logic [15:0] held;
    logic        odd;
    logic        pair_first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd <= 1'b0;
        pair_first <= 1'b0;
      end else if (valid) begin
        odd <= first ? 1'b1 : !odd;
        pair_first <= first;
      end
    end

    always_ff @(posedge clk) begin
      if (valid && (first || !odd)) begin
        held <= symbols;
      end
    end

    // Horner step over four symbols, once per pair
    always_ff @(posedge clk) begin
      if (valid && odd && !first) begin
        for (int i = 0; i < 16; i++) begin
          syndromes[i*8 +: 8] <= (pair_first ? 8'd0 : gf_mul(syndromes[i*8 +: 8], alpha_pow(4 * i)))
                               ^ gf_mul(held[7:0], alpha_pow(3 * i))
                               ^ gf_mul(held[15:8], alpha_pow(2 * i))
                               ^ gf_mul(symbols[7:0], alpha_pow(i))
                               ^ symbols[15:8];
        end
      end
    end

  end

endmodule
