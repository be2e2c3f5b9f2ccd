// One codeword lane of the FEC domain

module rtmr_fec_lane #(
  parameter int P = 2,
  parameter bit HOP_LANE = 1'b0,
  parameter int GAP = 198,
  parameter int ERROR_DELAY = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  // Input stage
  input  logic [15:0]    in_symbols,
  input  logic           syndrome_enable,
  input  logic           syndrome_valid,
  input  logic           syndrome_first,
  output logic [16*8-1:0] syndromes,

  // Search
  input  logic           chien_enable,
  input  logic           chien_start,
  input  logic [9*8-1:0] lambda,
  input  logic [8*8-1:0] omega,
  output logic           uncorrectable,
  output logic [3:0]     corrected,

  // Read, correct, encode and output stages
  input  logic           read,
  input  logic           read_valid,
  input  logic           read_first,
  input  logic           stage_busy,
  input  logic           correct_valid,
  input  logic           correct_first,
  input  logic           correct_parity,
  input  logic           hop_rewrite,
  output logic [15:0]    out_symbols,

  // Memory BIST
  input  logic           bist_busy,
  input  logic           bist_en,
  input  logic           bist_port_b,
  input  logic           bist_men,
  input  logic           bist_wen,
  input  logic           bist_ren,
  input  logic [7:0]     bist_addr,
  input  logic [15:0]    bist_din,
  output logic [15:0]    bist_dout
);

  logic           syndrome_clk;
  logic           chien_clk;
  logic           reencode_clk;
  logic           reencode_enable;
  logic [15:0]    in_q;
  logic [15:0]    read_data;
  logic [15:0]    read_q;
  logic           err_valid;
  logic [P*8-1:0] err_value;
  logic           verdict_valid;
  logic [15:0]    error;

  // Branch clock gates
  rtmr_clock_gate u_syndrome_gate (
    .clk      (clk),
    .enable   (syndrome_enable),
    .test_mode(test_mode),
    .gclk     (syndrome_clk)
  );

  rtmr_clock_gate u_chien_gate (
    .clk      (clk),
    .enable   (chien_enable),
    .test_mode(test_mode),
    .gclk     (chien_clk)
  );

  // Re-encode branch, from the first error value on, during reset, and
  // while the BIST runs, because it compares port B's reads in read_q
  assign reencode_enable = err_valid || stage_busy || bist_busy || !rst_n;

  rtmr_clock_gate u_reencode_gate (
    .clk      (clk),
    .enable   (reencode_enable),
    .test_mode(test_mode),
    .gclk     (reencode_clk)
  );

  // Input register, feeding the syndromes and the delay buffer
  always_ff @(posedge syndrome_clk) begin
    in_q <= in_symbols;
  end

  rtmr_syndrome #(
    .P(P)
  ) u_syndrome (
    .clk      (syndrome_clk),
    .rst_n    (rst_n),
    .valid    (syndrome_valid),
    .first    (syndrome_first),
    .symbols  (in_q),
    .syndromes(syndromes)
  );

  // Received symbols wait here for their error values
  rtmr_delay_buf #(
    .GAP(GAP)
  ) u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (syndrome_valid),
    .write_data (in_q),
    .read       (read),
    .read_data  (read_data),
    .read_q     (read_q),
    .bist_busy  (bist_busy),
    .bist_en    (bist_en),
    .bist_port_b(bist_port_b),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  (bist_dout)
  );

  // Roots and error values
  rtmr_chien_forney #(
    .P(P)
  ) u_chien (
    .clk          (chien_clk),
    .rst_n        (rst_n),
    .start        (chien_start),
    .lambda       (lambda),
    .omega        (omega),
    .err_valid    (err_valid),
    .err_value    (err_value),
    .verdict_valid(verdict_valid),
    .uncorrectable(uncorrectable),
    .corrected    (corrected)
  );

  // Line the error values up with the read data
  if (P == 2) begin : g_delay_line
    logic [15:0] stage [ERROR_DELAY + 1];

    assign stage[0] = err_value;

    for (genvar i = 1; i <= ERROR_DELAY; i++) begin : g_stage
      always_ff @(posedge reencode_clk) begin
        stage[i] <= stage[i-1];
      end
    end

    assign error = stage[ERROR_DELAY];
  end else begin : g_queue
    rtmr_err_queue u_queue (
      .clk       (reencode_clk),
      .rst_n     (rst_n),
      .err_valid (err_valid),
      .err_value (err_value),
      .take      (read_valid),
      .take_first(read_first),
      .error     (error)
    );
  end

  // Correction, header rewrite, parity
  rtmr_reencode #(
    .HOP_LANE(HOP_LANE)
  ) u_reencode (
    .clk           (reencode_clk),
    .rst_n         (rst_n),
    .read_data     (read_data),
    .read_q        (read_q),
    .error         (error),
    .correct_valid (correct_valid),
    .header        (correct_first),
    .correct_parity(correct_parity),
    .hop_rewrite   (hop_rewrite),
    .uncorrectable (uncorrectable),
    .out_symbols   (out_symbols)
  );

endmodule
