// FEC domain: four lane decoders, the shared solver and the delay buffer BIST

module rtmr_fec
  import rtmr_pkg::*;
#(
  parameter int P = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] in_word,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        cfg_hop_rewrite,
  input  logic        bist_start,
  output logic [63:0] out_word,
  output logic        out_valid,
  output logic        stat_valid,
  output logic [5:0]  stat_corrected,
  output logic [2:0]  stat_uncorrectable,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // Schedule in cycles after word 0 is at the input. Reads start four
  // cycles ahead of the output: macro, read, correction and output registers.
  localparam int SYNDROMES_READY = BLOCK_WORDS + 1;
  localparam int READ_OFFSET = FEC_DELAY - 4;
  localparam int GAP = FEC_DELAY - 5;
  localparam int ERROR_DELAY = FEC_DELAY - 2 - SYNDROMES_READY - KES_LATENCY - CHIEN_LATENCY;
  localparam int PARITY_WORD = DATA_WORDS;

  // Input word count
  logic [6:0] in_count;
  logic       in_last;

  assign in_last = in_valid && !in_first && (in_count == 7'(BLOCK_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 7'd0;
    end else if (in_valid) begin
      in_count <= in_first ? 7'd1 : in_count + 7'd1;
    end
  end

  // Syndrome stage and solver start
  logic syndrome_enable;
  logic syndrome_valid;
  logic syndrome_first;
  logic syndrome_last;
  logic kes_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      syndrome_first <= 1'b0;
      syndrome_last <= 1'b0;
      kes_start <= 1'b0;
    end else begin
      syndrome_valid <= in_valid;
      syndrome_first <= in_valid && in_first;
      syndrome_last <= in_last;
      kes_start <= syndrome_last;
    end
  end

  // Branch clocks also run during reset, so that the registers behind them
  // take their reset values even where the reset net never changes
  logic in_reset;

  assign in_reset = !rst_n;
  assign syndrome_enable = in_valid || syndrome_valid || in_reset;

  // Solver and search clock windows. Each stays open one cycle past the
  // unit's last output pulse, so that the pulse is cleared before the clock stops.
  logic       kes_done;
  logic [7:0] kes_left;
  logic [7:0] chien_left;
  logic       kes_enable;
  logic       chien_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kes_left <= 8'd0;
      chien_left <= 8'd0;
    end else begin
      if (kes_start) begin
        kes_left <= 8'(KES_LATENCY + 1);
      end else if (kes_left != 8'd0) begin
        kes_left <= kes_left - 8'd1;
      end
      if (kes_done) begin
        chien_left <= 8'(VERDICT_LATENCY + 1);
      end else if (chien_left != 8'd0) begin
        chien_left <= chien_left - 8'd1;
      end
    end
  end

  assign kes_enable = kes_start || (kes_left != 8'd0) || in_reset;
  assign chien_enable = kes_done || (chien_left != 8'd0) || in_reset;

  // Start time of each block waiting for its read-out. Blocks come at
  // least BLOCK_WORDS cycles apart, so two entries cover READ_OFFSET.
  logic [7:0] cycle;
  logic [7:0] stamp [2];
  logic       stamp_write;
  logic       stamp_read;
  logic [1:0] stamp_count;
  logic       stamp_push;
  logic       read_launch;

  assign stamp_push = in_valid && in_first;
  assign read_launch = (stamp_count != 2'd0) && (8'(cycle - stamp[stamp_read]) == 8'(READ_OFFSET - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 8'd0;
      stamp_write <= 1'b0;
      stamp_read <= 1'b0;
      stamp_count <= 2'd0;
    end else begin
      cycle <= cycle + 8'd1;
      if (stamp_push) begin
        stamp_write <= !stamp_write;
      end
      if (read_launch) begin
        stamp_read <= !stamp_read;
      end
      stamp_count <= stamp_count + 2'(stamp_push) - 2'(read_launch);
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_push) begin
      stamp[stamp_write] <= cycle;
    end
  end

  // Read-out word count
  logic       read_active;
  logic [6:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word <= 7'd0;
    end else if (read_launch) begin
      read_active <= 1'b1;
      read_word <= 7'd0;
    end else if (read_active) begin
      read_active <= (read_word != 7'(BLOCK_WORDS - 1));
      read_word <= read_word + 7'd1;
    end
  end

  // Stage flags: valid, word 0, parity word, first parity word. Stage 1
  // waits for the macro, 2 corrects, 3 encodes, 4 is the output register.
  logic [3:0] stage [5];

  assign stage[0][0] = read_active;
  assign stage[0][1] = read_active && (read_word == 7'd0);
  assign stage[0][2] = read_active && (read_word >= 7'(PARITY_WORD));
  assign stage[0][3] = read_active && (read_word == 7'(PARITY_WORD));

  for (genvar i = 1; i <= 4; i++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[i] <= 4'd0;
      end else begin
        stage[i] <= stage[i-1];
      end
    end
  end

  logic stage_busy;

  assign stage_busy = stage[1][0] || stage[2][0] || stage[3][0] || stage[4][0];

  // Shared solver
  logic                kes_clk;
  logic [4*16*8-1:0]   syndromes;
  logic [4*9*8-1:0]    lambda;
  logic [4*8*8-1:0]    omega;

  rtmr_clock_gate u_kes_gate (
    .clk      (clk),
    .enable   (kes_enable),
    .test_mode(test_mode),
    .gclk     (kes_clk)
  );

  rtmr_kes u_kes (
    .clk      (kes_clk),
    .rst_n    (rst_n),
    .start    (kes_start),
    .syndromes(syndromes),
    .done     (kes_done),
    .lambda   (lambda),
    .omega    (omega)
  );

  // Delay buffer BIST
  logic        bist_busy;
  logic        bist_port_b;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [15:0] bist_din;
  logic [63:0] bist_dout;

  rtmr_mbist #(
    .MACROS         (4),
    .TWO_PORTS      (1),
    .DOUT_REGISTERED(1)
  ) u_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_start),
    .busy     (bist_busy),
    .done     (bist_done),
    .fail     (bist_fail),
    .port_b   (bist_port_b),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout)
  );

  // Lanes: lane k carries bytes k and k+4 of every word
  logic [3:0]  uncorrectable;
  logic [3:0]  corrected [4];
  logic [15:0] lane_out [4];

  rtmr_fec_lane #(
    .P          (P),
    .HOP_LANE   (1'b0),
    .GAP        (GAP),
    .ERROR_DELAY(ERROR_DELAY)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_symbols     ({in_word[39:32], in_word[7:0]}),
    .syndrome_enable(syndrome_enable),
    .syndrome_valid (syndrome_valid),
    .syndrome_first (syndrome_first),
    .syndromes      (syndromes[0*128 +: 128]),
    .chien_enable   (chien_enable),
    .chien_start    (kes_done),
    .lambda         (lambda[0*72 +: 72]),
    .omega          (omega[0*64 +: 64]),
    .uncorrectable  (uncorrectable[0]),
    .corrected      (corrected[0]),
    .read           (read_active),
    .read_valid     (stage[1][0]),
    .read_first     (stage[1][1]),
    .stage_busy     (stage_busy),
    .correct_valid  (stage[2][0]),
    .correct_first  (stage[2][1]),
    .correct_parity (stage[2][2]),
    .hop_rewrite    (cfg_hop_rewrite),
    .out_symbols    (lane_out[0]),
    .bist_busy      (bist_busy),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout[0*16 +: 16])
  );

  rtmr_fec_lane #(
    .P          (P),
    .HOP_LANE   (1'b0),
    .GAP        (GAP),
    .ERROR_DELAY(ERROR_DELAY)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_symbols     ({in_word[47:40], in_word[15:8]}),
    .syndrome_enable(syndrome_enable),
    .syndrome_valid (syndrome_valid),
    .syndrome_first (syndrome_first),
    .syndromes      (syndromes[1*128 +: 128]),
    .chien_enable   (chien_enable),
    .chien_start    (kes_done),
    .lambda         (lambda[1*72 +: 72]),
    .omega          (omega[1*64 +: 64]),
    .uncorrectable  (uncorrectable[1]),
    .corrected      (corrected[1]),
    .read           (read_active),
    .read_valid     (stage[1][0]),
    .read_first     (stage[1][1]),
    .stage_busy     (stage_busy),
    .correct_valid  (stage[2][0]),
    .correct_first  (stage[2][1]),
    .correct_parity (stage[2][2]),
    .hop_rewrite    (cfg_hop_rewrite),
    .out_symbols    (lane_out[1]),
    .bist_busy      (bist_busy),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout[1*16 +: 16])
  );

  rtmr_fec_lane #(
    .P          (P),
    .HOP_LANE   (1'b0),
    .GAP        (GAP),
    .ERROR_DELAY(ERROR_DELAY)
  ) u_lane2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_symbols     ({in_word[55:48], in_word[23:16]}),
    .syndrome_enable(syndrome_enable),
    .syndrome_valid (syndrome_valid),
    .syndrome_first (syndrome_first),
    .syndromes      (syndromes[2*128 +: 128]),
    .chien_enable   (chien_enable),
    .chien_start    (kes_done),
    .lambda         (lambda[2*72 +: 72]),
    .omega          (omega[2*64 +: 64]),
    .uncorrectable  (uncorrectable[2]),
    .corrected      (corrected[2]),
    .read           (read_active),
    .read_valid     (stage[1][0]),
    .read_first     (stage[1][1]),
    .stage_busy     (stage_busy),
    .correct_valid  (stage[2][0]),
    .correct_first  (stage[2][1]),
    .correct_parity (stage[2][2]),
    .hop_rewrite    (cfg_hop_rewrite),
    .out_symbols    (lane_out[2]),
    .bist_busy      (bist_busy),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout[2*16 +: 16])
  );

  // Lane 3 carries the hop count in symbol 1 of the header
  rtmr_fec_lane #(
    .P          (P),
    .HOP_LANE   (1'b1),
    .GAP        (GAP),
    .ERROR_DELAY(ERROR_DELAY)
  ) u_lane3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_symbols     ({in_word[63:56], in_word[31:24]}),
    .syndrome_enable(syndrome_enable),
    .syndrome_valid (syndrome_valid),
    .syndrome_first (syndrome_first),
    .syndromes      (syndromes[3*128 +: 128]),
    .chien_enable   (chien_enable),
    .chien_start    (kes_done),
    .lambda         (lambda[3*72 +: 72]),
    .omega          (omega[3*64 +: 64]),
    .uncorrectable  (uncorrectable[3]),
    .corrected      (corrected[3]),
    .read           (read_active),
    .read_valid     (stage[1][0]),
    .read_first     (stage[1][1]),
    .stage_busy     (stage_busy),
    .correct_valid  (stage[2][0]),
    .correct_first  (stage[2][1]),
    .correct_parity (stage[2][2]),
    .hop_rewrite    (cfg_hop_rewrite),
    .out_symbols    (lane_out[3]),
    .bist_busy      (bist_busy),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout[3*16 +: 16])
  );

  // Reassemble the word: symbol 2w in bytes 0..3, symbol 2w+1 in bytes 4..7
  assign out_word = {lane_out[3][15:8], lane_out[2][15:8], lane_out[1][15:8], lane_out[0][15:8],
                     lane_out[3][7:0], lane_out[2][7:0], lane_out[1][7:0], lane_out[0][7:0]};
  assign out_valid = stage[4][0];

  // Block counts once every verdict is in, with the first parity word at the output
  logic [5:0] corrected_sum;
  logic [2:0] uncorrectable_sum;

  always_comb begin
    corrected_sum = 6'd0;
    uncorrectable_sum = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (uncorrectable[lane]) begin
        uncorrectable_sum = uncorrectable_sum + 3'd1;
      end else begin
        corrected_sum = corrected_sum + 6'(corrected[lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_corrected <= 6'd0;
      stat_uncorrectable <= 3'd0;
    end else begin
      stat_valid <= stage[4][3];
      stat_corrected <= stage[4][3] ? corrected_sum : 6'd0;
      stat_uncorrectable <= stage[4][3] ? uncorrectable_sum : 3'd0;
    end
  end

endmodule
