// Received symbol delay buffer of one lane

module rtmr_delay_buf #(
  parameter int GAP = 198
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [15:0] write_data,
  input  logic        read,
  output logic [15:0] read_data,
  input  logic [15:0] read_q,

  // Memory BIST
  input  logic        bist_busy,
  input  logic        bist_en,
  input  logic        bist_port_b,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din,
  output logic [15:0] bist_dout
);

  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic        write_men;
  logic        read_men;
  logic [15:0] a_dout;
  logic [15:0] a_dout_q;
  logic        a_bist_en;
  logic        b_bist_en;

  // Address counters. Both step every cycle, so a word is read back exactly
  // GAP cycles after it was written, whatever the spacing of the blocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      read_addr <= 8'(256 - GAP);
    end else begin
      write_addr <= write_addr + 8'd1;
      read_addr <= read_addr + 8'd1;
    end
  end

  // Keep the functional ports closed while the BIST owns the macro
  assign write_men = write && !bist_busy;
  assign read_men = read && !bist_busy;
  assign a_bist_en = bist_en && !bist_port_b;
  assign b_bist_en = bist_en && bist_port_b;

  // Port A writes, port B reads
  rtmr_sram_2p u_ram (
    .a_clk      (clk),
    .a_men      (write_men),
    .a_wen      (write_men),
    .a_ren      (1'b0),
    .a_addr     (write_addr),
    .a_din      (write_data),
    .a_dout     (a_dout),
    .a_bist_en  (a_bist_en),
    .a_bist_men (bist_men),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_clk      (clk),
    .b_men      (read_men),
    .b_wen      (1'b0),
    .b_ren      (read_men),
    .b_addr     (read_addr),
    .b_din      (16'd0),
    .b_dout     (read_data),
    .b_bist_en  (b_bist_en),
    .b_bist_men (bist_men),
    .b_bist_wen (bist_wen),
    .b_bist_ren (bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din (bist_din)
  );

  // Port A's read register. Port B's is read_q in the re-encoder, so the
  // select between the ports stands behind both registers.
  always_ff @(posedge clk) begin
    a_dout_q <= a_dout;
  end

  // Registered read data of the port under test
  assign bist_dout = bist_port_b ? read_q : a_dout_q;

endmodule
