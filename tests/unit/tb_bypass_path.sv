// Bypass path testbench: receive unit and bypass pipeline
`timescale 1ns/1ps

module tb_bypass_path;
  import rtmr_pkg::*;

  localparam int PERIOD = 8;
  localparam int MAX_CYCLES = 4096;
  // Cycles from rx_data to the bypass input: input register, the previous
  // word of the bit-slip window, aligner, descrambler, delay and fan-out
  localparam int RX_LATENCY = 6;
  localparam int BYPASS_LATENCY = 3;

  localparam int TAG_FEC = 0;
  localparam int TAG_BYPASS = 1;
  localparam int TAG_DROP = 2;

  // Blocks in line order: kind (D data, F fill) and the path levels at word 0
  localparam string KINDS = "FFFFDDFDDFDDFDDFFF";
  localparam string PATHS = "BBBBBBBBXXXEEEBBBB";
  localparam int BLOCKS = 18;
  localparam int LOCK_BLOCKS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        path_fec = 1'b0;
  logic        path_drop = 1'b0;
  logic [7:0]  slot;
  logic [63:0] fec_word;
  logic        fec_valid;
  logic        fec_first;
  logic        fec_wake;
  logic [63:0] byp_word;
  logic        byp_valid;
  logic [7:0]  byp_addr;
  logic        desc_push;
  logic [7:0]  desc_addr;
  logic        desc_fill;
  logic        block_start;
  logic        block_fill;
  logic        locked;
  logic        stat_data_block;
  logic        stat_fill_block;
  logic        stat_lock_loss;
  logic        stat_lost_block;
  logic [63:0] out_word;
  logic        out_valid;
  logic [7:0]  out_addr;

  always #(PERIOD / 2) clk = !clk;

  rtmr_rx u_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .path_fec       (path_fec),
    .path_drop      (path_drop),
    .slot           (slot),
    .fec_word       (fec_word),
    .fec_valid      (fec_valid),
    .fec_first      (fec_first),
    .fec_wake       (fec_wake),
    .byp_word       (byp_word),
    .byp_valid      (byp_valid),
    .byp_addr       (byp_addr),
    .desc_push      (desc_push),
    .desc_addr      (desc_addr),
    .desc_fill      (desc_fill),
    .block_start    (block_start),
    .block_fill     (block_fill),
    .locked         (locked),
    .stat_data_block(stat_data_block),
    .stat_fill_block(stat_fill_block),
    .stat_lock_loss (stat_lock_loss),
    .stat_lost_block(stat_lost_block)
  );

  // Its outputs are the transmit buffer's bypass write port
  rtmr_bypass u_bypass (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .in_word  (byp_word),
    .in_valid (byp_valid),
    .in_addr  (byp_addr),
    .out_word (out_word),
    .out_valid(out_valid),
    .out_addr (out_addr)
  );

  // Keystream as the specification states it, one bit at a time
  logic [63:0] key [BLOCK_WORDS];

  initial begin
    logic [14:0] state;
    logic        bit_out;
    state = 15'h7FFF;
    for (int index = 0; index < 64 * BLOCK_WORDS; index++) begin
      bit_out = state[14] ^ state[13];
      state = {state[13:0], bit_out};
      key[index / 64][index % 64] = bit_out;
    end
    key[0][31:0] = 32'h0;
  end

  // Cycle c ends with the rising edge at c * PERIOD + PERIOD / 2. Writes
  // are sampled in the middle of their cycle and edges by their time, so
  // no ordering between the free and the gated clock matters.
  bit          write_seen [MAX_CYCLES];
  bit          write_wanted [MAX_CYCLES];
  bit          edge_seen [MAX_CYCLES];
  bit          edge_wanted [MAX_CYCLES];
  logic [63:0] word_wanted [MAX_CYCLES];
  int          block_first [BLOCKS];
  int          errors = 0;
  int          word_errors = 0;
  int          words_checked = 0;

  always @(negedge clk) begin
    int cycle;
    cycle = int'($time / PERIOD);
    if (rst_n && cycle < MAX_CYCLES && out_valid !== 1'b0) begin
      write_seen[cycle] = 1'b1;
      words_checked += write_wanted[cycle];
      if (write_wanted[cycle] && out_word !== word_wanted[cycle]) begin
        if (word_errors < 5) begin
          $display("ERROR: cycle %0d: bypass word %016h, expected %016h", cycle, out_word,
                   word_wanted[cycle]);
        end
        word_errors++;
      end
      if (out_addr !== 8'(slot - 8'(BYPASS_LATENCY))) begin
        if (word_errors < 5) begin
          $display("ERROR: cycle %0d: bypass address %0d, the word left the receive unit at slot %0d",
                   cycle, out_addr, 8'(slot - 8'(BYPASS_LATENCY)));
        end
        word_errors++;
      end
    end
  end

  always @(posedge u_bypass.data_clk) begin
    int cycle;
    cycle = int'(($time - PERIOD / 2) / PERIOD);
    if (cycle >= 0 && cycle < MAX_CYCLES) begin
      edge_seen[cycle] = 1'b1;
    end
  end

  // Drive on the falling edge ahead of the cycle's rising edge
  int cycle_now;

  task automatic step();
    @(negedge clk);
    cycle_now = int'($time / PERIOD);
  endtask

  // Send one block and expect its writes. A BYPASS-tagged data block writes
  // its 120 words, and the pipeline clock runs from its word 0 to the output
  // of its word 119. Fill, DROP and FEC blocks write nothing on this path.
  task automatic send_block(int block);
    logic [63:0] plain;
    bit          writes;
    writes = (KINDS[block] == "D") && (PATHS[block] == "B");
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      if (word == 0) begin
        plain = (KINDS[block] == "F") ? FILL_HEADER : {8'h03, 8'(block), 8'h02, 8'h01, SYNC_FIELD};
      end else begin
        plain = (KINDS[block] == "F") ? 64'd0 : {$urandom, $urandom};
      end
      step();
      if (word == 0) begin
        block_first[block] = cycle_now;
      end
      if (word == BLOCK_WORDS / 2 && block + 1 < BLOCKS) begin
        path_fec <= (PATHS[block + 1] == "E");
        path_drop <= (PATHS[block + 1] == "X");
      end
      rx_data <= plain ^ key[word];
      rx_valid <= 1'b1;
      if (writes) begin
        write_wanted[cycle_now + RX_LATENCY + BYPASS_LATENCY] = 1'b1;
        word_wanted[cycle_now + RX_LATENCY + BYPASS_LATENCY] = plain;
        for (int stage = 0; stage < BYPASS_LATENCY; stage++) begin
          edge_wanted[cycle_now + RX_LATENCY + stage] = 1'b1;
        end
      end
    end
  endtask

  // Compare writes and edges with the expectation over a block's stretch.
  // A data block's pipeline edges run from three cycles ahead of its first
  // write to one ahead of its last, so its last two edges are counted in
  // the next block's stretch.
  task automatic check(string stretch, int write_from, int write_to, int edge_from, int edge_to);
    int    writes;
    int    writes_wanted;
    int    edges;
    int    edges_wanted;
    int    reported;
    string kind;
    writes = 0;
    writes_wanted = 0;
    edges = 0;
    edges_wanted = 0;
    reported = 0;
    for (int cycle = write_from; cycle < write_to; cycle++) begin
      writes += write_seen[cycle];
      writes_wanted += write_wanted[cycle];
      if (write_seen[cycle] != write_wanted[cycle] && reported < 3) begin
        kind = write_seen[cycle] ? "extra" : "missing";
        $display("ERROR: %s, cycle %0d: %s bypass write", stretch, cycle, kind);
        reported++;
      end
    end
    for (int cycle = edge_from; cycle < edge_to; cycle++) begin
      edges += edge_seen[cycle];
      edges_wanted += edge_wanted[cycle];
      if (edge_seen[cycle] != edge_wanted[cycle] && reported < 6) begin
        kind = edge_seen[cycle] ? "extra" : "missing";
        $display("ERROR: %s, cycle %0d: %s pipeline clock edge", stretch, cycle, kind);
        reported++;
      end
    end
    if (writes != writes_wanted || edges != edges_wanted) begin
      $display("ERROR: %s: %0d writes and %0d pipeline edges, expected %0d and %0d", stretch, writes,
               edges, writes_wanted, edges_wanted);
      errors++;
    end
    errors += reported;
    $display("bypass_path: %s: %0d writes (%0d expected), %0d pipeline edges (%0d expected)", stretch,
             writes, writes_wanted, edges, edges_wanted);
  endtask

  function automatic string describe(int block);
    string kind;
    string path;
    kind = (KINDS[block] == "F") ? "fill" : "data";
    path = (PATHS[block] == "E") ? "FEC" : (PATHS[block] == "X") ? "DROP" : "BYPASS";
    return $sformatf("block %0d, %s %s", block, kind, path);
  endfunction

  initial begin
    int lead;
    int running;
    int next;
    int last;

    // Reset, then the line: fill blocks until the receive unit locks
    repeat (4) step();
    rst_n <= 1'b1;
    running = cycle_now;
    repeat (4) step();
    for (int block = 0; block < BLOCKS; block++) begin
      if (block == LOCK_BLOCKS && locked !== 1'b1) begin
        $display("ERROR: the receive unit has not locked after %0d fill blocks", LOCK_BLOCKS);
        errors++;
      end
      send_block(block);
    end
    step();
    rx_valid <= 1'b0;
    repeat (16) step();
    last = cycle_now - BYPASS_LATENCY;

    // Each block's stretch starts where its word 0 enters the pipeline
    lead = RX_LATENCY;
    check("after reset", running, block_first[0] + lead + BYPASS_LATENCY, running, block_first[0] + lead);
    for (int block = 0; block < BLOCKS; block++) begin
      next = (block + 1 < BLOCKS) ? block_first[block + 1] + lead : last;
      check(describe(block), block_first[block] + lead + BYPASS_LATENCY, next + BYPASS_LATENCY,
            block_first[block] + lead, next);
    end
    if (word_errors != 0) begin
      $display("ERROR: %0d bypass words or addresses wrong", word_errors);
      errors += word_errors;
    end

    if (errors == 0) begin
      $display("PASS: bypass_path, writes and pipeline clock only for BYPASS-tagged data blocks, %0d words checked",
               words_checked);
    end else begin
      $display("FAIL: bypass_path, %0d errors", errors);
      $fatal(1, "tb_bypass_path failed");
    end
    $finish;
  end

  // Bound the run
  initial begin
    #(MAX_CYCLES * PERIOD);
    $display("FAIL: bypass_path timed out");
    $fatal(1, "timeout");
  end

endmodule
