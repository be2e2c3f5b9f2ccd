// Transmit: fill regeneration, scrambler and output register

module rtmr_tx
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rd_word,
  input  logic        rd_valid,
  input  logic [6:0]  rd_index,
  input  logic        rd_fill,
  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        stat_sent_block
);

  localparam int PARITY_WORDS = BLOCK_WORDS - DATA_WORDS;
  localparam int DATA_SYMBOLS = CODE_SYMBOLS - PARITY_SYMBOLS;

  typedef logic [PARITY_WORDS-1:0][63:0] parity_words_t;
  typedef logic [PARITY_SYMBOLS:0][7:0] generator_t;

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term = left;
    for (int index = 0; index < 8; index++) begin
      if (right[index]) begin
        product = product ^ term;
      end
      term = term[7] ? ((term << 1) ^ FIELD_POLY[7:0]) : (term << 1);
    end
    return product;
  endfunction

  // Generator with roots alpha^0 .. alpha^15, coefficient j of x^j
  function automatic generator_t generator();
    generator_t coefficient;
    logic [7:0] root;
    coefficient = '0;
    coefficient[0] = 8'd1;
    root = 8'd1;
    for (int factor = 0; factor < PARITY_SYMBOLS; factor++) begin
      for (int degree = PARITY_SYMBOLS; degree > 0; degree--) begin
        coefficient[degree] = coefficient[degree - 1] ^ gf_multiply(root, coefficient[degree]);
      end
      coefficient[0] = gf_multiply(root, coefficient[0]);
      root = gf_multiply(root, 8'd2);
    end
    return coefficient;
  endfunction

  // Parity words of the fill block. Lane k carries byte k and byte k+4 of
  // the fill header as its first two symbols, and zeros after them.
  function automatic parity_words_t fill_parity();
    parity_words_t words;
    generator_t    coefficient;
    logic [7:0]    remainder [PARITY_SYMBOLS];
    logic [7:0]    symbol;
    logic [7:0]    feedback;
    coefficient = generator();
    words = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int degree = 0; degree < PARITY_SYMBOLS; degree++) begin
        remainder[degree] = 8'd0;
      end
      for (int position = 0; position < DATA_SYMBOLS; position++) begin
        symbol = 8'd0;
        if (position < 2) begin
          symbol = FILL_HEADER[(lane + 4 * position) * 8 +: 8];
        end
        feedback = symbol ^ remainder[PARITY_SYMBOLS - 1];
        for (int degree = PARITY_SYMBOLS - 1; degree > 0; degree--) begin
          remainder[degree] = remainder[degree - 1] ^ gf_multiply(feedback, coefficient[degree]);
        end
        remainder[0] = gf_multiply(feedback, coefficient[0]);
      end
      for (int parity = 0; parity < PARITY_SYMBOLS; parity++) begin
        words[parity / 2][(lane + 4 * (parity % 2)) * 8 +: 8] = remainder[PARITY_SYMBOLS - 1 - parity];
      end
    end
    return words;
  endfunction

  localparam parity_words_t FILL_PARITY = fill_parity();

  // Fill block word by index
  logic [63:0] fill_word;
  logic [63:0] plain;
  logic [63:0] key;

  always_comb begin
    fill_word = 64'd0;
    if (rd_index == 7'd0) begin
      fill_word = FILL_HEADER;
    end else if (rd_index >= 7'(DATA_WORDS)) begin
      fill_word = FILL_PARITY[rd_index[2:0]];
    end
  end

  assign plain = rd_fill ? fill_word : rd_word;

  // Scrambler keystream by word index
  rtmr_keystream u_keystream (
    .clk    (clk),
    .rst_n  (rst_n),
    .first  (rd_index == 7'd0),
    .advance(rd_valid),
    .key    (key)
  );

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 64'd0;
      tx_valid <= 1'b0;
      stat_sent_block <= 1'b0;
    end else begin
      tx_valid <= rd_valid;
      stat_sent_block <= rd_valid && !rd_fill && (rd_index == 7'd0);
      if (rd_valid) begin
        tx_data <= plain ^ key;
      end
    end
  end

endmodule
