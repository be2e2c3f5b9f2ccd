// Activity for idle and full-load power, on a netlist

`timescale 1ns/1ps

module idle_power_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real TX_OFFSET = 2.3;
  localparam real BC_PERIOD = 80.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int BLOCK_WORDS = 120;
  localparam int SUPPLY_DELAY_CYCLES = 40;
  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h010;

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
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        fec_pwr_ok = 1'b0;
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
    .bc_rx_data (16'd0),
    .bc_rx_valid(1'b0),
    .bc_rx_last (1'b0),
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
    .fec_pwr_ok (fec_pwr_ok),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Clocks, tx_clk at the period of core_clk with its own phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(TX_OFFSET);
    forever #(CORE_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  always #(BC_PERIOD / 2.0) bc_clk = ~bc_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Supply switch: power-good follows the request after a fixed delay
  int supply_count = 0;

  always @(negedge core_clk) begin
    if ((fec_pwr_en === 1'b1) != fec_pwr_ok) begin
      supply_count++;
      if (supply_count >= SUPPLY_DELAY_CYCLES) begin
        fec_pwr_ok = ~fec_pwr_ok;
        supply_count = 0;
      end
    end else begin
      supply_count = 0;
    end
  end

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

  logic [63:0] fill_words [$];
  logic [63:0] load_words [$];
  logic [63:0] expected_words [$];
  int          load_blocks;
  int          expected_blocks;

  // Receive driver: fill blocks until the load starts, then the load's
  // blocks in a loop, whole blocks only
  bit load_on = 1'b0;
  bit load_playing = 1'b0;
  int word_index = 0;
  int block_index = 0;
  int load_blocks_played = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (word_index == 0) begin
        load_playing = load_on;
        if (load_playing) begin
          load_blocks_played++;
        end
      end
      rx_valid = 1'b1;
      if (load_playing) begin
        rx_data = load_words[block_index * BLOCK_WORDS + word_index];
      end else begin
        rx_data = fill_words[word_index];
      end
      word_index++;
      if (word_index == BLOCK_WORDS) begin
        word_index = 0;
        if (load_playing) begin
          block_index = (block_index + 1) % load_blocks;
        end
      end
    end
  end

  // Transmit monitor: frame tx_data by the sync field, then check each
  // whole block as fill or as the next expected data block
  logic [63:0] block [BLOCK_WORDS];
  int          out_index = -1;
  int          data_seen = 0;
  int          fill_seen = 0;
  int          data_in_window = 0;
  int          fill_in_window = 0;
  int          unframed = 0;
  bit          window_on = 1'b0;

  function automatic bit fill_prefix(input int length);
    for (int word = 0; word < length; word++) begin
      if (block[word] !== fill_words[word]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic block_done();
    int base;
    int differences;
    if (fill_prefix(BLOCK_WORDS)) begin
      fill_seen++;
      fill_in_window += window_on;
      return;
    end
    if (expected_blocks == 0) begin
      fail($sformatf("data block with header %h on an idle link", block[0]));
      return;
    end
    base = (data_seen % expected_blocks) * BLOCK_WORDS;
    differences = 0;
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      differences += (block[word] !== expected_words[base + word]);
    end
    if (differences != 0) begin
      fail($sformatf("data block %0d: %0d of %0d words differ", data_seen, differences, BLOCK_WORDS));
    end
    data_seen++;
    data_in_window += window_on;
  endtask

  always @(negedge tx_clk) begin
    if (tx_valid === 1'b1 && !$isunknown(tx_data)) begin
      if (tx_data[31:0] == SYNC_FIELD) begin
        // A self-framed fill block is cut short where the first descriptor
        // realigns the output, which may happen only before the window
        if (out_index > 0 && (window_on || !fill_prefix(out_index))) begin
          fail($sformatf("block with header %h cut after %0d words", block[0], out_index));
        end
        out_index = 0;
      end
      if (out_index < 0) begin
        unframed++;
      end else begin
        block[out_index] = tx_data;
        out_index++;
        if (out_index == BLOCK_WORDS) begin
          block_done();
          out_index = -1;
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

  // Poll one STATUS bit until it reads a value
  task automatic wait_status(input int bit_index, input bit value, input real timeout_ns, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    do begin
      reg_access(1'b0, ADDR_STATUS, '0, status);
    end while (status[bit_index] !== value && $realtime - start < timeout_ns);
    if (status[bit_index] !== value) begin
      fail($sformatf("%s: STATUS reads 0x%08h after %0.0f ns", what, status, timeout_ns));
    end else begin
      $display("%0.1f ns: %s, STATUS 0x%08h", $realtime, what, status);
    end
  endtask

  // End a run that hangs
  initial begin
    #(400000.0);
    fail("watchdog: the run did not end within 400 us");
    $display("BENCH FAIL: %0d errors", errors);
    $error("watchdog");
    $finish;
  end

  initial begin
    string load_name;
    string load_path;
    string fill_path;
    string expected_path;
    string vcd_path;
    int settle_blocks;
    int window_blocks;
    real window_start;
    real window_end;
    logic [31:0] unused;

    // Read the stimulus
    if (!$value$plusargs("load=%s", load_name) || !$value$plusargs("words=%s", load_path) ||
        !$value$plusargs("fill=%s", fill_path) || !$value$plusargs("vcd=%s", vcd_path)) begin
      fail("give +load=, +words=, +fill= and +vcd=");
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = "";
    end
    if (!$value$plusargs("settle_blocks=%d", settle_blocks)) begin
      settle_blocks = 4;
    end
    if (!$value$plusargs("window_blocks=%d", window_blocks)) begin
      window_blocks = 16;
    end
    read_words(fill_path, fill_words);
    read_words(load_path, load_words);
    if (expected_path != "") begin
      read_words(expected_path, expected_words);
    end
    load_blocks = load_words.size() / BLOCK_WORDS;
    expected_blocks = expected_words.size() / BLOCK_WORDS;
    $display("Load %s: %0d blocks in a loop, %0d expected data blocks, %0d settling and %0d measured blocks",
             load_name, load_blocks, expected_blocks, settle_blocks, window_blocks);
    if (fill_words.size() != BLOCK_WORDS || load_blocks == 0 || load_words.size() % BLOCK_WORDS != 0) begin
      fail("the word files hold no whole fill block or no whole load block");
      $display("BENCH FAIL: %0d errors", errors);
      $error("no stimulus");
      $finish;
    end

    // Reset every domain, then release
    #(10 * BC_PERIOD);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    trst_n = 1'b1;

    // Lock on fill, then turn FEC on with the hop rewrite
    wait_status(0, 1'b1, 20000.0, "locked on fill");
    reg_access(1'b1, ADDR_CONTROL, 32'h3, unused);
    wait_status(1, 1'b1, 60000.0, "FEC on");

    // Play the load until the pipeline is full, then record the window
    @(negedge core_clk);
    load_on = 1'b1;
    wait (load_blocks_played == 1);
    repeat (settle_blocks * BLOCK_WORDS) @(posedge core_clk);
    window_start = $realtime;
    window_on = 1'b1;
    $display("%0.1f ns: window opens, %0d data and %0d fill blocks out so far", $realtime, data_seen, fill_seen);
    $dumpfile(vcd_path);
    $dumpvars(1, dut);
    repeat (window_blocks * BLOCK_WORDS) @(posedge core_clk);
    window_end = $realtime;
    $dumpflush;
    $dumpoff;
    window_on = 1'b0;
    $display("WINDOW %0d %0d ps", longint'(window_start * 1000.0), longint'(window_end * 1000.0));

    // Judge the window: sustained data with FEC, or fill alone
    $display("Window of %0.1f ns: %0d data and %0d fill blocks out, %0d words outside a block",
             window_end - window_start, data_in_window, fill_in_window, unframed);
    if (fec_pwr_en !== 1'b1 || fec_pwr_ok !== 1'b1) begin
      fail("the FEC domain was switched off during the run");
    end
    if (expected_blocks > 0) begin
      if (fill_in_window != 0) begin
        fail($sformatf("%0d fill blocks left in the window of a sustained load", fill_in_window));
      end
      if (data_in_window < window_blocks - 1) begin
        fail($sformatf("%0d data blocks left in a window of %0d blocks", data_in_window, window_blocks));
      end
    end else begin
      if (data_seen != 0) begin
        fail($sformatf("%0d data blocks left an idle link", data_seen));
      end
      if (fill_in_window < window_blocks - 1) begin
        fail($sformatf("%0d fill blocks left in a window of %0d blocks", fill_in_window, window_blocks));
      end
    end
    if (unframed != 0) begin
      fail($sformatf("%0d words left outside a block", unframed));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("activity run failed");
    end
    $finish;
  end

endmodule
