// Bypass traffic with the FEC domain unknown, on a netlist

`timescale 1ns/1ps

module xprop_bypass_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real TX_OFFSET = 2.3;
  localparam real BC_PERIOD = 80.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int BLOCK_WORDS = 120;
  localparam int MAX_BLOCKS = 64;
  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;

  // Ports of the block
  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        bc_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        bc_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [15:0] bc_rx_data = '0;
  logic        bc_rx_valid = 1'b0;
  logic        bc_rx_last = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire  [63:0] tx_data;
  wire         tx_valid;
  wire  [15:0] bc_tx_data;
  wire         bc_tx_valid;
  wire         bc_tx_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         fec_pwr_en;
  wire         tdo;
  wire  [31:0] scan_out;

  rtmr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_n),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .bc_clk     (bc_clk),
    .bc_rst_n   (bc_rst_n),
    .bc_rx_data (bc_rx_data),
    .bc_rx_valid(bc_rx_valid),
    .bc_rx_last (bc_rx_last),
    .bc_tx_data (bc_tx_data),
    .bc_tx_valid(bc_tx_valid),
    .bc_tx_last (bc_tx_last),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .fec_pwr_en (fec_pwr_en),
    .fec_pwr_ok (1'b0),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  // Clamp inputs of the FEC domain, found in the netlist
  `include "fec_outputs.svh"

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // End a run that hangs
  initial begin
    #(200000.0);
    fail("watchdog: the run did not end within 200 us");
    $display("BENCH FAIL: %0d errors", errors);
    $error("watchdog");
    $finish;
  end

  // Clocks, tx_clk at the period of core_clk with its own phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(TX_OFFSET);
    forever #(CORE_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  always #(BC_PERIOD / 2.0) bc_clk = ~bc_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Keep the FEC domain's outputs unknown for the whole run
  initial begin
    force_fec_outputs();
  end

  // Judge a domain's outputs from the second active edge of its clock with
  // its reset asserted to the end of the run
  int  core_edges = 0;
  int  tx_edges = 0;
  int  bc_edges = 0;
  int  tck_edges = 0;
  wire core_judged = (core_edges >= 2);
  wire tx_judged = (tx_edges >= 2);
  wire bc_judged = (bc_edges >= 2);
  wire tck_judged = (tck_edges >= 2);
  wire all_judged = core_judged && tx_judged && bc_judged && tck_judged;

  always @(posedge core_clk) if (!core_rst_n || core_edges > 0) core_edges++;
  always @(posedge tx_clk) if (!tx_rst_n || tx_edges > 0) tx_edges++;
  always @(posedge bc_clk) if (!bc_rst_n || bc_edges > 0) bc_edges++;
  always @(negedge tck) if (!trst_n || tck_edges > 0) tck_edges++;

  // Count unknown outputs per port
  int unknown [10];
  string port_name [10] = '{"tx_data", "tx_valid", "bc_tx_data", "bc_tx_valid", "bc_tx_last",
                            "reg_ack", "reg_rdata", "fec_pwr_en", "tdo", "scan_out"};

  task automatic note_unknown(input int port, input bit is_unknown);
    if (is_unknown) begin
      unknown[port]++;
      if (unknown[port] == 1) begin
        fail($sformatf("%s is unknown", port_name[port]));
      end
    end
  endtask

  always @(tx_judged or tx_data or tx_valid) begin
    if (tx_judged) begin
      note_unknown(0, $isunknown(tx_data));
      note_unknown(1, $isunknown(tx_valid));
    end
  end

  always @(bc_judged or bc_tx_data or bc_tx_valid or bc_tx_last or reg_ack or reg_rdata) begin
    if (bc_judged) begin
      note_unknown(2, $isunknown(bc_tx_data));
      note_unknown(3, $isunknown(bc_tx_valid));
      note_unknown(4, $isunknown(bc_tx_last));
      note_unknown(5, $isunknown(reg_ack));
      note_unknown(6, $isunknown(reg_rdata));
    end
  end

  always @(core_judged or fec_pwr_en) begin
    if (core_judged) begin
      note_unknown(7, $isunknown(fec_pwr_en));
      if (fec_pwr_en === 1'b1) begin
        fail("fec_pwr_en rose in bypass with the FEC domain off");
      end
    end
  end

  always @(tck_judged or tdo) begin
    if (tck_judged) begin
      note_unknown(8, $isunknown(tdo));
    end
  end

  logic [31:0] scan_out_unknown = '0;

  always @(all_judged or scan_out) begin
    if (all_judged) begin
      note_unknown(9, $isunknown(scan_out));
      for (int chain = 0; chain < 32; chain++) begin
        scan_out_unknown[chain] |= $isunknown(scan_out[chain]);
      end
    end
  end

  // Check that the forcing holds
  task automatic check_fec_outputs();
    int known;
    known = 0;
    for (int index = 0; index < FEC_OUTPUTS; index++) begin
      known += (fec_output_pins[index] !== 1'bx);
    end
    $display("%0.1f ns: %0d of %0d FEC outputs unknown", $realtime, FEC_OUTPUTS - known, FEC_OUTPUTS);
    if (known != 0) begin
      fail($sformatf("%0d FEC outputs are not unknown", known));
    end
  endtask

  // Read a word file, skipping comment lines
  task automatic read_words(input string path, output logic [63:0] words [$]);
    int file;
    string line;
    logic [63:0] word;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
  endtask

  logic [63:0] rx_words [$];
  logic [63:0] expected_words [$];
  logic [63:0] fill_words [$];
  int          expected_blocks;

  // Frame tx_data by the sync field and check every whole block
  logic [63:0] block [BLOCK_WORDS];
  int          block_index = -1;
  int          data_seen = 0;
  int          fill_seen = 0;
  int          fill_cut = 0;
  int          unframed = 0;

  function automatic bit fill_prefix(input int length);
    for (int word = 0; word < length; word++) begin
      if (block[word] !== fill_words[word]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic block_done();
    int first_difference;
    int differences;
    if (fill_prefix(BLOCK_WORDS)) begin
      fill_seen++;
      return;
    end
    if (data_seen >= expected_blocks) begin
      fail($sformatf("data block beyond the %0d expected, header %h", expected_blocks, block[0]));
      return;
    end
    differences = 0;
    first_difference = -1;
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      if (block[word] !== expected_words[data_seen * BLOCK_WORDS + word]) begin
        differences++;
        if (first_difference < 0) begin
          first_difference = word;
        end
      end
    end
    if (differences == 0) begin
      $display("%0.1f ns: data block %0d bit-exact", $realtime, data_seen);
    end else begin
      fail($sformatf("data block %0d: %0d of %0d words differ, first word %0d: %h, expected %h", data_seen,
                     differences, BLOCK_WORDS, first_difference, block[first_difference],
                     expected_words[data_seen * BLOCK_WORDS + first_difference]));
    end
    data_seen++;
  endtask

  always @(negedge tx_clk) begin
    if (tx_valid === 1'b1 && !$isunknown(tx_data)) begin
      if (tx_data[31:0] == SYNC_FIELD) begin
        if (block_index > 0 && fill_prefix(block_index)) begin
          fill_cut++;
        end else if (block_index > 0) begin
          fail($sformatf("block with header %h cut after %0d words", block[0], block_index));
        end
        block_index = 0;
      end
      if (block_index < 0) begin
        unframed++;
      end else begin
        block[block_index] = tx_data;
        block_index++;
        if (block_index == BLOCK_WORDS) begin
          block_done();
          block_index = -1;
        end
      end
    end
  end

  // Register port access, driven on the falling edge of bc_clk
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge bc_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge bc_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%03h", addr));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge bc_clk);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] wanted,
                           input string name);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    $display("%0.1f ns: %s reads 0x%08h", $realtime, name, value);
    if ((value & mask) !== wanted) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h in mask 0x%08h", name, value, wanted, mask));
    end
  endtask

  initial begin
    string rx_path;
    string expected_path;
    string fill_path;
    logic [31:0] unused;
    if (!$value$plusargs("rx=%s", rx_path) || !$value$plusargs("expected=%s", expected_path) ||
        !$value$plusargs("fill=%s", fill_path)) begin
      fail("give +rx=, +expected= and +fill= word files");
    end
    read_words(rx_path, rx_words);
    read_words(expected_path, expected_words);
    read_words(fill_path, fill_words);
    expected_blocks = expected_words.size() / BLOCK_WORDS;
    $display("Bypass with the FEC domain off and its %0d outputs unknown: %0d words in, %0d data blocks expected",
             FEC_OUTPUTS, rx_words.size(), expected_blocks);
    if (expected_blocks == 0 || fill_words.size() != BLOCK_WORDS) begin
      fail("the word files hold no data block or no whole fill block");
    end
    for (int word = 1; word < fill_words.size(); word++) begin
      if (fill_words[word][31:0] == SYNC_FIELD) begin
        fail($sformatf("fill word %0d holds the sync field, so tx_data cannot be framed by it", word));
      end
    end

    // Reset every domain, then release
    #(10 * BC_PERIOD);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    check_fec_outputs();

    // Send the received stream, one word a cycle
    $display("%0.1f ns: sending", $realtime);
    foreach (rx_words[index]) begin
      @(negedge core_clk);
      rx_data = rx_words[index];
      rx_valid = 1'b1;
    end
    @(negedge core_clk);
    rx_valid = 1'b0;
    rx_data = '0;
    $display("%0.1f ns: stream sent", $realtime);

    // Wait for the last block, then two more block times
    for (int cycles = 0; cycles < 600 && data_seen < expected_blocks; cycles++) begin
      @(negedge tx_clk);
    end
    repeat (2 * BLOCK_WORDS) @(negedge tx_clk);

    // Read counters, status and BIST results through the clamps
    reg_access(1'b1, 12'h011, '0, unused);
    repeat (20) @(negedge bc_clk);
    reg_check(12'h010, 32'h0000_001E, 32'h0, "STATUS (power state and fec_path)");
    reg_check(12'h020, 32'h0000_FFFF, 32'(expected_blocks), "DATA_BLOCKS");
    reg_check(12'h022, 32'h0000_FFFF, 32'h0, "CORRECTED_SYMBOLS");
    reg_check(12'h023, 32'h0000_FFFF, 32'h0, "UNCORRECTABLE");
    reg_check(12'h041, 32'h000F_000F, 32'h0, "BIST_STATUS (delay buffers)");

    check_fec_outputs();
    $display("Blocks: %0d data of %0d bit-exact checked, %0d fill, %0d fill cut short, %0d words outside a block",
             data_seen, expected_blocks, fill_seen, fill_cut, unframed);
    foreach (port_name[port]) begin
      $display("  %s unknown %0d times after reset", port_name[port], unknown[port]);
    end
    if (scan_out_unknown != 0) begin
      $display("  scan_out bits unknown after reset: %b, unknown at the end: %b", scan_out_unknown,
               scan_out ^ scan_out);
    end
    if (data_seen != expected_blocks) begin
      fail($sformatf("%0d of %0d data blocks left", data_seen, expected_blocks));
    end
    if (unframed != 0) begin
      fail($sformatf("%0d words left outside a block", unframed));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("four-state bypass run failed");
    end
    $finish;
  end

endmodule
