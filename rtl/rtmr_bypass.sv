// Bypass pipeline

module rtmr_bypass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] in_word,
  input  logic        in_valid,
  input  logic [7:0]  in_addr,
  output logic [63:0] out_word,
  output logic        out_valid,
  output logic [7:0]  out_addr
);

  logic [63:0] word_1;
  logic [63:0] word_2;
  logic [7:0]  addr_1;
  logic [7:0]  addr_2;
  logic        valid_1;
  logic        valid_2;
  logic        data_clk;

  // Clock the data stages only while a valid word is in them
  rtmr_clock_gate u_gate (
    .clk      (clk),
    .enable   (in_valid || valid_1 || valid_2),
    .test_mode(test_mode),
    .gclk     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_1 <= in_word;
    addr_1 <= in_addr;
    word_2 <= word_1;
    addr_2 <= addr_1;
    out_word <= word_2;
    out_addr <= addr_2;
  end

  // Valid bits on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
