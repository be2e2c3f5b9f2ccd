// FEC branch clock testbench
`timescale 1ns/1ps

module tb_fec_clocks;
  import rtmr_pkg::*;

  parameter int P = 2;

  localparam int PERIOD = 10;
  localparam int MAX_CYCLES = 4096;
  localparam int GATES = 13;

  // Windows in cycles after word 0 is at the input. The syndrome clock runs
  // from word 0 to the step that takes in word 119, and the solver starts
  // in the cycle after. The other gates stay open one cycle past the last
  // output of their stage, so that its flags are cleared before the clock stops.
  localparam int SOLVER_START = BLOCK_WORDS + 1;
  localparam int SEARCH_START = SOLVER_START + KES_LATENCY;
  localparam int FIRST_ERROR = SEARCH_START + CHIEN_LATENCY;
  localparam int LAST_OUTPUT = FEC_DELAY + BLOCK_WORDS - 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] in_word = '0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [63:0] out_word;
  logic        out_valid;
  logic        stat_valid;
  logic [5:0]  stat_corrected;
  logic [2:0]  stat_uncorrectable;
  logic        bist_done;
  logic [3:0]  bist_fail;

  always #(PERIOD / 2) clk = !clk;

  rtmr_fec #(
    .P(P)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .in_word           (in_word),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .cfg_hop_rewrite   (1'b1),
    .bist_start        (1'b0),
    .out_word          (out_word),
    .out_valid         (out_valid),
    .stat_valid        (stat_valid),
    .stat_corrected    (stat_corrected),
    .stat_uncorrectable(stat_uncorrectable),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // Gate 0 is the solver, then syndrome, search and re-encode of each lane
  string gate_name [GATES];

  initial begin
    gate_name[0] = "solver";
    for (int lane = 0; lane < 4; lane++) begin
      gate_name[1 + 3 * lane] = $sformatf("lane %0d syndrome", lane);
      gate_name[2 + 3 * lane] = $sformatf("lane %0d search", lane);
      gate_name[3 + 3 * lane] = $sformatf("lane %0d re-encode", lane);
    end
  end

  // Edges by cycle, taken from the time of the edge so that no ordering
  // between the free and the gated clock matters. Cycle c ends with the
  // rising edge at c * PERIOD + PERIOD / 2.
  bit seen [GATES][MAX_CYCLES];
  bit wanted [GATES][MAX_CYCLES];

  task automatic record(int gate);
    int cycle;
    cycle = int'(($time - PERIOD / 2) / PERIOD);
    if (cycle >= 0 && cycle < MAX_CYCLES) begin
      seen[gate][cycle] = 1'b1;
    end
  endtask

  always @(posedge dut.kes_clk) record(0);
  always @(posedge dut.u_lane0.syndrome_clk) record(1);
  always @(posedge dut.u_lane0.chien_clk) record(2);
  always @(posedge dut.u_lane0.reencode_clk) record(3);
  always @(posedge dut.u_lane1.syndrome_clk) record(4);
  always @(posedge dut.u_lane1.chien_clk) record(5);
  always @(posedge dut.u_lane1.reencode_clk) record(6);
  always @(posedge dut.u_lane2.syndrome_clk) record(7);
  always @(posedge dut.u_lane2.chien_clk) record(8);
  always @(posedge dut.u_lane2.reencode_clk) record(9);
  always @(posedge dut.u_lane3.syndrome_clk) record(10);
  always @(posedge dut.u_lane3.chien_clk) record(11);
  always @(posedge dut.u_lane3.reencode_clk) record(12);

  // Expected edges of one data block whose word 0 is at the input in cycle first
  task automatic want(int first);
    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = 0; offset <= BLOCK_WORDS; offset++) begin
        wanted[1 + 3 * lane][first + offset] = 1'b1;
      end
      for (int offset = SEARCH_START; offset <= SEARCH_START + VERDICT_LATENCY + 1; offset++) begin
        wanted[2 + 3 * lane][first + offset] = 1'b1;
      end
      for (int offset = FIRST_ERROR; offset <= LAST_OUTPUT; offset++) begin
        wanted[3 + 3 * lane][first + offset] = 1'b1;
      end
    end
    for (int offset = SOLVER_START; offset <= SOLVER_START + KES_LATENCY + 1; offset++) begin
      wanted[0][first + offset] = 1'b1;
    end
  endtask

  // Drive on the falling edge ahead of the cycle's rising edge
  int cycle_now;

  task automatic step();
    @(negedge clk);
    cycle_now = int'($time / PERIOD);
  endtask

  task automatic send_blocks(int count);
    for (int word = 0; word < count * BLOCK_WORDS; word++) begin
      step();
      if (word % BLOCK_WORDS == 0) begin
        want(cycle_now);
      end
      in_valid <= 1'b1;
      in_first <= (word % BLOCK_WORDS == 0);
      in_word <= {$urandom, $urandom};
    end
    step();
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_word <= '0;
  endtask

  task automatic send_fill(int cycles);
    repeat (cycles) step();
  endtask

  // Compare edges with the expectation over a stretch of cycles
  int errors = 0;

  task automatic check(string stretch, int from, int to);
    int    got [GATES];
    int    expected;
    int    reported;
    string kind;
    for (int gate = 0; gate < GATES; gate++) begin
      got[gate] = 0;
      expected = 0;
      reported = 0;
      for (int cycle = from; cycle < to; cycle++) begin
        got[gate] += seen[gate][cycle];
        expected += wanted[gate][cycle];
        if (seen[gate][cycle] != wanted[gate][cycle] && reported < 3) begin
          kind = seen[gate][cycle] ? "extra" : "missing";
          $display("ERROR: %s, %s: %s edge in cycle %0d", stretch, gate_name[gate], kind, cycle);
          reported++;
        end
      end
      if (got[gate] != expected) begin
        $display("ERROR: %s, %s: %0d edges, expected %0d", stretch, gate_name[gate], got[gate], expected);
        errors++;
      end
      errors += reported;
    end
    $display("fec_clocks: %s, edges of the solver %0d, of each lane's syndrome, search and re-encode:",
             stretch, got[0]);
    for (int lane = 0; lane < 4; lane++) begin
      $display("fec_clocks:   lane %0d  %4d %4d %4d", lane, got[1 + 3 * lane], got[2 + 3 * lane],
               got[3 + 3 * lane]);
    end
  endtask

  initial begin
    int fill_from;
    int single_from;
    int run_from;
    int drained_from;
    $display("fec_clocks: P = %0d, FEC_DELAY = %0d", P, FEC_DELAY);

    // Reset, with every gate open until it ends
    repeat (4) step();
    rst_n <= 1'b1;

    // Fill: no data block enters the domain
    fill_from = cycle_now + 1;
    send_fill(4 * BLOCK_WORDS);

    // One data block, then fill until it has left
    single_from = cycle_now + 1;
    send_blocks(1);
    send_fill(4 * BLOCK_WORDS);

    // Three data blocks back to back, then fill until they have left
    run_from = cycle_now + 1;
    send_blocks(3);
    send_fill(3 * BLOCK_WORDS);

    // Fill once the pipeline has drained
    drained_from = cycle_now + 1;
    send_fill(4 * BLOCK_WORDS);

    check("4 fill blocks after reset", fill_from, single_from);
    check("one data block", single_from, run_from);
    check("three data blocks", run_from, drained_from);
    check("4 fill blocks after the drain", drained_from, cycle_now);

    if (errors == 0) begin
      $display("PASS: fec_clocks, every branch clock exactly over its data blocks");
    end else begin
      $display("FAIL: fec_clocks, %0d errors", errors);
      $fatal(1, "tb_fec_clocks failed");
    end
    $finish;
  end

  // Bound the run
  initial begin
    #(MAX_CYCLES * PERIOD);
    $display("FAIL: fec_clocks timed out");
    $fatal(1, "timeout");
  end

endmodule
