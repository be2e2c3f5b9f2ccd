// FEC domain unit testbench

`timescale 1ns / 1ps

module tb_fec;

  import rtmr_pkg::*;

  parameter int P = 2;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_BLOCKS = 64;
  localparam int BIST_TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] in_word = '0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic cfg_hop_rewrite = 1'b1;
  logic bist_start = 1'b0;
  logic [63:0] out_word;
  logic out_valid;
  logic stat_valid;
  logic [5:0] stat_corrected;
  logic [2:0] stat_uncorrectable;
  logic bist_done;
  logic [3:0] bist_fail;

  always #5 clk = !clk;

  rtmr_fec #(
    .P(P)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .in_word           (in_word),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .cfg_hop_rewrite   (cfg_hop_rewrite),
    .bist_start        (bist_start),
    .out_word          (out_word),
    .out_valid         (out_valid),
    .stat_valid        (stat_valid),
    .stat_corrected    (stat_corrected),
    .stat_uncorrectable(stat_uncorrectable),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // Vectors from the reference script
  logic [67:0] stimulus [MAX_CYCLES];
  logic [63:0] expected [MAX_WORDS];
  logic [8:0]  stats [MAX_BLOCKS];
  int cycles;
  int words;
  int blocks;
  int cuts;

  // Checking state
  int errors = 0;
  int checks = 0;
  int edge_count = 0;
  int in_edges [$];
  int out_index = 0;
  int stat_index = 0;
  int blocks_in = 0;
  int resets = 0;

  // Hop rewrite setting of each block, applied while its header passes the
  // rewrite, some FEC_DELAY cycles after word 0 entered
  localparam int HOP_LEAD = FEC_DELAY - BLOCK_WORDS / 2;
  int hop_edges [$];
  logic hop_settings [$];
  logic block_hop;
  logic checking = 1'b0;

  // Branch clock enables, for the idle check
  int enabled_cycles [4];
  logic [3:0] branch_enable;

  assign branch_enable = {dut.u_lane0.reencode_enable || dut.u_lane1.reencode_enable ||
                          dut.u_lane2.reencode_enable || dut.u_lane3.reencode_enable,
                          dut.chien_enable, dut.kes_enable, dut.syndrome_enable};

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (branch_enable[i] === 1'b1) begin
        enabled_cycles[i]++;
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  // Check every output at every edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (checking && !rst_n) begin
      // Drop the blocks that the reset cuts off
      if (in_edges.size() != 0 || out_index != blocks_in * BLOCK_WORDS) begin
        resets++;
        $display("reset at edge %0d drops %0d words of blocks in flight", edge_count,
                 blocks_in * BLOCK_WORDS - out_index);
      end
      in_edges.delete();
      hop_edges.delete();
      hop_settings.delete();
      out_index = blocks_in * BLOCK_WORDS;
      stat_index = blocks_in;
    end

    if (checking) begin
      if (in_valid) begin
        in_edges.push_back(edge_count);
        if (in_first) begin
          blocks_in++;
          hop_edges.push_back(edge_count);
          hop_settings.push_back(block_hop);
        end
      end
      if (hop_edges.size() != 0 && edge_count - hop_edges[0] == HOP_LEAD) begin
        cfg_hop_rewrite <= hop_settings.pop_front();
        void'(hop_edges.pop_front());
      end

      if (out_valid === 1'b1) begin
        checks++;
        if (in_edges.size() == 0) begin
          fail("out_valid without an input word");
        end else begin
          int entered;
          entered = in_edges.pop_front();
          if (edge_count - entered != FEC_DELAY) begin
            fail($sformatf("word %0d left %0d cycles after it entered, not %0d",
                           out_index, edge_count - entered, FEC_DELAY));
          end
        end
        if (out_index >= words) begin
          fail("more output words than expected");
        end else if (out_word !== expected[out_index]) begin
          fail($sformatf("block %0d word %0d: got %016h expected %016h (difference %016h)",
                         out_index / BLOCK_WORDS, out_index % BLOCK_WORDS, out_word,
                         expected[out_index], out_word ^ expected[out_index]));
        end
        out_index++;
        if (out_index % BLOCK_WORDS == 0) begin
          $display("block %0d out, %0d words checked", out_index / BLOCK_WORDS - 1, out_index);
        end
      end else begin
        if (out_valid !== 1'b0) begin
          fail("out_valid unknown");
        end
        if (out_word !== 64'd0) begin
          fail($sformatf("out_word %016h between blocks", out_word));
        end
        if (in_edges.size() != 0 && edge_count - in_edges[0] >= FEC_DELAY) begin
          fail("input word not delivered in time");
          void'(in_edges.pop_front());
        end
      end

      if (stat_valid === 1'b1) begin
        checks++;
        if (stat_index >= blocks) begin
          fail("more block counts than blocks");
        end else if ({stat_corrected, stat_uncorrectable} !== stats[stat_index]) begin
          fail($sformatf("block %0d counts: corrected %0d uncorrectable %0d, expected %0d and %0d",
                         stat_index, stat_corrected, stat_uncorrectable,
                         stats[stat_index][8:3], stats[stat_index][2:0]));
        end
        stat_index++;
      end else if (stat_valid !== 1'b0 || stat_corrected !== 6'd0 || stat_uncorrectable !== 3'd0) begin
        fail("block counts not zero between blocks");
      end
    end
  end

  // Stimulus, then the memory BIST
  initial begin
    string dir;
    int file;
    int wait_cycles;

    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/fec/vectors";
    end
    file = $fopen({dir, "/counts.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no vectors in %s", dir);
      $fatal(1, "tb_fec has no vectors");
    end
    void'($fscanf(file, "%d %d %d %d", cycles, words, blocks, cuts));
    $fclose(file);
    $readmemh({dir, "/stimulus.hex"}, stimulus);
    $readmemh({dir, "/expected.hex"}, expected);
    $readmemh({dir, "/stats.hex"}, stats);
    $display("tb_fec: P = %0d, FEC_DELAY = %0d, %0d cycles, %0d blocks", P, FEC_DELAY, cycles, blocks);

    // Reset from the start, with no edge on the reset net
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;
    repeat (3) @(negedge clk);

    // Blocks, driven on the falling edge to stay clear of the sampling edge
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      rst_n <= !stimulus[i][67];
      in_valid <= stimulus[i][64];
      in_first <= stimulus[i][65];
      block_hop <= stimulus[i][66];
      in_word <= stimulus[i][63:0];
    end
    @(negedge clk);
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_word <= '0;

    if (out_index != words) begin
      fail($sformatf("%0d of %0d words came out", out_index, words));
    end
    if (stat_index != blocks) begin
      fail($sformatf("%0d of %0d block counts came out", stat_index, blocks));
    end
    // Every branch clock stops once the last block has left
    checks++;
    if (branch_enable !== 4'd0) begin
      fail($sformatf("branch clocks still enabled after the last block: %b", branch_enable));
    end
    $display("clock enabled for %0d syndrome, %0d solver, %0d search and %0d re-encode cycles over %0d blocks",
             enabled_cycles[0], enabled_cycles[1], enabled_cycles[2], enabled_cycles[3], blocks);

    if (resets != cuts) begin
      fail($sformatf("%0d resets cut blocks, the vectors have %0d", resets, cuts));
    end
    $display("traffic done: %0d checks", checks);

    // Memory BIST of the four delay buffers
    @(negedge clk);
    bist_start <= 1'b1;
    @(negedge clk);
    bist_start <= 1'b0;
    wait_cycles = 0;
    while (bist_done !== 1'b1 && wait_cycles < BIST_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    checks++;
    if (bist_done !== 1'b1) begin
      fail("BIST did not finish");
    end else if (bist_fail !== 4'd0) begin
      fail($sformatf("BIST reports failing macros %b", bist_fail));
    end else begin
      $display("BIST done after %0d cycles, no failure", wait_cycles);
    end

    if (errors == 0) begin
      $display("PASS: tb_fec, %0d checks", checks);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL: tb_fec, %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fec failed");
    end
    $finish;
  end

endmodule
