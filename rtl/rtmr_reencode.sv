// Correction, header rewrite and parity rebuild of one lane

module rtmr_reencode #(
  parameter bit HOP_LANE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Correction stage: read data, its error values and the word's place
  input  logic [15:0] read_data,
  output logic [15:0] read_q,
  input  logic [15:0] error,
  input  logic        correct_valid,
  input  logic        header,
  input  logic        correct_parity,
  input  logic        hop_rewrite,

  // Output stage
  input  logic        uncorrectable,
  output logic [15:0] out_symbols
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

  // Coefficients of g(x) = (x + 1)(x + a)...(x + a^15), g_16 = 1 omitted
  function automatic logic [16*8-1:0] generator();
    logic [17*8-1:0] poly;
    logic [17*8-1:0] next;
    logic [7:0]      root;
    poly = '0;
    poly[7:0] = 8'd1;
    root = 8'd1;
    for (int degree = 0; degree < 16; degree++) begin
      next = '0;
      for (int j = 0; j <= degree; j++) begin
        next[j*8 +: 8] = next[j*8 +: 8] ^ gf_mul(poly[j*8 +: 8], root);
        next[(j+1)*8 +: 8] = next[(j+1)*8 +: 8] ^ poly[j*8 +: 8];
      end
      poly = next;
      root = gf_mul(root, 8'h02);
    end
    return poly[16*8-1:0];
  endfunction

  localparam logic [16*8-1:0] G = generator();

  // Two encoder steps folded into one: with u = d0 + r15 and v = d1 + r14,
  // r_i <= r_(i-2) + (g_(i-1) + g_i g_15) u + g_i v. The two products run
  // side by side instead of one behind the other.
  function automatic logic [16*8-1:0] paired_factors();
    logic [16*8-1:0] factors;
    for (int i = 0; i < 16; i++) begin
      factors[i*8 +: 8] = gf_mul(G[i*8 +: 8], G[15*8 +: 8]) ^ ((i == 0) ? 8'd0 : G[(i-1)*8 +: 8]);
    end
    return factors;
  endfunction

  localparam logic [16*8-1:0] F = paired_factors();

  logic [15:0]     fixed;
  logic [15:0]     corrected;
  logic [15:0]     corrected_q;
  logic            encode_valid;
  logic            encode_parity;
  logic            encode_data;
  logic            out_parity;
  logic [16*8-1:0] remainder;
  logic [16*8-1:0] remainder_next;
  logic [7:0]      lead_even;
  logic [7:0]      lead_odd;
  logic [15:0]     out_q;

  // Register read data at the macro outputs
  always_ff @(posedge clk) begin
    read_q <= read_data;
  end

  // Apply the error values, then count the hop up in the header
  assign fixed = read_q ^ error;

  if (HOP_LANE) begin : g_hop
    assign corrected[7:0] = fixed[7:0];
    assign corrected[15:8] = (header && hop_rewrite) ? {fixed[15], fixed[14:8] + 7'd1} : fixed[15:8];
  end else begin : g_plain
    assign corrected = fixed;
  end

  always_ff @(posedge clk) begin
    corrected_q <= corrected;
  end

  // Stage flags, one copy per lane to keep the encoder's select nets short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
      encode_parity <= 1'b0;
      encode_data <= 1'b0;
      out_parity <= 1'b0;
    end else begin
      encode_valid <= correct_valid;
      encode_parity <= correct_parity;
      encode_data <= correct_valid && !correct_parity;
      out_parity <= encode_parity;
    end
  end

  // Rebuild the parity over the data words. With both leads held at zero
  // the step is a plain shift, which sends the parity out and leaves the
  // remainder cleared for the next block, so word 0 needs no clear of its own.
  assign lead_even = encode_data ? (corrected_q[7:0] ^ remainder[15*8 +: 8]) : 8'd0;
  assign lead_odd = encode_data ? (corrected_q[15:8] ^ remainder[14*8 +: 8]) : 8'd0;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      remainder_next[i*8 +: 8] = gf_mul(F[i*8 +: 8], lead_even) ^ gf_mul(G[i*8 +: 8], lead_odd);
      if (i >= 2) begin
        remainder_next[i*8 +: 8] = remainder_next[i*8 +: 8] ^ remainder[(i-2)*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else begin
      remainder <= remainder_next;
    end
  end

  // Output register, zero between blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= 16'd0;
    end else if (!encode_valid) begin
      out_q <= 16'd0;
    end else if (encode_parity) begin
      out_q <= {remainder[14*8 +: 8], remainder[15*8 +: 8]};
    end else begin
      out_q <= corrected_q;
    end
  end

  // Invert the parity of an uncorrectable codeword
  assign out_symbols = out_q ^ {16{out_parity && uncorrectable}};

endmodule
