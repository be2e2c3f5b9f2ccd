// Retimer top-level testbench
//
// Runs from the project root, one test a run: +test=NAME, with NAME one of
// workload bypass uncorrectable fill modes resets backchannel registers
// mbist jtag align power. +period_ns=N sets the core_clk period.

`timescale 1ns/1ps

module rtmr_tb;
  import rtmr_pkg::*;
  import rtmr_tb_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_LATENCY = 12'h003;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h011;
  localparam logic [11:0] ADDR_DATA_BLOCKS = 12'h020;
  localparam logic [11:0] ADDR_FILL_BLOCKS = 12'h021;
  localparam logic [11:0] ADDR_CORRECTED = 12'h022;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h023;
  localparam logic [11:0] ADDR_LOCK_LOSSES = 12'h024;
  localparam logic [11:0] ADDR_FORCED_SWITCHES = 12'h025;
  localparam logic [11:0] ADDR_LOST_BLOCKS = 12'h026;
  localparam logic [11:0] ADDR_SLIPS = 12'h028;
  localparam logic [11:0] ADDR_SENT_BLOCKS = 12'h029;
  localparam logic [11:0] ADDR_BC_FORWARDED = 12'h030;
  localparam logic [11:0] ADDR_BC_CRC_ERRORS = 12'h031;
  localparam logic [11:0] ADDR_BC_DROPS = 12'h032;
  localparam logic [11:0] ADDR_LOCAL_SENT = 12'h033;
  localparam logic [11:0] ADDR_LOCAL_DROPS = 12'h034;
  localparam logic [11:0] ADDR_LOCAL_DATA = 12'h038;
  localparam logic [11:0] ADDR_LOCAL_END = 12'h039;
  localparam logic [11:0] ADDR_LOCAL_STATUS = 12'h03A;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h041;

  // STATUS bits
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_FEC_PATH = 1;
  localparam int STATUS_CORE_RESET = 5;
  localparam int STATUS_TX_RESET = 6;
  localparam int STATUS_SNAPSHOT_BUSY = 7;
  localparam int STATUS_BIST_BUSY = 8;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1000_4D53;

  localparam int SETTLE_CYCLES = 64;
  localparam int MARCH_CYCLES = 2 * 10 * 256;
  localparam int LATENCY_LIMIT = 240;
  localparam int SLIP_WINDOW_WORDS = 6;
  localparam int PARAMS_FEC_DELAY = 202;
  localparam int CONFIG_ARRIVAL_CYCLES = 12;

  // Ports
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [63:0]            rx_data = '0;
  logic                   rx_valid = 1'b0;
  logic                   tx_clk = 1'b0;
  logic                   tx_rst_n = 1'b0;
  wire  [63:0]            tx_data;
  wire                    tx_valid;
  logic                   bc_clk = 1'b0;
  logic                   bc_rst_n = 1'b0;
  logic [15:0]            bc_rx_data = '0;
  logic                   bc_rx_valid = 1'b0;
  logic                   bc_rx_last = 1'b0;
  wire  [15:0]            bc_tx_data;
  wire                    bc_tx_valid;
  wire                    bc_tx_last;
  logic                   reg_req = 1'b0;
  logic                   reg_write = 1'b0;
  logic [11:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  wire                    fec_pwr_en;
  wire                    fec_pwr_ok;
  logic                   tck = 1'b0;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  wire                    tdo;
  logic                   trst_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .fec_pwr_ok (fec_pwr_ok),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_folder = "tests/cases";
  real   core_period = 7.2727;
  real   tx_period = 7.2727;
  real   tx_phase = 2.7;
  real   watchdog_ns = 2.0e6;
  int    errors = 0;
  bit    checks_on = 1'b0;
  bit    trace = 1'b0;

  // Report progress
  function automatic void note(input string text);
    $display("%11.1f ns  %s", $realtime, text);
  endfunction

  // Report a failed check and stop after too many
  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    if (errors >= 10) begin
      $error("%0d checks failed", errors);
      $finish;
    end
  endfunction

  // Compare a value and report a mismatch
  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    if (seen != wanted)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted, wanted));
  endfunction

  // Clocks
  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(tx_phase);
        forever begin
          #(tx_period / 2.0);
          tx_clk = ~tx_clk;
        end
      end
      begin
        #3.1;
        forever begin
          #40.0;
          bc_clk = ~bc_clk;
        end
      end
      begin
        #11.3;
        forever begin
          #20.0;
          tck = ~tck;
        end
      end
    join_none
  endtask

  // Stop a run that hangs
  task automatic watchdog();
    fork
      forever begin
        #10000.0;
        if ($realtime > watchdog_ns) begin
          fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
          $error("watchdog");
          $finish;
        end
      end
    join_none
  endtask

  // Supply switch model

  int  supply_rise_cycles = 40;
  int  supply_fall_cycles = 40;
  int  supply_count = 0;
  bit  supply_good = 1'b0;
  bit  supply_glitch = 1'b0;
  real supply_ok_rise = -1.0;
  real supply_ok_fall = -1.0;
  real supply_en_rise = -1.0;
  bit  supply_freeze_watch = 1'b0;

  assign fec_pwr_ok = supply_good & ~supply_glitch;

  // Follow fec_pwr_en after the rise or fall delay
  always @(negedge core_clk) begin
    if ((fec_pwr_en === 1'b1) != supply_good) begin
      supply_count++;
      if (supply_count >= (supply_good ? supply_fall_cycles : supply_rise_cycles)) begin
        supply_good = ~supply_good;
        supply_count = 0;
      end
    end else begin
      supply_count = 0;
    end
  end

  always @(posedge fec_pwr_ok)
    supply_ok_rise = $realtime;

  always @(negedge fec_pwr_ok)
    supply_ok_fall = $realtime;

  // Never ask for the supply while its power-good is still up
  always @(posedge fec_pwr_en) begin
    supply_en_rise = $realtime;
    if (checks_on && fec_pwr_ok !== 1'b0)
      fail("fec_pwr_en rose while fec_pwr_ok was still 1 (stale power-good)");
  end

  // Hold the switch request while test_mode freezes the power controller
  always @(fec_pwr_en)
    if (supply_freeze_watch)
      fail("fec_pwr_en changed while test_mode was 1");

  // Vectors

  word_t fill_words[$];
  word_t rx_idle_words[$];
  forward_case cases[$];

  // Read the fill block
  task automatic load_fill();
    if (read_words({case_folder, "/fill.hex"}, fill_words) != BLOCK) begin
      fail({"cannot read 120 words from ", case_folder, "/fill.hex"});
      end_run();
    end
    if (fill_words[0][31:0] !== SYNC_FIELD) begin
      fail("fill.hex does not start with the sync field");
      end_run();
    end
    rx_idle_words = fill_words;
  endtask

  // Load a forward case and return its number
  function automatic int load_case(input string name, input bit whole_blocks);
    forward_case item;
    item = new(name);
    if (!item.load(case_folder)) begin
      fail(item.error);
      return -1;
    end
    if (whole_blocks && !item.find_blocks(fill_words[0], SYNC_FIELD)) begin
      fail(item.error);
      return -1;
    end
    cases.push_back(item);
    note($sformatf("case %s: %0d rx words, %0d data blocks", name, item.rx.size(),
                   item.fec.size() / BLOCK));
    return cases.size() - 1;
  endfunction

  // Receive driver: one word a core_clk cycle, whole blocks

  word_t rx_words[$];
  int    rx_tags[$];
  bit    rx_idle_fill = 1'b1;
  bit    rx_idle_aligned = 1'b1;
  int    rx_tag_now = -1;
  int    rx_fill_played = 0;
  int    rx_data_played = 0;

  // Expected data blocks in the order they were played
  int    expect_case[$];
  int    expect_index[$];
  real   expect_time[$];
  int    expect_pending[$];

  // Drive on the falling edge; the rising edge samples
  always @(negedge core_clk) begin
    if (rx_words.size() == 0 && rx_idle_fill)
      queue_idle();
    if (rx_words.size() > 0) begin
      rx_data = rx_words.pop_front();
      rx_valid = 1'b1;
      rx_tag_now = rx_tags.pop_front();
    end else begin
      rx_data = '0;
      rx_valid = 1'b0;
      rx_tag_now = -1;
    end
  end

  // Stamp word 0 of every data block with the edge that samples it
  always @(posedge core_clk) begin
    if (trace && rx_tag_now != -1)
      note($sformatf("rx word 0 of a %s block %s", rx_tag_now >= 0 ? "data" : "fill",
                     rx_tag_now >= 0 ? $sformatf("%0d of %s", expect_index[rx_tag_now],
                                                 cases[expect_case[rx_tag_now]].name) : ""));
    if (rx_tag_now >= 0) begin
      expect_time[rx_tag_now] = $realtime;
      rx_data_played++;
    end else if (rx_tag_now == -2) begin
      rx_fill_played++;
    end
    rx_tag_now = -1;
  end

  function automatic void queue_fill_block();
    for (int i = 0; i < BLOCK; i++) begin
      rx_words.push_back(fill_words[i]);
      rx_tags.push_back(i == 0 ? -2 : -1);
    end
  endfunction

  // Idle: fill blocks, or the steady tail of a slipped stream
  function automatic void queue_idle();
    foreach (rx_idle_words[i]) begin
      rx_words.push_back(rx_idle_words[i]);
      rx_tags.push_back(i == 0 && rx_idle_aligned ? -2 : -1);
    end
  endfunction

  // Add an expected data block; return its entry
  function automatic int add_expect(input int case_id, input int index);
    expect_case.push_back(case_id);
    expect_index.push_back(index);
    expect_time.push_back(-1.0);
    expect_pending.push_back(expect_case.size() - 1);
    return expect_case.size() - 1;
  endfunction

  // Queue block b of a case once at most two blocks wait ahead of it
  task automatic play_block(input int case_id, input int b);
    forward_case item;
    int entry;
    item = cases[case_id];
    while (rx_words.size() > 2 * BLOCK)
      @(negedge core_clk);
    entry = item.block_is_fill[b] ? -2 : add_expect(case_id, item.block_data[b]);
    for (int i = 0; i < BLOCK; i++) begin
      rx_words.push_back(item.rx[item.block_first[b] + i]);
      rx_tags.push_back(i == 0 ? entry : -1);
    end
  endtask

  task automatic play_fill_block();
    while (rx_words.size() > 2 * BLOCK)
      @(negedge core_clk);
    queue_fill_block();
  endtask

  // Queue a slipped case as it stands, then repeat its last 120 words,
  // which lie inside its two closing fill blocks, so that the phase holds
  function automatic bit play_raw_then_idle(input int case_id);
    forward_case item;
    int first;
    int blocks;
    int cut;
    int resume;
    int blocks_before;
    int start;
    int last_start;
    int data;
    int tags[];
    string types;
    item = cases[case_id];
    first = item.get("first_block_word", -1);
    blocks = item.get("blocks", -1);
    cut = item.get("cut_word", -1);
    resume = item.get("resume_word", -1);
    types = item.text("block_types");
    if (first < 0 || blocks < 2 || types.len() != blocks || (cut >= 0 && resume < 0)) begin
      fail({item.name, ": metadata does not give the block positions"});
      return 0;
    end
    blocks_before = cut >= 0 ? (cut - first) / BLOCK : blocks;
    tags = new[item.rx.size()];
    foreach (tags[i])
      tags[i] = -1;
    data = 0;
    last_start = 0;
    for (int b = 0; b < blocks; b++) begin
      start = b < blocks_before ? first + b * BLOCK : resume + (b - blocks_before) * BLOCK;
      if (types[b] == "D") begin
        tags[start] = add_expect(case_id, data);
        data++;
      end
      last_start = start;
    end
    if (data * BLOCK != item.fec.size()) begin
      fail({item.name, ": block_types and the expectation disagree"});
      return 0;
    end
    if (types[blocks - 1] != "F" || types[blocks - 2] != "F" || last_start + BLOCK >= item.rx.size()) begin
      fail({item.name, ": the stream does not end in two whole fill blocks"});
      return 0;
    end
    for (int i = 0; i < BLOCK - 1; i++) begin
      if (item.rx[last_start - BLOCK + 1 + i] !== item.rx[last_start + 1 + i]) begin
        fail({item.name, ": the closing fill blocks do not repeat"});
        return 0;
      end
    end
    for (int i = 0; i <= last_start; i++) begin
      rx_words.push_back(item.rx[i]);
      rx_tags.push_back(tags[i]);
    end
    rx_idle_words.delete();
    for (int i = last_start - BLOCK + 1; i <= last_start; i++)
      rx_idle_words.push_back(item.rx[i]);
    rx_idle_aligned = 1'b0;
    rx_idle_fill = 1'b1;
    return 1;
  endfunction

  // Queue blocks of a case (or fill blocks, given as -1) as one serial
  // stream after a short lead-in, at a bit offset that grows by extra_bits
  // from word jump_word on, so that extra_bits bits repeat there. The last
  // block must be fill, and the idle stream continues it at the new offset.
  function automatic bit play_jump(input int case_id, input int blocks[$], input int offset_bits,
                                   input int jump_word, input int extra_bits);
    forward_case item;
    word_t line[$];
    int tags[$];
    word_t previous;
    int shift;
    int entry;
    item = cases[case_id];
    if (blocks.size() == 0 || blocks[blocks.size() - 1] >= 0 ||
        offset_bits + extra_bits > 63 || offset_bits < 0 || extra_bits < 0) begin
      fail("play_jump: the stream must end in a fill block and stay within one word of offset");
      return 0;
    end
    for (int i = BLOCK - 20; i < BLOCK; i++) begin
      line.push_back(fill_words[i]);
      tags.push_back(-1);
    end
    foreach (blocks[k]) begin
      if (blocks[k] < 0 || item.block_is_fill[blocks[k]])
        entry = -2;
      else
        entry = add_expect(case_id, item.block_data[blocks[k]]);
      for (int i = 0; i < BLOCK; i++) begin
        line.push_back(blocks[k] < 0 ? fill_words[i] : item.rx[item.block_first[blocks[k]] + i]);
        tags.push_back(i == 0 ? entry : -1);
      end
    end
    previous = '0;
    shift = offset_bits;
    foreach (line[w]) begin
      shift = w < jump_word ? offset_bits : offset_bits + extra_bits;
      rx_words.push_back((line[w] << shift) | (previous >> (64 - shift)));
      rx_tags.push_back(tags[w]);
      previous = line[w];
    end
    rx_idle_words.delete();
    for (int i = 0; i < BLOCK; i++)
      rx_idle_words.push_back((fill_words[i] << shift) |
                              (fill_words[(i + BLOCK - 1) % BLOCK] >> (64 - shift)));
    rx_idle_aligned = 1'b0;
    rx_idle_fill = 1'b1;
    return 1;
  endfunction

  // Wait until the receive queue has run dry
  task automatic wait_rx_idle();
    while (rx_words.size() > 0)
      @(negedge core_clk);
  endtask

  // Background traffic: blocks of a case in order, looping
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_case = -1;
  int traffic_next = 0;
  bit traffic_data_only = 1'b0;
  int traffic_fill_every = 0;
  int traffic_fill_pending = 0;
  int traffic_since_fill = 0;

  initial begin : traffic
    forever begin
      wait (traffic_on);
      traffic_busy = 1'b1;
      if (traffic_fill_pending > 0) begin
        play_fill_block();
        traffic_fill_pending--;
      end else begin
        forward_case item;
        int b;
        item = cases[traffic_case];
        b = traffic_next;
        traffic_next = (b + 1) % item.block_first.size();
        if (!(item.block_is_fill[b] && traffic_data_only)) begin
          play_block(traffic_case, b);
          if (!item.block_is_fill[b] && traffic_fill_every > 0) begin
            traffic_since_fill++;
            if (traffic_since_fill >= traffic_fill_every) begin
              traffic_fill_pending = 2;
              traffic_since_fill = 0;
            end
          end
        end
      end
      traffic_busy = 1'b0;
    end
  end

  // Stop the traffic after the block being queued
  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_busy)
      @(negedge core_clk);
  endtask

  // Transmit monitor: block framing, fill, data against expectations

  localparam int VARIANT_FEC = 0;
  localparam int VARIANT_BYPASS = 1;

  bit    tx_monitor_on = 1'b0;
  bit    accept_fec = 1'b1;
  bit    accept_bypass = 1'b0;
  int    allow_skip = 0;
  bit    tolerate_broken = 1'b0;
  bit    tolerate_slip = 1'b0;
  int    slip_damaged = 0;
  bit    tx_started = 1'b0;
  int    tx_reset_cuts = 0;
  bit    skip_unexpected = 1'b0;
  int    unexpected_skipped = 0;
  int    unexpected_words = 0;
  bit    only_fill = 1'b0;
  int    latency_expected = -1;
  real   tx_last_edge = 0.0;
  word_t tx_block[BLOCK];
  int    tx_count = 0;
  bit    tx_fill_so_far = 1'b0;
  real   tx_block_time = 0.0;

  // Results
  int    tx_fill_blocks = 0;
  int    tx_data_blocks = 0;
  int    tx_aborted_fill = 0;
  int    tx_broken = 0;
  int    tx_unframed = 0;
  int    lost_entries[$];
  int    match_entry[$];
  int    match_variant[$];
  real   match_time[$];
  int    match_latency[$];
  int    variant_changes = 0;
  int    last_variant = -1;

  always @(posedge tx_clk)
    tx_last_edge = $realtime;

  always @(negedge tx_clk)
    if (tx_monitor_on)
      tx_take(tx_valid, tx_data);

  // tx_valid stays high from the first word after a tx reset until the next
  always @(negedge tx_rst_n)
    tx_started = 1'b0;

  function automatic void tx_take(input logic valid, input word_t word);
    if (valid !== 1'b1) begin
      if (tx_rst_n !== 1'b1 || !tx_started) begin
        if (tx_count > 0)
          tx_reset_cuts++;
        tx_count = 0;
        return;
      end
      fail("tx_valid fell while tx_rst_n is released");
      tx_started = 1'b0;
      if (tx_count > 0)
        tx_cut();
      return;
    end
    tx_started = 1'b1;
    if ($isunknown(word)) begin
      fail("tx_data unknown while tx_valid is 1");
      return;
    end
    if (tx_count == 0) begin
      if (word[31:0] == SYNC_FIELD) begin
        tx_start(word);
      end else begin
        tx_unframed++;
        if (skip_unexpected)
          unexpected_words++;
        else
          fail($sformatf("word on tx_data outside a block: %h", word));
      end
      return;
    end
    if (word[31:0] == SYNC_FIELD && !(tx_fill_so_far && word == fill_words[tx_count])) begin
      tx_cut();
      tx_start(word);
      return;
    end
    tx_block[tx_count] = word;
    tx_fill_so_far = tx_fill_so_far && word == fill_words[tx_count];
    tx_count++;
    if (tx_count == BLOCK) begin
      tx_count = 0;
      tx_classify();
    end
  endfunction

  function automatic void tx_start(input word_t word);
    tx_block[0] = word;
    tx_count = 1;
    tx_fill_so_far = word == fill_words[0];
    tx_block_time = tx_last_edge;
  endfunction

  // A block ended before its 120 words
  function automatic void tx_cut();
    if (tx_fill_so_far) begin
      tx_aborted_fill++;
    end else if (!(tolerate_slip && slip_broken(tx_count))) begin
      tx_broken++;
      if (!tolerate_broken)
        fail($sformatf("block on tx_data cut short after %0d words", tx_count));
    end
    tx_count = 0;
  endfunction

  // A block broken by a slip: the next expected block up to a word, fill
  // words from there on; the expected block counts as lost
  function automatic bit slip_broken(input int count);
    forward_case item;
    int entry;
    int first;
    int prefix;
    bit rest_fill;
    if (expect_pending.size() == 0)
      return 0;
    entry = expect_pending[0];
    item = cases[expect_case[entry]];
    first = expect_index[entry] * BLOCK;
    for (int variant = 0; variant < 2; variant++) begin
      if ((variant == VARIANT_FEC && !accept_fec) || (variant == VARIANT_BYPASS && !accept_bypass))
        continue;
      prefix = 0;
      while (prefix < count && tx_block[prefix] ===
             (variant == VARIANT_FEC ? item.fec[first + prefix] : item.byp[first + prefix]))
        prefix++;
      if (prefix == 0)
        continue;
      rest_fill = 1'b1;
      for (int i = prefix; i < count; i++)
        if (tx_block[i] !== fill_words[i])
          rest_fill = 1'b0;
      if (rest_fill) begin
        void'(expect_pending.pop_front());
        lost_entries.push_back(entry);
        slip_damaged++;
        note($sformatf("data block %0d of %s broken by a slip after %0d words",
                       expect_index[entry], item.name, prefix));
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit block_matches(input int entry, input int variant);
    forward_case item;
    int first;
    item = cases[expect_case[entry]];
    first = expect_index[entry] * BLOCK;
    for (int i = 0; i < BLOCK; i++) begin
      if (variant == VARIANT_FEC && tx_block[i] !== item.fec[first + i])
        return 0;
      if (variant == VARIANT_BYPASS && tx_block[i] !== item.byp[first + i])
        return 0;
    end
    return 1;
  endfunction

  // Classify a whole block: fill, or the next expected data block
  function automatic void tx_classify();
    int entry;
    int variant;
    int found;
    if (trace)
      note($sformatf("tx block %s, word 0 %h", tx_fill_so_far ? "fill" : "data", tx_block[0]));
    if (tx_fill_so_far) begin
      tx_fill_blocks++;
      if (skip_unexpected && (unexpected_skipped > 0 || unexpected_words > 0))
        skip_unexpected = 1'b0;
      return;
    end
    tx_data_blocks++;
    if (only_fill) begin
      fail("data block on tx_data where only fill may leave");
      return;
    end
    found = -1;
    variant = -1;
    for (int k = 0; k <= allow_skip && k < expect_pending.size(); k++) begin
      entry = expect_pending[k];
      if (accept_fec && block_matches(entry, VARIANT_FEC))
        variant = VARIANT_FEC;
      else if (accept_bypass && block_matches(entry, VARIANT_BYPASS))
        variant = VARIANT_BYPASS;
      if (variant >= 0) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      if (tolerate_slip && slip_broken(BLOCK))
        return;
      if (skip_unexpected) begin
        unexpected_skipped++;
        note($sformatf("data block not in the expectation passed over, word 0 %h", tx_block[0]));
        return;
      end
      if (tolerate_broken)
        tx_broken++;
      else
        report_mismatch();
      return;
    end
    for (int k = 0; k < found; k++) begin
      entry = expect_pending.pop_front();
      lost_entries.push_back(entry);
      note($sformatf("expected data block %0d of %s did not leave", expect_index[entry],
                     cases[expect_case[entry]].name));
    end
    entry = expect_pending.pop_front();
    record_match(entry, variant);
  endfunction

  function automatic void record_match(input int entry, input int variant);
    int latency;
    latency = -1;
    if (expect_time[entry] >= 0.0) begin
      latency = $rtoi((tx_block_time - expect_time[entry]) / core_period + 0.5);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d core cycles is above %0d", latency, LATENCY_LIMIT));
      if (latency_expected >= 0 && latency != latency_expected)
        fail($sformatf("latency %0d core cycles, expected %0d", latency, latency_expected));
    end
    if (last_variant >= 0 && variant != last_variant) begin
      variant_changes++;
      note($sformatf("blocks now leave %s", variant == VARIANT_FEC ? "corrected" : "bypassed"));
    end
    last_variant = variant;
    match_entry.push_back(entry);
    match_variant.push_back(variant);
    match_time.push_back(tx_block_time);
    match_latency.push_back(latency);
  endfunction

  // Say how a data block differs from the head of the expectations
  function automatic void report_mismatch();
    forward_case item;
    int entry;
    int first;
    int fec_words;
    int byp_words;
    int fec_first;
    int byp_first;
    int either_words;
    if (expect_pending.size() == 0) begin
      fail($sformatf("unexpected data block on tx_data, word 0 %h", tx_block[0]));
      return;
    end
    entry = expect_pending[0];
    item = cases[expect_case[entry]];
    first = expect_index[entry] * BLOCK;
    fec_words = 0;
    byp_words = 0;
    fec_first = -1;
    byp_first = -1;
    either_words = 0;
    for (int i = 0; i < BLOCK; i++) begin
      if (tx_block[i] === item.fec[first + i] || tx_block[i] === item.byp[first + i])
        either_words++;
      if (tx_block[i] === item.fec[first + i])
        fec_words++;
      else if (fec_first < 0)
        fec_first = i;
      if (tx_block[i] === item.byp[first + i])
        byp_words++;
      else if (byp_first < 0)
        byp_first = i;
    end
    if (either_words == BLOCK && fec_words < BLOCK && byp_words < BLOCK) begin
      fail($sformatf("data block %0d of %s left partly corrected and partly bypassed",
                     expect_index[entry], item.name));
      return;
    end
    if (accept_fec)
      fail($sformatf("data block %0d of %s: %0d of 120 words as corrected, first difference word %0d: %h, expected %h",
                     expect_index[entry], item.name, fec_words, fec_first, tx_block[fec_first],
                     item.fec[first + fec_first]));
    if (accept_bypass)
      fail($sformatf("data block %0d of %s: %0d of 120 words as bypassed, first difference word %0d: %h, expected %h",
                     expect_index[entry], item.name, byp_words, byp_first, tx_block[byp_first],
                     item.byp[first + byp_first]));
  endfunction

  // Wait until every expected block has left, or fail
  task automatic wait_delivered(input real timeout_ns);
    real start;
    start = $realtime;
    while (expect_pending.size() > 0 && $realtime - start < timeout_ns)
      @(negedge core_clk);
    if (expect_pending.size() > 0)
      fail($sformatf("%0d expected data blocks never left, the first block %0d of %s",
                     expect_pending.size(), expect_index[expect_pending[0]],
                     cases[expect_case[expect_pending[0]]].name));
  endtask

  // Wait for whole blocks on tx_data
  task automatic wait_tx_blocks(input int count);
    int target;
    target = tx_fill_blocks + tx_data_blocks + count;
    while (tx_fill_blocks + tx_data_blocks < target)
      @(negedge tx_clk);
  endtask

  // Register port driver

  bit  reg_busy = 1'b0;
  int  reg_acks = 0;
  int  reg_accesses = 0;
  int  reg_timeout_cycles = 200;
  real reg_idle_at = -1.0;
  real reg_ack_time = 0.0;
  bit  reg_monitor_on = 1'b0;

  // Count every acknowledge, and none while bc_clk logic is in reset
  always @(negedge bc_clk) begin
    if (reg_monitor_on && reg_ack === 1'b1) begin
      reg_acks++;
      if (bc_rst_n !== 1'b1)
        fail("reg_ack while bc_rst_n is asserted");
    end
  end

  // One access: request held until the acknowledge, dropped in the cycle
  // after it, and low for one cycle before the next; starts at once when
  // the caller is on a falling edge of bc_clk
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit now = 1'b0,
                            input bit prompt = 1'b1);
    int cycles;
    while (reg_busy)
      @(negedge bc_clk);
    reg_busy = 1'b1;
    if (!now && $realtime != reg_idle_at)
      @(negedge bc_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    rdata = '0;
    forever begin
      @(negedge bc_clk);
      cycles++;
      if (reg_ack === 1'b1)
        break;
      if (cycles > reg_timeout_cycles) begin
        fail($sformatf("no reg_ack within %0d bc_clk cycles for %s of 0x%03h",
                       reg_timeout_cycles, write ? "a write" : "a read", addr));
        break;
      end
    end
    reg_ack_time = $realtime;
    if (prompt && cycles > 4)
      fail($sformatf("reg_ack after %0d cycles for 0x%03h, more than 4", cycles, addr));
    rdata = reg_rdata;
    if (!write && $isunknown(rdata))
      fail($sformatf("reg_rdata unknown for a read of 0x%03h", addr));
    @(negedge bc_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack longer than one cycle for 0x%03h", addr));
    reg_req = 1'b0;
    reg_accesses++;
    @(negedge bc_clk);
    if (reg_acks != reg_accesses) begin
      fail($sformatf("%0d reg_ack pulses for %0d accesses", reg_acks, reg_accesses));
      reg_acks = reg_accesses;
    end
    reg_idle_at = $realtime;
    reg_busy = 1'b0;
  endtask

  task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data, input bit now = 1'b0,
                        input bit prompt = 1'b1);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, now, prompt);
  endtask

  task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data, input bit now = 1'b0,
                        input bit prompt = 1'b1);
    reg_access(1'b0, addr, '0, data, now, prompt);
  endtask

  // Read and compare under a mask
  task automatic reg_check(input logic [11:0] addr, input logic [31:0] wanted,
                           input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_rd(addr, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, value, wanted, mask));
  endtask

  // Poll a STATUS bit until it takes a value
  task automatic wait_status(input int bit_index, input bit value, input real timeout_ns,
                             input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      reg_rd(ADDR_STATUS, status);
      if (status[4:2] == 3'd7)
        fail("STATUS.power_state reads 7, a code that is not used");
      if (status[bit_index] === value)
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns", what, bit_index, value,
                       timeout_ns));
        break;
      end
      repeat (4) @(negedge bc_clk);
    end
  endtask

  // Capture every counter
  task automatic snapshot();
    reg_wr(ADDR_SNAPSHOT, 32'h1);
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 20000.0, "snapshot");
  endtask

  task automatic counter_check(input logic [11:0] addr, input int wanted, input string what);
    logic [31:0] value;
    reg_rd(addr, value);
    expect_equal(what, value, wanted & 16'hFFFF);
  endtask

  // Ask for FEC and wait until blocks are tagged for it
  task automatic fec_on(input real timeout_ns = 60000.0);
    note("CONTROL.fec_request = 1");
    reg_wr(ADDR_CONTROL, 32'h3);
    wait_status(STATUS_FEC_PATH, 1'b1, timeout_ns, "FEC on");
    note("STATUS.fec_path = 1");
  endtask

  task automatic fec_off(input real timeout_ns = 60000.0);
    note("CONTROL.fec_request = 0");
    reg_wr(ADDR_CONTROL, 32'h2);
    wait_status(STATUS_FEC_PATH, 1'b0, timeout_ns, "FEC off");
    note("STATUS.fec_path = 0");
  endtask

  // JTAG driver

  // One tck cycle: drive on the falling edge, sample tdo on the rising one
  task automatic jtag_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_reset_tms();
    logic unused;
    repeat (5) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // Shift a register from Run-Test/Idle and back; captured bits come out first
  task automatic jtag_shift(input bit instruction, input logic [63:0] data_in, input int length,
                            output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    jtag_step(1'b1, 1'b0, bit_out);
    if (instruction)
      jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    jtag_shift(1'b1, {60'b0, code}, 4, out);
    captured = out[3:0];
  endtask

  task automatic jtag_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    jtag_shift(1'b0, data_in, length, data_out);
  endtask

  // Back-channel driver and monitor

  bit          bc_monitor_on = 1'b0;
  logic [16:0] bc_packet[$];
  logic [16:0] bc_far_expect[$];
  int          bc_far_lengths[$];
  logic [16:0] bc_local_expect[$];
  int          bc_local_lengths[$];
  int          bc_far_seen = 0;
  int          bc_local_seen = 0;

  // Far queue level as the merge rule counts it: words held, the packet
  // being received and the unsent words of the packet being sent
  localparam int BC_QUEUE_WORDS = 256;
  localparam int BC_LONGEST = 64;
  localparam int BC_RULE_SLACK = 6;
  bit          bc_rule_check = 1'b0;
  int          bc_far_level = 0;
  int          bc_far_receiving = 0;
  logic [15:0] bc_far_crc = 16'hFFFF;
  int          bc_reply_margin = BC_QUEUE_WORDS;
  real         bc_reply_closed[$];
  real         bc_reply_wait = 0.0;

  always @(posedge bc_clk) begin
    if (bc_rule_check && bc_rx_valid === 1'b1) begin
      if (bc_far_receiving < BC_LONGEST)
        bc_far_level++;
      bc_far_receiving++;
      bc_far_crc = crc16_word(bc_far_crc, bc_rx_data);
      if (bc_rx_last === 1'b1) begin
        if (bc_far_receiving > BC_LONGEST || bc_far_crc != 16'h0000)
          bc_far_level -= (bc_far_receiving > BC_LONGEST) ? BC_LONGEST : bc_far_receiving;
        bc_far_receiving = 0;
        bc_far_crc = 16'hFFFF;
      end
    end
  end

  always @(negedge bc_clk) begin
    if (bc_monitor_on) begin
      if (bc_tx_valid === 1'b1) begin
        if (bc_rule_check)
          bc_merge_word();
        bc_packet.push_back({bc_tx_last, bc_tx_data});
        if (bc_tx_last === 1'b1)
          bc_packet_done();
      end else if (bc_packet.size() > 0) begin
        fail($sformatf("bc_tx_valid fell after %0d words of a packet", bc_packet.size()));
        bc_packet.delete();
      end
    end
  end

  // A far-end word leaves the queue; a local reply may start only with room
  // for itself, its CRC word and one longest packet, less the words that
  // can arrive between the choice and its first word on bc_tx
  function automatic void bc_merge_word();
    logic [15:0] first;
    int length;
    int margin;
    first = bc_packet.size() > 0 ? bc_packet[0][15:0] : bc_tx_data;
    if (first[15:8] == 8'hFA) begin
      bc_far_level--;
    end else if (bc_packet.size() == 0 && bc_local_lengths.size() > 0) begin
      length = bc_local_lengths[0] - 1;
      margin = BC_QUEUE_WORDS - bc_far_level - (length + 1 + BC_LONGEST);
      if (trace)
        note($sformatf("local reply of %0d words starts, far queue level %0d", length, bc_far_level));
      if (bc_reply_closed.size() > 0 && $realtime - bc_reply_closed[0] > bc_reply_wait)
        bc_reply_wait = $realtime - bc_reply_closed[0];
      if (bc_reply_closed.size() > 0)
        void'(bc_reply_closed.pop_front());
      if (margin < bc_reply_margin)
        bc_reply_margin = margin;
      if (margin < -BC_RULE_SLACK)
        fail($sformatf("local reply of %0d words started with %0d far queue words free",
                       length, BC_QUEUE_WORDS - bc_far_level));
    end
  endfunction

  function automatic bit bc_packet_is(ref logic [16:0] expect_words[$], ref int lengths[$]);
    if (lengths.size() == 0 || lengths[0] != bc_packet.size())
      return 0;
    foreach (bc_packet[i])
      if (bc_packet[i] !== expect_words[i])
        return 0;
    return 1;
  endfunction

  // A packet left on bc_tx: check its CRC and take it from one of the two orders
  function automatic void bc_packet_done();
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bc_packet[i])
      crc = crc16_word(crc, bc_packet[i][15:0]);
    if (crc != 16'h0000)
      fail($sformatf("packet of %0d words on bc_tx with a bad CRC", bc_packet.size()));
    if (bc_packet_is(bc_far_expect, bc_far_lengths)) begin
      repeat (bc_far_lengths[0]) void'(bc_far_expect.pop_front());
      void'(bc_far_lengths.pop_front());
      bc_far_seen++;
    end else if (bc_packet_is(bc_local_expect, bc_local_lengths)) begin
      repeat (bc_local_lengths[0]) void'(bc_local_expect.pop_front());
      void'(bc_local_lengths.pop_front());
      bc_local_seen++;
    end else begin
      fail($sformatf("packet of %0d words on bc_tx, first word %05h, is neither the next far-end packet nor the next local reply",
                     bc_packet.size(), bc_packet[0]));
    end
    bc_packet.delete();
  endfunction

  // Split expected words into packets at the last flag
  function automatic void bc_expect_packets(input bc_item_t items[$], ref logic [16:0] words[$],
                                            ref int lengths[$]);
    int length;
    length = 0;
    foreach (items[i]) begin
      if (items[i].kind != BC_WORD)
        continue;
      words.push_back(items[i].value);
      length++;
      if (items[i].value[16]) begin
        lengths.push_back(length);
        length = 0;
      end
    end
  endfunction

  // Resets

  task automatic start_up(input bit idle_fill);
    rx_idle_fill = idle_fill;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    bc_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(negedge bc_clk);
    bc_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    checks_on = 1'b1;
    reg_monitor_on = 1'b1;
    tx_monitor_on = 1'b1;
    bc_monitor_on = 1'b1;
    note("resets released");
    repeat (4) @(negedge bc_clk);
    if (idle_fill) begin
      wait_status(STATUS_LOCKED, 1'b1, 20000.0, "lock on fill");
      note("receiver locked on fill");
    end
  endtask

  // Tests

  // Wait until a number of further data blocks have matched
  task automatic wait_matches(input int count, input real timeout_ns = 200000.0);
    int target;
    real start;
    target = match_entry.size() + count;
    start = $realtime;
    while (match_entry.size() < target && $realtime - start < timeout_ns)
      @(negedge tx_clk);
    if (match_entry.size() < target)
      fail($sformatf("only %0d of %0d further data blocks left tx_data in %0.0f ns",
                     match_entry.size() + count - target, count, timeout_ns));
  endtask

  // Every measured latency must be the same
  function automatic int latency_constant(input int from_match);
    int value;
    value = -1;
    for (int m = from_match; m < match_latency.size(); m++) begin
      if (match_latency[m] < 0)
        continue;
      if (value < 0)
        value = match_latency[m];
      else if (match_latency[m] != value)
        fail($sformatf("latency of block %0d is %0d core cycles, earlier blocks %0d", m,
                       match_latency[m], value));
    end
    return value;
  endfunction

  // Count matched blocks of one variant from a match on
  function automatic int matches_of(input int variant, input int from_match);
    int count;
    count = 0;
    for (int m = from_match; m < match_variant.size(); m++)
      if (match_variant[m] == variant)
        count++;
    return count;
  endfunction

  // Data bytes a core cycle over the longest run of back-to-back data blocks
  function automatic real sustained_bytes_per_cycle(input int case_id, output int run_blocks);
    forward_case item;
    int best_first;
    int best_length;
    int length;
    int first_hit;
    int last_hit;
    string types;
    item = cases[case_id];
    types = item.text("block_types");
    best_first = 0;
    best_length = 0;
    length = 0;
    for (int b = 0; b < types.len(); b++) begin
      if (types[b] == "D") begin
        length++;
        if (length > best_length) begin
          best_length = length;
          best_first = item.block_data[b - length + 1];
        end
      end else begin
        length = 0;
      end
    end
    run_blocks = best_length;
    first_hit = -1;
    last_hit = -1;
    foreach (match_entry[m]) begin
      if (expect_case[match_entry[m]] != case_id)
        continue;
      if (expect_index[match_entry[m]] == best_first)
        first_hit = m;
      if (expect_index[match_entry[m]] == best_first + best_length - 1)
        last_hit = m;
    end
    if (best_length == 0 || first_hit < 0 || last_hit < 0)
      return 0.0;
    return (best_length * 960.0) /
           ((match_time[last_hit] - match_time[first_hit]) / core_period + BLOCK);
  endfunction

  // Counters against a case's metadata
  task automatic check_case_counters(input int case_id, input bit fec);
    forward_case item;
    item = cases[case_id];
    snapshot();
    counter_check(ADDR_DATA_BLOCKS, item.get("data_blocks", -1), "DATA_BLOCKS");
    counter_check(ADDR_SENT_BLOCKS, item.get("data_blocks", -1), "SENT_BLOCKS");
    counter_check(ADDR_CORRECTED, fec ? item.get("corrected_symbols", -1) : 0, "CORRECTED_SYMBOLS");
    counter_check(ADDR_UNCORRECTABLE, fec ? item.get("uncorrectable_codewords", -1) : 0,
                  "UNCORRECTABLE");
    counter_check(ADDR_FORCED_SWITCHES, 0, "FORCED_SWITCHES");
    counter_check(ADDR_LOST_BLOCKS, 0, "LOST_BLOCKS");
    counter_check(ADDR_SLIPS, 0, "SLIPS");
  endtask

  // Sustained FEC traffic with eight errors in every codeword
  task automatic test_workload();
    int id;
    int run_blocks;
    real rate;
    int latency;
    id = load_case("workload", 1'b1);
    if (id < 0)
      return;
    start_up(1'b1);
    fec_on();
    accept_fec = 1'b1;
    accept_bypass = 1'b0;
    note("playing the workload");
    for (int b = 0; b < cases[id].block_first.size(); b++)
      play_block(id, b);
    wait_delivered(100000.0);
    note($sformatf("%0d data blocks left bit-exact", match_entry.size()));
    rate = sustained_bytes_per_cycle(id, run_blocks);
    latency = latency_constant(0);
    $display("FIGURE bytes_per_cycle %0.2f", rate);
    $display("FIGURE fec_latency_cycles %0d", latency);
    // The sustained window for power: from the edge that sends the first data
    // word on tx_data, when every unit holds a data block, to the edge that
    // samples the last data word on rx_data (a data block's 120 words enter
    // on consecutive edges from its word 0)
    if (match_time.size() > 0 && expect_time.size() > 0 && expect_time[expect_time.size() - 1] >= 0.0) begin
      $display("FIGURE sustained_from_ns %0.3f", match_time[0]);
      $display("FIGURE sustained_to_ns %0.3f", expect_time[expect_time.size() - 1] + (BLOCK - 1) * core_period);
    end
    if (rate < 7.99)
      fail($sformatf("%0.3f bytes a cycle over %0d back-to-back blocks, the line carries 8",
                     rate, run_blocks));
    if (latency < 0)
      fail("no latency measured");
    check_case_counters(id, 1'b1);
    counter_check(ADDR_LOCK_LOSSES, 0, "LOCK_LOSSES");
  endtask

  // Bypass: latency on unslipped blocks, then a stream slipped by 23 bits
  task automatic test_bypass();
    int work;
    int id;
    int latency;
    work = load_case("workload", 1'b1);
    id = load_case("bypass", 1'b0);
    if (work < 0 || id < 0)
      return;
    start_up(1'b1);
    accept_fec = 1'b0;
    accept_bypass = 1'b1;
    note("playing eight workload blocks in bypass");
    for (int b = 0; b < 8; b++)
      play_block(work, b);
    wait_delivered(50000.0);
    latency = latency_constant(0);
    $display("FIGURE bypass_latency_cycles %0d", latency);
    if (latency < 0)
      fail("no latency measured");

    note("restarting the forward path for the slipped stream");
    rx_idle_fill = 1'b0;
    wait_rx_idle();
    restart_forward();
    latency_expected = -1;
    if (!play_raw_then_idle(id))
      return;
    wait_delivered(100000.0);
    note($sformatf("%0d data blocks left bit-exact", match_entry.size()));
    check_case_counters(id, 1'b0);
    counter_check(ADDR_LOCK_LOSSES, 0, "LOCK_LOSSES");
  endtask

  // Reset core_clk and tx_clk logic together with the link idle
  task automatic restart_forward();
    tolerate_broken = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    tolerate_broken = 1'b0;
  endtask

  // Codewords beyond correction leave with inverted parity
  task automatic test_uncorrectable();
    int id;
    id = load_case("uncorrectable", 1'b1);
    if (id < 0)
      return;
    start_up(1'b1);
    fec_on();
    note("playing the uncorrectable case");
    for (int b = 0; b < cases[id].block_first.size(); b++)
      play_block(id, b);
    wait_delivered(100000.0);
    note($sformatf("%0d data blocks left bit-exact", match_entry.size()));
    void'(latency_constant(0));
    check_case_counters(id, 1'b1);
  endtask

  // Data headers moved toward the fill header still leave as data
  task automatic test_fill();
    int id;
    logic [31:0] fill_before;
    logic [31:0] fill_after;
    logic [31:0] data_before;
    logic [31:0] data_after;
    int played_before;
    int played_after;
    int counted;
    id = load_case("fill", 1'b1);
    if (id < 0)
      return;
    start_up(1'b1);
    fec_on();
    snapshot();
    played_before = rx_fill_played;
    reg_rd(ADDR_FILL_BLOCKS, fill_before);
    reg_rd(ADDR_DATA_BLOCKS, data_before);
    note("playing the fill case");
    for (int b = 0; b < cases[id].block_first.size(); b++)
      play_block(id, b);
    wait_delivered(100000.0);
    note($sformatf("%0d data blocks left bit-exact, none taken for fill", match_entry.size()));
    snapshot();
    played_after = rx_fill_played;
    reg_rd(ADDR_FILL_BLOCKS, fill_after);
    reg_rd(ADDR_DATA_BLOCKS, data_after);
    expect_equal("DATA_BLOCKS over the case", (data_after - data_before) & 16'hFFFF,
                 cases[id].get("data_blocks", -1));
    counted = (fill_after - fill_before) & 16'hFFFF;
    played_after = played_after - played_before;
    if (counted < cases[id].get("fill_blocks", -1) ||
        counted > played_after + 2 || counted < played_after - 2)
      fail($sformatf("FILL_BLOCKS counted %0d over the case, %0d fill blocks played", counted,
                     played_after));
    counter_check(ADDR_CORRECTED, cases[id].get("corrected_symbols", -1), "CORRECTED_SYMBOLS");
  endtask

  // Judge a switch to bypass asked for right after two fill blocks, with
  // data blocks only from then on. The request reaches core_clk within
  // CONFIG_ARRIVAL_CYCLES bc_clk cycles of its acknowledge, and its first
  // boundary r follows the moment it is taken. Taken before the first data
  // block after the pair (block 0), a normal switch is due there; taken
  // later, r is block 1 or after, and the forced switch drops blocks
  // r + timeout and the one after. Return 1 for a forced switch.
  function automatic bit check_pair_switch(input real pair_time, input real request_time,
                                           input int timeout, input int lost_mark);
    int first;
    int latest;
    int found;
    int dropped;
    first = -1;
    latest = -1;
    foreach (expect_time[e]) begin
      if (first < 0 && expect_time[e] > pair_time)
        first = e;
      if (latest < 0 && expect_time[e] > request_time + CONFIG_ARRIVAL_CYCLES * 80.0 + 10 * core_period)
        latest = e;
    end
    if (first < 0 || latest < 0) begin
      fail("no data blocks after the fill pair to judge the switch by");
      return 0;
    end
    if (lost_entries.size() == lost_mark) begin
      found = -1;
      foreach (match_entry[m])
        if (match_entry[m] == first)
          found = m;
      if (found < 0 || match_variant[found] != VARIANT_BYPASS)
        fail("no block lost after the fill pair, yet the first data block after it did not leave bypassed");
      else
        note("normal switch at the first data block after the fill pair");
      return 0;
    end
    dropped = lost_entries[lost_mark] - first;
    note($sformatf("forced switch dropped data blocks %0d and %0d after the fill pair, the request was acknowledged %0.2f blocks after it",
                   dropped, dropped + 1, (request_time - pair_time) / (BLOCK * core_period)));
    if (dropped < timeout + 1)
      fail($sformatf("forced switch dropped block %0d after the fill pair at SWITCH_TIMEOUT %0d: a request taken before block 0 switches normally there, and one taken later drops block %0d or a later one",
                     dropped, timeout, timeout + 1));
    if (dropped > latest - first + 1 + timeout)
      fail($sformatf("forced switch dropped block %0d after the fill pair at SWITCH_TIMEOUT %0d, later than block %0d that the arrival of the request allows",
                     dropped, timeout, latest - first + 1 + timeout));
    return 1;
  endfunction

  // Mode changes in both directions in mid-traffic
  task automatic test_modes();
    int id;
    int mark;
    int lost_mark;
    bit forced;
    int latency;
    real request_time;
    real pair_time;
    real block_time;
    id = load_case("modes", 1'b1);
    if (id < 0)
      return;
    start_up(1'b1);
    accept_fec = 1'b1;
    accept_bypass = 1'b1;
    traffic_case = id;
    traffic_on = 1'b1;
    note("bypass traffic");
    wait_matches(3);
    if (last_variant != VARIANT_BYPASS)
      fail("blocks leave corrected before FEC was asked for");

    note("bypass to FEC in mid-traffic");
    fec_on();
    wait_matches(4);
    if (last_variant != VARIANT_FEC)
      fail("blocks still leave bypassed after the switch to FEC");
    expect_equal("blocks lost switching to FEC", lost_entries.size(), 0);

    // A single fill block between data must not end FEC mode; a pair must
    note("FEC to bypass: data, one fill block, data, then two fill blocks");
    traffic_data_only = 1'b1;
    mark = rx_data_played + 3;
    while (rx_data_played < mark)
      @(negedge core_clk);
    reg_wr(ADDR_CONTROL, 32'h2);
    request_time = reg_ack_time;
    mark = rx_fill_played + 1;
    traffic_fill_pending = 1;
    while (rx_fill_played < mark)
      @(negedge core_clk);
    mark = rx_data_played + 2;
    while (rx_data_played < mark)
      @(negedge core_clk);
    mark = rx_fill_played + 2;
    traffic_fill_pending = 2;
    while (rx_fill_played < mark)
      @(negedge core_clk);
    pair_time = $realtime;
    traffic_data_only = 1'b0;
    wait_status(STATUS_FEC_PATH, 1'b0, 60000.0, "normal switch to bypass");
    wait_matches(4);
    if (last_variant != VARIANT_BYPASS)
      fail("blocks still leave corrected after the switch to bypass");
    expect_equal("blocks lost in the normal switch to bypass", lost_entries.size(), 0);
    foreach (match_entry[m])
      if (match_variant[m] == VARIANT_BYPASS && expect_time[match_entry[m]] > request_time &&
          expect_time[match_entry[m]] < pair_time)
        fail("a block left bypassed before two fill blocks in a row had arrived");

    note("FEC on again");
    fec_on();
    wait_matches(3);

    note("FEC to bypass forced by SWITCH_TIMEOUT = 4 during video");
    traffic_data_only = 1'b1;
    reg_wr(ADDR_SWITCH_TIMEOUT, 32'd4);
    mark = rx_data_played + 3;
    while (rx_data_played < mark)
      @(negedge core_clk);
    allow_skip = 2;
    reg_wr(ADDR_CONTROL, 32'h2);
    request_time = reg_ack_time;
    wait_status(STATUS_FEC_PATH, 1'b0, 60000.0, "forced switch to bypass");
    wait_matches(4);
    allow_skip = 0;
    traffic_data_only = 1'b0;
    stop_traffic();
    wait_delivered(100000.0);

    expect_equal("blocks lost in the forced switch", lost_entries.size(), 2);
    if (lost_entries.size() == 2) begin
      if (lost_entries[1] != lost_entries[0] + 1)
        fail("the two lost blocks are not consecutive");
      block_time = BLOCK * core_period;
      note($sformatf("first dropped block arrived %0.2f blocks after the request was acknowledged",
                     (expect_time[lost_entries[0]] - request_time) / block_time));
      if (expect_time[lost_entries[0]] < request_time + 3.5 * block_time ||
          expect_time[lost_entries[0]] > request_time + 6.5 * block_time)
        fail($sformatf("first dropped block arrived %0.2f blocks after the request, not 4 to 6",
                       (expect_time[lost_entries[0]] - request_time) / block_time));
    end
    expect_equal("changes between corrected and bypassed blocks", variant_changes, 4);
    latency = latency_constant(0);
    note($sformatf("latency %0d core cycles in both modes, %0d corrected and %0d bypassed blocks",
                   latency, matches_of(VARIANT_FEC, 0), matches_of(VARIANT_BYPASS, 0)));
    snapshot();
    counter_check(ADDR_LOST_BLOCKS, 2, "LOST_BLOCKS");
    counter_check(ADDR_FORCED_SWITCHES, 1, "FORCED_SWITCHES");

    // A request taken before the first data block after two fill blocks
    // must switch there without loss. Taken after it, the time-out counts
    // from the next boundary, so the first dropped block comes at least
    // SWITCH_TIMEOUT + 1 blocks after that data block.
    note("FEC on again, then bypass asked for right after two fill blocks, SWITCH_TIMEOUT = 2");
    traffic_on = 1'b1;
    fec_on();
    wait_matches(2);
    reg_wr(ADDR_SWITCH_TIMEOUT, 32'd2);
    traffic_data_only = 1'b1;
    mark = rx_data_played + 3;
    while (rx_data_played < mark)
      @(negedge core_clk);
    lost_mark = lost_entries.size();
    mark = rx_fill_played + 2;
    traffic_fill_pending = 2;
    while (rx_fill_played < mark)
      @(negedge core_clk);
    pair_time = $realtime;
    allow_skip = 2;
    reg_wr(ADDR_CONTROL, 32'h2);
    request_time = reg_ack_time;
    wait_status(STATUS_FEC_PATH, 1'b0, 60000.0, "switch to bypass after two fill blocks");
    wait_matches(4);
    allow_skip = 0;
    traffic_data_only = 1'b0;
    stop_traffic();
    wait_delivered(100000.0);
    forced = check_pair_switch(pair_time, request_time, 2, lost_mark);
    snapshot();
    counter_check(ADDR_LOST_BLOCKS, forced ? 4 : 2, "LOST_BLOCKS after the second switch");
    counter_check(ADDR_FORCED_SWITCHES, forced ? 2 : 1, "FORCED_SWITCHES after the second switch");

    note("a core reset clears the core counters");
    tolerate_slip = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status(STATUS_LOCKED, 1'b1, 20000.0, "lock after the core reset");
    snapshot();
    for (int a = 'h20; a <= 'h26; a++)
      if (a != 'h21)
        counter_check(12'(a), 0, $sformatf("counter 0x%03h after a core reset with fill only", a));
  endtask

  // Inside a reset window blocks may be lost, and a block may end in fill words
  int  window_mark = 0;

  task automatic open_window(input bit both_modes);
    window_mark = lost_entries.size();
    tolerate_slip = 1'b1;
    allow_skip = 8;
    if (both_modes) begin
      accept_fec = 1'b1;
      accept_bypass = 1'b1;
    end
  endtask

  // Wait for blocks of one mode, hold every later block to it and bound the loss
  task automatic close_window(input int variant, input int settle_blocks, input int max_lost,
                              input string what);
    int mark;
    real start;
    start = $realtime;
    while (last_variant != variant && $realtime - start < 100000.0)
      @(negedge tx_clk);
    mark = match_variant.size();
    wait_matches(settle_blocks);
    for (int m = mark; m < match_variant.size(); m++)
      if (match_variant[m] != variant)
        fail($sformatf("%s: blocks do not settle %s", what,
                       variant == VARIANT_FEC ? "corrected" : "bypassed"));
    tolerate_slip = 1'b0;
    allow_skip = 0;
    accept_fec = variant == VARIANT_FEC;
    accept_bypass = variant == VARIANT_BYPASS;
    note($sformatf("%s: %0d data blocks lost, traffic bit-exact again", what,
                   lost_entries.size() - window_mark));
    if (lost_entries.size() - window_mark > max_lost)
      fail($sformatf("%s: %0d data blocks lost, at most %0d expected", what,
                     lost_entries.size() - window_mark, max_lost));
  endtask

  // Hold off a register read while a domain is in reset
  int  pending_reads = 0;
  real pending_ack_time = 0.0;
  logic [31:0] pending_value = '0;

  task automatic start_pending_read(input logic [11:0] addr);
    pending_reads++;
    fork
      begin
        logic [31:0] value;
        reg_rd(addr, value, 1'b0, 1'b0);
        pending_value = value;
        pending_ack_time = reg_ack_time;
        pending_reads--;
      end
    join_none
  endtask

  task automatic finish_pending_read(input real release_time, input string what);
    while (pending_reads > 0)
      @(negedge bc_clk);
    if (pending_ack_time < release_time)
      fail($sformatf("%s: reg_ack came while the domain was in reset", what));
    else
      note($sformatf("%s: read held off until %0.0f ns after the reset ended", what,
                     pending_ack_time - release_time));
  endtask

  // Latency of the last block that left
  function automatic int last_latency();
    if (match_latency.size() == 0)
      return -1;
    return match_latency[match_latency.size() - 1];
  endfunction

  // tx_clk reset alone in mid-traffic; the read side restarts at the lag
  task automatic tx_reset_alone(input bit access_after, input int lag);
    real release_time;
    logic [31:0] status;
    note($sformatf("tx_rst_n alone, %s", access_after ? "access in the first bc_clk cycle after"
                                                      : "read of a tx_clk register during it"));
    wait_matches(1);
    repeat (37) @(negedge core_clk);
    open_window(1'b0);
    latency_expected = -1;
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    if (!access_after) begin
      repeat (3) @(negedge bc_clk);
      reg_rd(ADDR_STATUS, status);
      if (status[STATUS_TX_RESET] !== 1'b1)
        fail("STATUS.tx_in_reset is 0 while tx_rst_n is asserted");
      start_pending_read(ADDR_SENT_BLOCKS);
    end
    repeat (160) @(negedge tx_clk);
    @(negedge bc_clk);
    tx_rst_n = 1'b1;
    release_time = $realtime;
    if (access_after) begin
      reg_rd(ADDR_SENT_BLOCKS, pending_value, 1'b1, 1'b0);
      if (reg_ack_time < release_time)
        fail("tx register acknowledged before the reset ended");
    end else begin
      finish_pending_read(release_time, "SENT_BLOCKS");
    end
    expect_equal("SENT_BLOCKS read right after a tx reset", pending_value, 0);
    reg_check(ADDR_LATENCY, 32'(lag), 32'hFFFF_FFFF, "LATENCY after a tx reset");
    // Lost: the block cut by the reset and those starting during it or during the reload
    close_window(VARIANT_FEC, 4, 4, "tx reset");
    latency_expected = last_latency();
    note($sformatf("latency %0d core cycles at LATENCY %0d after the tx reset", latency_expected, lag));
  endtask

  // core_clk reset alone in mid-traffic; FEC comes back through its sequence
  task automatic core_reset_alone(input bit access_after, input int latency_before);
    real release_time;
    logic [31:0] status;
    int mark;
    int fill_every;
    note($sformatf("core_rst_n alone, %s", access_after ? "access in the first bc_clk cycle after"
                                                        : "read of a core_clk register during it"));
    // Keep data on the line after the reset, so that every block lost to
    // the hunt and lock is a data block
    fill_every = traffic_fill_every;
    traffic_fill_every = 0;
    wait_matches(1);
    traffic_fill_pending = 0;
    repeat (53) @(negedge core_clk);
    open_window(1'b1);
    latency_expected = -1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge bc_clk);
    if (!access_after) begin
      reg_rd(ADDR_STATUS, status);
      if (status[STATUS_CORE_RESET] !== 1'b1)
        fail("STATUS.core_in_reset is 0 while core_rst_n is asserted");
      start_pending_read(ADDR_DATA_BLOCKS);
    end
    repeat (20) @(negedge bc_clk);
    if (!access_after && pending_reads == 0)
      fail("core register acknowledged while core_rst_n was asserted");
    core_rst_n = 1'b1;
    release_time = $realtime;
    if (access_after) begin
      reg_rd(ADDR_DATA_BLOCKS, pending_value, 1'b1, 1'b0);
      if (reg_ack_time < release_time)
        fail("core register acknowledged before the reset ended");
    end else begin
      finish_pending_read(release_time, "DATA_BLOCKS");
    end
    expect_equal("DATA_BLOCKS read right after a core reset", pending_value, 0);
    wait_status(STATUS_FEC_PATH, 1'b1, 60000.0, "FEC after a core reset");
    mark = match_latency.size();
    close_window(VARIANT_FEC, 4, 8, "core reset");
    for (int k = window_mark; k < lost_entries.size(); k++) begin
      note($sformatf("lost block received %0d core cycles after the core reset ended",
                     $rtoi((expect_time[lost_entries[k]] - release_time) / core_period)));
      if (expect_time[lost_entries[k]] > release_time + (2 * BLOCK + 10) * core_period)
        fail($sformatf("a data block received %0d core cycles after the core reset ended was lost",
                       $rtoi((expect_time[lost_entries[k]] - release_time) / core_period)));
    end

    // The write pointer restarts, so the level may settle anywhere in the slip window
    for (int m = mark; m < match_latency.size(); m++)
      if (match_latency[m] < latency_before - SLIP_WINDOW_WORDS || match_latency[m] > latency_before + SLIP_WINDOW_WORDS)
        fail($sformatf("latency %0d after a core reset, outside %0d +/- %0d", match_latency[m],
                       latency_before, SLIP_WINDOW));
    note($sformatf("latency %0d core cycles after the core reset", last_latency()));
    latency_expected = last_latency();
    traffic_fill_every = fill_every;
  endtask

  // bc_clk reset alone; the defaults then apply in core_clk and tx_clk
  task automatic bc_reset_alone(input bit access_after, input int latency_default);
    real release_time;
    logic [31:0] value;
    note($sformatf("bc_rst_n alone, %s", access_after ? "access in the first bc_clk cycle after"
                                                      : "read requested during it"));
    wait_matches(1);
    repeat (71) @(negedge core_clk);
    open_window(1'b1);
    latency_expected = -1;
    @(negedge bc_clk);
    bc_rst_n = 1'b0;
    if (!access_after)
      start_pending_read(ADDR_CONTROL);
    repeat (6) @(negedge bc_clk);
    bc_rst_n = 1'b1;
    release_time = $realtime;
    if (access_after) begin
      reg_rd(ADDR_CONTROL, value, 1'b1, 1'b0);
      if (reg_ack_time < release_time)
        fail("register acknowledged while bc_rst_n was asserted");
    end else begin
      finish_pending_read(release_time, "CONTROL");
      value = pending_value;
    end
    expect_equal("CONTROL after bc_rst_n", value, 32'h2);
    reg_check(ADDR_LATENCY, 32'd12, 32'hFFFF_FFFF, "LATENCY after bc_rst_n");
    reg_check(ADDR_SWITCH_TIMEOUT, 32'd16, 32'hFFFF_FFFF, "SWITCH_TIMEOUT after bc_rst_n");
    wait_status(STATUS_FEC_PATH, 1'b0, 60000.0, "defaults after bc_rst_n");
    close_window(VARIANT_BYPASS, 4, 2, "bc reset");
    expect_equal("latency once the default LATENCY applies", last_latency(), latency_default);
    latency_expected = latency_default;
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    int id;
    int base;
    logic [31:0] value;
    logic [63:0] idcode;
    logic bit_out;
    id = load_case("resets", 1'b1);
    if (id < 0)
      return;
    watchdog_ns = 4.0e6;
    start_up(1'b1);
    fec_on();
    accept_fec = 1'b1;
    accept_bypass = 1'b0;
    traffic_case = id;
    traffic_data_only = 1'b1;
    traffic_fill_every = 5;
    traffic_on = 1'b1;
    wait_matches(3);
    latency_expected = last_latency();

    note("trst_n alone, access in the first bc_clk cycle after");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (5) @(negedge tck);
    @(negedge bc_clk);
    trst_n = 1'b1;
    reg_rd(ADDR_ID, value, 1'b1);
    expect_equal("ID right after trst_n", value, 32'h524D_5452);
    repeat (3) @(negedge tck);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_dr('0, 32, idcode);
    expect_equal("IDCODE after trst_n", idcode[31:0], IDCODE);
    wait_matches(2);

    // A tx reset aligns the read side at the lag, which gives the base latency
    tx_reset_alone(1'b1, 12);
    base = latency_expected - 12;

    note("LATENCY 20, one write");
    open_window(1'b0);
    latency_expected = -1;
    reg_wr(ADDR_LATENCY, 32'd20);
    close_window(VARIANT_FEC, 4, 2, "LATENCY 12 to 20");
    expect_equal("latency at LATENCY 20", last_latency(), base + 20);
    latency_expected = base + 20;

    core_reset_alone(1'b0, base + 20);
    core_reset_alone(1'b1, base + 20);
    tx_reset_alone(1'b0, 20);
    expect_equal("latency at LATENCY 20 after core and tx resets", last_latency(), base + 20);
    bc_reset_alone(1'b1, base + 12);

    note("two writes each of LATENCY and CONTROL");
    open_window(1'b1);
    latency_expected = -1;
    reg_wr(ADDR_LATENCY, 32'd16);
    reg_wr(ADDR_LATENCY, 32'd20);
    reg_wr(ADDR_CONTROL, 32'h1);
    reg_wr(ADDR_CONTROL, 32'h3);
    wait_status(STATUS_FEC_PATH, 1'b1, 60000.0, "FEC after two writes");
    close_window(VARIANT_FEC, 4, 2, "two writes");
    expect_equal("latency at LATENCY 20 again", last_latency(), base + 20);
    latency_expected = base + 20;
    bc_reset_alone(1'b0, base + 12);

    stop_traffic();
    wait_delivered(100000.0);
    note($sformatf("%0d data blocks left bit-exact, %0d lost inside reset windows",
                   match_entry.size(), lost_entries.size()));
  endtask

  // Power sequencing: settle restart, stale power-good, test_mode freeze
  task automatic test_power();
    int id;
    real glitch_end;
    real fall_time;
    real first_fec;
    logic en_before;
    id = load_case("resets", 1'b1);
    if (id < 0)
      return;
    watchdog_ns = 4.0e6;
    supply_rise_cycles = 60;
    supply_fall_cycles = 40;
    start_up(1'b1);
    accept_fec = 1'b1;
    accept_bypass = 1'b1;
    traffic_case = id;
    traffic_data_only = 1'b1;
    traffic_fill_every = 4;
    traffic_on = 1'b1;
    wait_matches(2);

    // Hold power-good low for one block time, so that a settle count that
    // was not restarted lets FEC in at least one block boundary too early
    note("FEC on with a power-good glitch during the settle count");
    reg_wr(ADDR_CONTROL, 32'h3);
    while (supply_good !== 1'b1)
      @(negedge core_clk);
    repeat (30) @(negedge core_clk);
    supply_glitch = 1'b1;
    repeat (BLOCK) @(negedge core_clk);
    supply_glitch = 1'b0;
    glitch_end = $realtime;
    wait_status(STATUS_FEC_PATH, 1'b1, 60000.0, "FEC on after the glitch");
    wait_matches(3);
    first_fec = first_fec_arrival(0.0);
    if (first_fec < glitch_end + SETTLE_CYCLES * core_period)
      fail($sformatf("first corrected block arrived %0.1f ns after the glitch ended, before a new settle count of %0d cycles",
                     first_fec - glitch_end, SETTLE_CYCLES));
    else
      note($sformatf("first corrected block arrived %0.0f core cycles after the glitch",
                     (first_fec - glitch_end) / core_period));

    note("FEC off, then on again 50 cycles later while fec_pwr_ok is still 1");
    supply_fall_cycles = 2000;
    reg_wr(ADDR_CONTROL, 32'h2);
    wait_signal_low(60000.0);
    fall_time = $realtime;
    repeat (50) @(negedge core_clk);
    reg_wr(ADDR_CONTROL, 32'h3);
    if (fec_pwr_ok !== 1'b1)
      fail("fec_pwr_ok already low when FEC was asked for again");
    wait_status(STATUS_FEC_PATH, 1'b1, 100000.0, "FEC on after a stale power-good");
    wait_matches(3);
    if (supply_en_rise < supply_ok_fall)
      fail("fec_pwr_en rose again before fec_pwr_ok fell");
    first_fec = first_fec_arrival(fall_time);
    if (first_fec < supply_ok_rise + SETTLE_CYCLES * core_period)
      fail($sformatf("first corrected block arrived %0.1f ns after fec_pwr_ok rose, within the settle count",
                     first_fec - supply_ok_rise));
    else
      note($sformatf("fec_pwr_en rose %0.0f cycles after fec_pwr_ok fell; corrected blocks %0.0f cycles after it rose",
                     (supply_en_rise - supply_ok_fall) / core_period,
                     (first_fec - supply_ok_rise) / core_period));

    note("test_mode and scan_en with FEC on; FEC off asked for and power-good dropped meanwhile");
    supply_fall_cycles = 40;
    stop_traffic();
    wait_delivered(60000.0);
    tx_monitor_on = 1'b0;
    en_before = fec_pwr_en;
    @(negedge core_clk);
    supply_freeze_watch = 1'b1;
    test_mode = 1'b1;

    // Offer the power controller its functional inputs while test_mode holds it
    reg_wr(ADDR_CONTROL, 32'h2);
    repeat (100) @(negedge core_clk);
    supply_glitch = 1'b1;
    repeat (20) @(negedge core_clk);
    supply_glitch = 1'b0;

    // Shift random data. In a netlist the chains scramble every scanned
    // register, so the port monitors rest until the functional reset
    reg_monitor_on = 1'b0;
    bc_monitor_on = 1'b0;
    scan_en = 1'b1;
    repeat (1200) begin
      @(negedge core_clk);
      for (int c = 0; c < SCAN_CHAINS; c++)
        scan_in[c] = 1'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge core_clk);
    test_mode = 1'b0;
    repeat (4) @(negedge core_clk);
    supply_freeze_watch = 1'b0;
    expect_equal("fec_pwr_en after test_mode", fec_pwr_en, en_before);

    note("functional reset after the test, then traffic");
    restart_all();
    bc_packet.delete();
    bc_monitor_on = 1'b1;
    tx_monitor_on = 1'b1;
    fec_on();
    accept_bypass = 1'b0;
    traffic_on = 1'b1;
    wait_matches(4);
    stop_traffic();
    wait_delivered(60000.0);
    note($sformatf("%0d data blocks left bit-exact", match_entry.size()));
  endtask

  // Arrival of the first corrected block received after a time
  function automatic real first_fec_arrival(input real after);
    foreach (match_entry[m])
      if (match_variant[m] == VARIANT_FEC && expect_time[match_entry[m]] > after)
        return expect_time[match_entry[m]];
    fail("no corrected block found");
    return 0.0;
  endfunction

  task automatic wait_signal_low(input real timeout_ns);
    real start;
    start = $realtime;
    while (fec_pwr_en !== 1'b0 && $realtime - start < timeout_ns)
      @(negedge core_clk);
    if (fec_pwr_en !== 1'b0)
      fail("fec_pwr_en never fell after FEC was switched off");
  endtask

  // Reset every functional domain together
  task automatic restart_all();
    tx_count = 0;
    @(negedge bc_clk);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    bc_rst_n = 1'b0;
    reg_monitor_on = 1'b0;
    repeat (4) @(negedge bc_clk);
    bc_rst_n = 1'b1;
    reg_monitor_on = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    repeat (4) @(negedge bc_clk);
  endtask

  // Memory BIST through the register port, then through the TAP
  task automatic test_mbist();
    int work;
    logic [31:0] value;
    logic [63:0] status;
    real start;
    real done_delay;
    real done_txbuf;
    real done_queues;
    int fills;
    work = load_case("workload", 1'b1);
    if (work < 0)
      return;
    watchdog_ns = 6.0e6;
    start_up(1'b1);
    fec_on();

    note("BIST through BIST_CONTROL, link sending fill");
    only_fill = 1'b1;
    fills = tx_fill_blocks;
    reg_wr(ADDR_BIST_CONTROL, 32'h1);
    start = reg_ack_time;
    wait_status(STATUS_BIST_BUSY, 1'b1, 20000.0, "BIST started by register");
    done_delay = -1.0;
    done_txbuf = -1.0;
    done_queues = -1.0;
    forever begin
      reg_rd(ADDR_BIST_STATUS, value);
      if (value[3:0] == 4'hF && done_delay < 0.0)
        done_delay = reg_ack_time - start;
      if (value[7:4] == 4'hF && done_txbuf < 0.0)
        done_txbuf = reg_ack_time - start;
      if (value[9:8] == 2'h3 && done_queues < 0.0)
        done_queues = reg_ack_time - start;
      if (value[9:0] == 10'h3FF || $realtime - start > 2.0e6)
        break;
    end
    note($sformatf("BIST_STATUS 0x%08h after %0.1f us", value, ($realtime - start) / 1000.0));
    expect_equal("BIST_STATUS done", value[9:0], 10'h3FF);

    // Each controller runs March C- on two ports, 10 x 256 cycles a port
    note($sformatf("done after %0.0f core_clk cycles (delay buffers), %0.0f (transmit buffer), %0.0f bc_clk cycles (queues)",
                   done_delay / core_period, done_txbuf / core_period, done_queues / 80.0));
    if (done_delay < MARCH_CYCLES * core_period || done_delay > 1.5 * MARCH_CYCLES * core_period)
      fail($sformatf("delay-buffer BIST done after %0.0f core_clk cycles, March C- on two ports takes %0d",
                     done_delay / core_period, MARCH_CYCLES));
    if (done_txbuf < MARCH_CYCLES * core_period || done_txbuf > 1.5 * MARCH_CYCLES * core_period)
      fail($sformatf("transmit-buffer BIST done after %0.0f core_clk cycles, March C- on two ports takes %0d",
                     done_txbuf / core_period, MARCH_CYCLES));
    if (done_queues < MARCH_CYCLES * 80.0 || done_queues > 1.5 * MARCH_CYCLES * 80.0)
      fail($sformatf("queue BIST done after %0.0f bc_clk cycles, March C- on two ports takes %0d",
                     done_queues / 80.0, MARCH_CYCLES));
    expect_equal("BIST_STATUS fail", value[25:16], 0);
    reg_check(ADDR_STATUS, 32'h0, 32'h1 << STATUS_BIST_BUSY, "STATUS.bist_busy after BIST");
    reg_check(ADDR_BIST_STATUS, value, 32'hFFFF_FFFF, "BIST_STATUS held after done");
    if (tx_fill_blocks - fills < ($realtime - start) / (BLOCK * core_period) - 4)
      fail($sformatf("only %0d fill blocks on tx_data during BIST", tx_fill_blocks - fills));
    only_fill = 1'b0;

    note("corrected traffic after BIST");
    for (int b = 0; b < 10; b++)
      play_block(work, b);
    wait_delivered(60000.0);

    note("BIST through the TAP");
    jtag_step(1'b0, 1'b0, status[0]);
    tap_bist("BIST started by the TAP");

    note("corrected traffic after the second BIST");
    for (int b = 10; b < 20; b++)
      play_block(work, b);
    wait_delivered(60000.0);
    note($sformatf("%0d data blocks left bit-exact", match_entry.size()));

    // The TAP holds its request for four tck cycles, so every update of
    // MBIST_START with 1 gives the controllers a new rising edge
    note("BIST through the TAP a second time");
    tap_bist("second BIST started by the TAP");
  endtask

  // One BIST run started by an update of MBIST_START, from Run-Test/Idle,
  // followed through MBIST_STATUS
  task automatic tap_bist(input string what);
    logic [63:0] status;
    real start;
    only_fill = 1'b1;
    jtag_ir(IR_MBIST_START, status[3:0]);
    jtag_dr(64'h1, 1, status);
    start = $realtime;
    wait_status(STATUS_BIST_BUSY, 1'b1, 20000.0, what);
    jtag_ir(IR_MBIST_STATUS, status[3:0]);
    forever begin
      repeat (100) @(negedge tck);
      jtag_dr('0, 20, status);
      if (status[9:0] == 10'h3FF || $realtime - start > 2.0e6)
        break;
    end
    note($sformatf("MBIST_STATUS 0x%05h after %0.1f us", status[19:0], ($realtime - start) / 1000.0));
    expect_equal("MBIST_STATUS done", status[9:0], 10'h3FF);
    expect_equal("MBIST_STATUS fail", status[19:10], 0);
    if ($realtime - start < MARCH_CYCLES * 80.0)
      fail($sformatf("MBIST_STATUS done after %0.0f bc_clk cycles, the queues' March C- takes %0d",
                     ($realtime - start) / 80.0, MARCH_CYCLES));
    reg_check(ADDR_BIST_STATUS, 32'h0000_03FF, 32'h03FF_03FF, "BIST_STATUS after the TAP run");
    only_fill = 1'b0;
  endtask

  // Test access port
  task automatic test_jtag();
    logic [63:0] out;
    logic [3:0] captured;
    logic bit_out;
    start_up(1'b1);

    note("IDCODE after trst_n");
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_dr(64'hA5, 40, out);
    expect_equal("IDCODE", out[31:0], IDCODE);
    expect_equal("bits behind the 32-bit IDCODE register", out[39:32], 8'hA5);

    note("IR capture and BYPASS");
    jtag_ir(IR_BYPASS, captured);
    expect_equal("IR capture", captured, 4'b0101);
    jtag_dr(64'h0000_0000_0000_B38F, 17, out);
    expect_equal("BYPASS first bit", out[0], 0);
    expect_equal("BYPASS one-bit delay", out[16:1], 16'hB38F);

    note("TAP reset by TMS");
    jtag_reset_tms();
    jtag_dr('0, 32, out);
    expect_equal("IDCODE after five TMS ones", out[31:0], IDCODE);
    jtag_ir(IR_BYPASS, captured);
    jtag_ir(IR_IDCODE, captured);
    jtag_dr('0, 32, out);
    expect_equal("IDCODE instruction", out[31:0], IDCODE);

    note("unused instruction selects BYPASS");
    jtag_ir(4'b0011, captured);
    expect_equal("IR capture", captured, 4'b0101);
    jtag_dr(64'h0000_0000_0000_6C1D, 17, out);
    expect_equal("unused instruction one-bit delay", out[16:1], 16'h6C1D);

    note("MBIST_STATUS register length");
    jtag_ir(IR_MBIST_STATUS, captured);
    jtag_dr(64'h5A << 20, 28, out);
    expect_equal("MBIST_STATUS before any BIST", out[19:0], 0);
    expect_equal("bits behind the 20-bit MBIST_STATUS register", out[27:20], 8'h00);
    jtag_dr(64'h5A, 28, out);
    expect_equal("tdi bits after 20 MBIST_STATUS bits", out[27:20], 8'h5A);

    note("TAP reset by trst_n");
    jtag_ir(IR_BYPASS, captured);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) @(negedge tck);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_dr('0, 32, out);
    expect_equal("IDCODE after trst_n", out[31:0], IDCODE);
  endtask

  // Register reset values, access types, clamping and back-to-back accesses
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [11:0] read_only[$];
    logic [11:0] undefined[$];
    logic [11:0] write_only[$];
    logic [15:0] reply[3];
    logic [15:0] crc;
    int start_accesses;
    real start;
    start_up(1'b1);

    note("reset values");
    reg_check(ADDR_ID, 32'h524D_5452, 32'hFFFF_FFFF, "ID");
    reg_rd(ADDR_PARAMS, value);
    if (value[3:0] == 4'd4)
      note($sformatf("PARAMS gives P = 4 and FEC_DELAY %0d", value[15:8]));
    else
      expect_equal("PARAMS", value, {16'h0, 8'(PARAMS_FEC_DELAY), 8'h02});
    reg_check(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL");
    reg_check(ADDR_LATENCY, 32'd12, 32'hFFFF_FFFF, "LATENCY");
    reg_check(ADDR_SWITCH_TIMEOUT, 32'd16, 32'hFFFF_FFFF, "SWITCH_TIMEOUT");
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFE, "STATUS");
    for (int a = 'h20; a <= 'h29; a++)
      if (a != 'h27)
        reg_check(12'(a), 32'h0, 32'hFFFF_FFFF, "counter before any snapshot");
    for (int a = 'h30; a <= 'h34; a++)
      reg_check(12'(a), 32'h0, 32'hFFFF_FFFF, "back-channel counter");
    reg_check(ADDR_LOCAL_STATUS, 32'h0, 32'hFFFF_FFFF, "LOCAL_STATUS");
    reg_check(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS");

    note("write-only and undefined addresses read 0");
    write_only = '{ADDR_SNAPSHOT, ADDR_LOCAL_DATA, ADDR_LOCAL_END, ADDR_BIST_CONTROL};
    foreach (write_only[i])
      reg_check(write_only[i], 32'h0, 32'hFFFF_FFFF, "write-only register");
    undefined = '{12'h005, 12'h00F, 12'h012, 12'h01F, 12'h027, 12'h02A, 12'h035, 12'h037,
                  12'h03B, 12'h042, 12'h080, 12'h100, 12'h102, 12'h203, 12'h402, 12'h802,
                  12'h840, 12'hFFF};
    foreach (undefined[i])
      reg_check(undefined[i], 32'h0, 32'hFFFF_FFFF, "undefined address");

    note("writes to undefined addresses are ignored");
    foreach (undefined[i]) begin
      string what;
      what = $sformatf("after a write to 0x%03h", undefined[i]);
      reg_wr(undefined[i], 32'h0000_0001);
      reg_check(undefined[i], 32'h0, 32'hFFFF_FFFF, {"undefined address ", what});
      reg_check(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, {"CONTROL ", what});
      reg_check(ADDR_LATENCY, 32'd12, 32'hFFFF_FFFF, {"LATENCY ", what});
      reg_check(ADDR_SWITCH_TIMEOUT, 32'd16, 32'hFFFF_FFFF, {"SWITCH_TIMEOUT ", what});
      reg_wr(ADDR_CONTROL, 32'h2);
      reg_wr(ADDR_LATENCY, 32'd12);
      reg_wr(ADDR_SWITCH_TIMEOUT, 32'd16);
    end

    note("read-only registers ignore writes");
    read_only = '{ADDR_ID, ADDR_PARAMS, ADDR_STATUS, 12'h020, 12'h021, 12'h022, 12'h023, 12'h024,
                  12'h025, 12'h026, 12'h028, 12'h029, 12'h030, 12'h031, 12'h032, 12'h033,
                  12'h034, ADDR_LOCAL_STATUS, ADDR_BIST_STATUS};
    foreach (read_only[i]) begin
      reg_rd(read_only[i], previous);
      reg_wr(read_only[i], ~previous);
      reg_check(read_only[i], previous,
                read_only[i] == ADDR_STATUS ? 32'hFFFF_FFE2 : 32'hFFFF_FFFF,
                "read-only register after a write");
    end

    note("read-write fields");
    reg_wr(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL written 0xFFFFFFFE");
    reg_wr(ADDR_CONTROL, 32'h0);
    reg_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL written 0");
    reg_wr(ADDR_CONTROL, 32'h2);
    reg_check(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL written 2");
    latency_write(32'd2, 8);
    latency_write(32'd60, 20);
    latency_write(32'd7, 8);
    latency_write(32'd22, 20);
    latency_write(32'd8, 8);
    latency_write(32'd21, 20);
    latency_write(32'd20, 20);
    latency_write(32'hFFFF_FFC0, 8);
    latency_write(32'hFFFF_FFFF, 20);
    latency_write(32'd12, 12);
    reg_wr(ADDR_SWITCH_TIMEOUT, 32'h1FF);
    reg_check(ADDR_SWITCH_TIMEOUT, 32'hFF, 32'hFFFF_FFFF, "SWITCH_TIMEOUT written 0x1FF");
    reg_wr(ADDR_SWITCH_TIMEOUT, 32'h0);
    reg_check(ADDR_SWITCH_TIMEOUT, 32'h1, 32'hFFFF_FFFF, "SWITCH_TIMEOUT written 0 stores 1");
    reg_wr(ADDR_SWITCH_TIMEOUT, 32'd16);

    note("back-to-back accesses");
    start_accesses = reg_accesses;
    start = $realtime;
    for (int i = 0; i < 8; i++) begin
      reg_check(ADDR_ID, 32'h524D_5452, 32'hFFFF_FFFF, "ID back to back");
      reg_wr(ADDR_SWITCH_TIMEOUT, 32'(i + 1));
      reg_check(ADDR_SWITCH_TIMEOUT, 32'(i + 1), 32'hFFFF_FFFF, "SWITCH_TIMEOUT back to back");
    end
    note($sformatf("%0d accesses in %0.0f bc_clk cycles", reg_accesses - start_accesses,
                   ($realtime - start) / 80.0));
    reg_wr(ADDR_SWITCH_TIMEOUT, 32'd16);

    note("snapshot of the counters");
    snapshot();
    reg_rd(ADDR_FILL_BLOCKS, value);
    if (value == 0)
      fail("FILL_BLOCKS is 0 after a snapshot with fill on the link");
    reg_check(ADDR_DATA_BLOCKS, 32'h0, 32'hFFFF_FFFF, "DATA_BLOCKS with fill only");

    note("a local reply through LOCAL_DATA and LOCAL_END");
    reply = '{16'h1C55, 16'h0000, 16'hFFFF};
    crc = 16'hFFFF;
    foreach (reply[i]) begin
      reg_wr(ADDR_LOCAL_DATA, {16'hDEAD, reply[i]});
      crc = crc16_word(crc, reply[i]);
      bc_local_expect.push_back({1'b0, reply[i]});
    end
    bc_local_expect.push_back({1'b1, crc});
    bc_local_lengths.push_back(4);
    // Three data words and the reply's length word are held
    reg_check(ADDR_LOCAL_STATUS, (32'd3 << 9) | 32'd4, 32'hFFFF_FFFF,
              "LOCAL_STATUS with three words open");
    reg_wr(ADDR_LOCAL_END, 32'h0);
    start = $realtime;
    while (bc_local_seen < 1 && $realtime - start < 20000.0)
      @(negedge bc_clk);
    expect_equal("local replies on bc_tx", bc_local_seen, 1);
    snapshot();
    reg_check(ADDR_LOCAL_SENT, 32'h1, 32'hFFFF_FFFF, "LOCAL_SENT");
    reg_check(ADDR_LOCAL_STATUS, 32'h0, 32'hFFFF_FFFF, "LOCAL_STATUS after the reply left");

    note("BIST_CONTROL written without bit 0 starts nothing");
    reg_wr(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
    repeat (20) @(negedge bc_clk);
    reg_check(ADDR_STATUS, 32'h0, 32'h1 << STATUS_BIST_BUSY, "STATUS.bist_busy");
    reg_check(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS");
  endtask

  task automatic latency_write(input logic [31:0] data, input int wanted);
    reg_wr(ADDR_LATENCY, data);
    reg_check(ADDR_LATENCY, 32'(wanted), 32'hFFFF_FFFF, $sformatf("LATENCY written %0d", data));
  endtask

  // Back channel at full rate with local replies through the register port
  task automatic test_backchannel();
    bc_item_t far_items[$];
    bc_item_t far_expect_items[$];
    bc_item_t local_items[$];
    bc_item_t local_expect_items[$];
    logic [16:0] model_far[$];
    logic [16:0] model_local[$];
    logic [16:0] packet[$];
    logic [15:0] words[$];
    logic [15:0] crc;
    int forwarded;
    int crc_errors;
    int drops;
    int local_sent;
    int local_drops;
    int length;
    real start;
    if (read_bc({case_folder, "/bc_far.hex"}, far_items) <= 0 ||
        read_bc({case_folder, "/bc_far.expect.hex"}, far_expect_items) <= 0 ||
        read_bc({case_folder, "/bc_local.hex"}, local_items) <= 0 ||
        read_bc({case_folder, "/bc_local.expect.hex"}, local_expect_items) <= 0) begin
      fail("cannot read the back-channel vectors");
      return;
    end
    bc_expect_packets(far_expect_items, bc_far_expect, bc_far_lengths);
    bc_expect_packets(local_expect_items, bc_local_expect, bc_local_lengths);

    // Work out what the block must forward, drop and send
    forwarded = 0;
    crc_errors = 0;
    drops = 0;
    foreach (far_items[i]) begin
      if (far_items[i].kind != BC_WORD)
        continue;
      packet.push_back(far_items[i].value);
      if (!far_items[i].value[16])
        continue;
      crc = 16'hFFFF;
      foreach (packet[j])
        crc = crc16_word(crc, packet[j][15:0]);
      if (packet.size() > 64) begin
        drops++;
      end else if (crc != 0) begin
        crc_errors++;
      end else begin
        forwarded++;
        foreach (packet[j])
          model_far.push_back(packet[j]);
      end
      packet.delete();
    end
    local_sent = 0;
    local_drops = 0;
    foreach (local_items[i]) begin
      if (local_items[i].kind == BC_WORD) begin
        words.push_back(local_items[i].value[15:0]);
      end else if (local_items[i].kind == BC_END && words.size() > 0) begin
        if (words.size() > 63) begin
          local_drops++;
        end else begin
          local_sent++;
          crc = 16'hFFFF;
          foreach (words[j]) begin
            crc = crc16_word(crc, words[j]);
            model_local.push_back({1'b0, words[j]});
          end
          model_local.push_back({1'b1, crc});
        end
        words.delete();
      end
    end
    if (model_far != bc_far_expect || model_local != bc_local_expect)
      fail("bc_far.expect.hex or bc_local.expect.hex disagrees with the back-channel rules");
    note($sformatf("%0d far-end packets to forward, %0d with a bad CRC, %0d too long; %0d local replies, %0d too long",
                   forwarded, crc_errors, drops, local_sent, local_drops));

    start_up(1'b1);
    bc_rule_check = 1'b1;
    fork
      begin
        note("far-end packets at full rate");
        foreach (far_items[i]) begin
          if (far_items[i].kind == BC_GAP) begin
            bc_rx_valid = 1'b0;
            bc_rx_last = 1'b0;
            repeat (far_items[i].value) @(negedge bc_clk);
          end else if (far_items[i].kind == BC_WORD) begin
            bc_rx_valid = 1'b1;
            bc_rx_data = far_items[i].value[15:0];
            bc_rx_last = far_items[i].value[16];
            @(negedge bc_clk);
          end
        end
        bc_rx_valid = 1'b0;
        bc_rx_last = 1'b0;
        note("far-end packets sent");
      end
      begin
        logic [31:0] value;
        repeat (40) @(negedge bc_clk);
        note("local replies through LOCAL_DATA and LOCAL_END");
        length = 0;
        foreach (local_items[i]) begin
          if (local_items[i].kind == BC_WORD) begin
            reg_wr(ADDR_LOCAL_DATA, {16'h0, local_items[i].value[15:0]});
            length++;
          end else if (local_items[i].kind == BC_END) begin
            if (length > 0 && length <= 63) begin
              reg_rd(ADDR_LOCAL_STATUS, value);
              expect_equal("LOCAL_STATUS open reply length", value[14:9], length);
            end
            reg_wr(ADDR_LOCAL_END, 32'h0);
            length = 0;
          end
        end
        note("local replies written");
      end
    join
    start = $realtime;
    while ((bc_far_lengths.size() > 0 || bc_local_lengths.size() > 0) && $realtime - start < 200000.0)
      @(negedge bc_clk);
    expect_equal("far-end packets still expected", bc_far_lengths.size(), 0);
    expect_equal("local replies still expected", bc_local_lengths.size(), 0);
    note($sformatf("%0d far-end packets and %0d local replies left on bc_tx in order; smallest room beyond the merge rule %0d words",
                   bc_far_seen, bc_local_seen, bc_reply_margin));
    expect_equal("far queue level at the end", bc_far_level, 0);
    repeat (10) @(negedge bc_clk);
    snapshot();
    counter_check(ADDR_BC_FORWARDED, forwarded, "BC_FORWARDED");
    counter_check(ADDR_BC_CRC_ERRORS, crc_errors, "BC_CRC_ERRORS");
    counter_check(ADDR_BC_DROPS, drops, "BC_DROPS");
    counter_check(ADDR_LOCAL_SENT, local_sent, "LOCAL_SENT");
    counter_check(ADDR_LOCAL_DROPS, local_drops, "LOCAL_DROPS");
    reg_check(ADDR_LOCAL_STATUS, 32'h0, 32'hFFFF_FFFF, "LOCAL_STATUS at the end");

    // Replies closed while far-end packets of 64 words stream in without a
    // gap: each reply sent grows the far queue by its length, so the third
    // must wait for the end of the stream
    note("three 63-word replies written during 22 far-end packets of 64 words, one with a bad CRC, no gap");
    bc_reply_margin = BC_QUEUE_WORDS;
    bc_reply_wait = 0.0;
    fork
      begin
        for (int p = 0; p < 22; p++) begin
          crc = 16'hFFFF;
          for (int w = 0; w < 64; w++) begin
            logic [15:0] word;
            word = w == 0 ? 16'hFA80 + 16'(p) : (w == 63 ? crc : 16'((p * 40503 + w * 31337) >> 3));
            if (w == 63 && p == 10)
              word = ~crc;
            if (w < 63)
              crc = crc16_word(crc, word);
            if (p != 10)
              bc_far_expect.push_back({w == 63, word});
            bc_rx_valid = 1'b1;
            bc_rx_data = word;
            bc_rx_last = w == 63;
            @(negedge bc_clk);
          end
          if (p != 10)
            bc_far_lengths.push_back(64);
        end
        bc_rx_valid = 1'b0;
        bc_rx_last = 1'b0;
      end
      begin
        logic [15:0] reply_crc;
        for (int r = 0; r < 3; r++) begin
          reply_crc = 16'hFFFF;
          for (int w = 0; w < 63; w++) begin
            logic [15:0] word;
            word = w == 0 ? 16'h1C80 + 16'(r) : 16'((r * 27191 + w * 52711) >> 2);
            reply_crc = crc16_word(reply_crc, word);
            bc_local_expect.push_back({1'b0, word});
            reg_wr(ADDR_LOCAL_DATA, {16'h0, word});
          end
          bc_local_expect.push_back({1'b1, reply_crc});
          bc_local_lengths.push_back(64);
          reg_wr(ADDR_LOCAL_END, 32'h0);
          bc_reply_closed.push_back(reg_ack_time);
        end
      end
    join
    start = $realtime;
    while ((bc_far_lengths.size() > 0 || bc_local_lengths.size() > 0) && $realtime - start < 200000.0)
      @(negedge bc_clk);
    expect_equal("far-end packets still expected", bc_far_lengths.size(), 0);
    expect_equal("local replies still expected", bc_local_lengths.size(), 0);
    note($sformatf("%0d far-end packets and %0d local replies in all; smallest room beyond the merge rule %0d words; longest wait of a reply %0.0f bc_clk cycles",
                   bc_far_seen, bc_local_seen, bc_reply_margin, bc_reply_wait / 80.0));
    if (bc_reply_wait < 64 * 80.0)
      fail("no reply waited for room in the far queue");
    expect_equal("far queue level at the end", bc_far_level, 0);
    repeat (10) @(negedge bc_clk);
    snapshot();
    counter_check(ADDR_BC_FORWARDED, forwarded + 21, "BC_FORWARDED");
    counter_check(ADDR_BC_CRC_ERRORS, crc_errors + 1, "BC_CRC_ERRORS");
    counter_check(ADDR_BC_DROPS, drops, "BC_DROPS");
    counter_check(ADDR_LOCAL_SENT, local_sent + 3, "LOCAL_SENT");
    counter_check(ADDR_LOCAL_DROPS, local_drops, "LOCAL_DROPS");

    note("a bc reset clears the back-channel counters");
    @(negedge bc_clk);
    bc_rst_n = 1'b0;
    repeat (4) @(negedge bc_clk);
    bc_rst_n = 1'b1;
    snapshot();
    for (int a = 'h30; a <= 'h34; a++)
      counter_check(12'(a), 0, $sformatf("counter 0x%03h after a bc reset", a));
  endtask

  // Hunt, lock, phase jump and relock; then slips with tx_clk fast
  task automatic test_align();
    int id;
    int work;
    int mark;
    int lost_mark;
    int pseudo;
    logic [31:0] slips;
    real slip_start;
    real drift;
    int low;
    int high;
    id = load_case("align", 1'b0);
    work = load_case("workload", 1'b1);
    if (id < 0 || work < 0)
      return;
    watchdog_ns = 3.0e6;
    start_up(1'b0);
    accept_fec = 1'b0;
    accept_bypass = 1'b1;
    note("stream slipped by 41 bits, cut, resumed 7 bits off");
    if (!play_raw_then_idle(id))
      return;
    wait_matches(cases[id].get("data_blocks_before_cut", 6), 100000.0);
    note("blocks framed on the old phase may follow until the first fill block");
    skip_unexpected = 1'b1;
    wait_delivered(100000.0);
    if (skip_unexpected)
      fail("no fill block after the phase jump");
    skip_unexpected = 1'b0;
    pseudo = unexpected_skipped + (unexpected_words + BLOCK / 2) / BLOCK;
    note($sformatf("%0d data blocks left bit-exact; passed over %0d blocks and %0d unframed words of the old phase; %0d fill blocks cut short",
                   match_entry.size(), unexpected_skipped, unexpected_words, tx_aborted_fill));
    expect_equal("blocks passed on at the old phase (three missing sync fields)", pseudo, 3);
    void'(latency_constant(0));
    snapshot();
    counter_check(ADDR_LOCK_LOSSES, 1, "LOCK_LOSSES");
    counter_check(ADDR_DATA_BLOCKS, cases[id].get("data_blocks", -1) + pseudo, "DATA_BLOCKS");
    counter_check(ADDR_SENT_BLOCKS, cases[id].get("data_blocks", -1) + pseudo, "SENT_BLOCKS");

    note("tx_clk 0.8% fast: slips");
    rx_idle_fill = 1'b0;
    wait_rx_idle();
    restart_forward();
    rx_idle_words = fill_words;
    rx_idle_aligned = 1'b1;
    rx_idle_fill = 1'b1;
    latency_expected = -1;
    tolerate_slip = 1'b1;
    allow_skip = 1;
    mark = match_entry.size();
    lost_mark = lost_entries.size();
    tx_period = core_period * 0.992;
    slip_start = $realtime;
    for (int b = 0; b < cases[work].block_first.size(); b++)
      play_block(work, b);
    wait_rx_idle();
    repeat (600) @(negedge core_clk);
    snapshot();
    drift = ($realtime - slip_start) * (1.0 / tx_period - 1.0 / core_period);
    reg_rd(ADDR_SLIPS, slips);
    tx_period = core_period;
    low = $rtoi(drift / 9.0);
    high = $rtoi(drift / 5.0) + 1;
    note($sformatf("SLIPS %0d for a drift of %0.1f words; %0d data blocks broken by slips, %0d whole",
                   slips, drift, slip_damaged, match_entry.size() - mark));
    if (slips < 1 || slips < low || slips > high)
      fail($sformatf("SLIPS is %0d for a drift of %0.1f words, expected %0d to %0d", slips, drift,
                     low, high));
    if (slip_damaged > slips)
      fail($sformatf("%0d blocks broken by %0d slips", slip_damaged, slips));
    expect_equal("data blocks lost other than by a slip", lost_entries.size() - lost_mark,
                 slip_damaged);

    note("a tx reset clears the tx counters");
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (20) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    repeat (2 * BLOCK) @(negedge tx_clk);
    snapshot();
    counter_check(ADDR_SLIPS, 0, "SLIPS after a tx reset");
    counter_check(ADDR_SENT_BLOCKS, 0, "SENT_BLOCKS after a tx reset with fill only");

    // Sightings at offset 11 in fill blocks 0 and 1, then 9 bits repeat in
    // block 1, so blocks 2 to 4 carry the sync field at offset 20 in the
    // same word. Block 4 holds the third sighting there and must be the
    // first block passed on.
    note("hunt from a core reset: two sightings at offset 11, a jump of 9 bits, data from the third sighting at offset 20");
    rx_idle_fill = 1'b0;
    wait_rx_idle();
    restart_forward();
    tolerate_slip = 1'b0;
    allow_skip = 0;
    mark = match_entry.size();
    if (!play_jump(work, '{-1, -1, -1, -1, 4, 5, 6, 7, -1}, 11, 20 + BLOCK + 60, 9))
      return;
    wait_delivered(60000.0);
    note($sformatf("%0d data blocks left bit-exact after the jump, the first from block 4", match_entry.size() - mark));
    reg_check(ADDR_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, "STATUS.rx_locked after the jump");
    snapshot();
    counter_check(ADDR_DATA_BLOCKS, 4, "DATA_BLOCKS after the jump");
    counter_check(ADDR_LOCK_LOSSES, 0, "LOCK_LOSSES after a jump before lock");
  endtask


  task automatic end_run();
    note($sformatf("tx_data: %0d data blocks (%0d as expected), %0d fill blocks, %0d fill blocks cut short, %0d blocks broken, %0d cut by tx_rst_n",
                   tx_data_blocks, match_entry.size(), tx_fill_blocks, tx_aborted_fill, tx_broken,
                   tx_reset_cuts));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin : main
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("cases=%s", case_folder));
    trace = $test$plusargs("trace");
    tx_period = core_period;
    tx_phase = 0.37 * core_period;
    note($sformatf("test %s, core_clk and tx_clk %0.4f ns", test_name, core_period));
    run_clocks();
    watchdog();
    load_fill();
    case (test_name)
      "workload":      test_workload();
      "bypass":        test_bypass();
      "uncorrectable": test_uncorrectable();
      "fill":          test_fill();
      "modes":         test_modes();
      "resets":        test_resets();
      "backchannel":   test_backchannel();
      "registers":     test_registers();
      "mbist":         test_mbist();
      "jtag":          test_jtag();
      "align":         test_align();
      "power":         test_power();
      default:         fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
