// Transmit path testbench: bypass, transmit buffer and transmit unit
`timescale 1ns/1ps

module tb_txbuf;
  import rtmr_pkg::*;

  localparam real CORE_PERIOD = 8.0;
  localparam int RX_LATENCY = 5;
  localparam int RING = 512;
  localparam int MAX_SENT = 4096;

  localparam int TAG_FEC = 0;
  localparam int TAG_BYPASS = 1;
  localparam int TAG_DROP = 2;
  localparam int MARCH_ACCESSES = 10 * 256;

  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        test_mode = 1'b0;

  // Receive unit outputs, as the source drives them
  logic [7:0]  slot = 8'd0;
  logic [63:0] byp_in_word = '0;
  logic        byp_in_valid = 1'b0;
  logic        desc_push = 1'b0;
  logic [7:0]  desc_addr = 8'd0;
  logic        desc_fill = 1'b0;

  // FEC domain output after the clamps
  logic [63:0] fec_word;
  logic        fec_valid = 1'b0;

  logic [63:0] byp_out_word;
  logic        byp_out_valid;
  logic [7:0]  byp_out_addr;
  logic [5:0]  cfg_lag = 6'd12;
  logic        cfg_loaded = 1'b0;
  logic [63:0] rd_word;
  logic        rd_valid;
  logic [6:0]  rd_index;
  logic        rd_fill;
  logic        stat_slip;
  logic        bist_req_reg = 1'b0;
  logic        bist_req_tap = 1'b0;
  logic        fec_bist_hold;
  logic        fec_bist_start;
  logic        fec_bist_done = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        stat_sent_block;

  rtmr_bypass u_bypass (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .in_word  (byp_in_word),
    .in_valid (byp_in_valid),
    .in_addr  (slot),
    .out_word (byp_out_word),
    .out_valid(byp_out_valid),
    .out_addr (byp_out_addr)
  );

  rtmr_txbuf u_txbuf (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .test_mode     (test_mode),
    .slot          (slot),
    .fec_word      (fec_word),
    .fec_valid     (fec_valid),
    .byp_word      (byp_out_word),
    .byp_valid     (byp_out_valid),
    .byp_addr      (byp_out_addr),
    .desc_push     (desc_push),
    .desc_addr     (desc_addr),
    .desc_fill     (desc_fill),
    .cfg_lag       (cfg_lag),
    .cfg_loaded    (cfg_loaded),
    .rd_word       (rd_word),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_fill       (rd_fill),
    .stat_slip     (stat_slip),
    .bist_req_reg  (bist_req_reg),
    .bist_req_tap  (bist_req_tap),
    .fec_bist_hold (fec_bist_hold),
    .fec_bist_start(fec_bist_start),
    .fec_bist_done (fec_bist_done),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  rtmr_tx u_tx (
    .clk            (tx_clk),
    .rst_n          (tx_rst_n),
    .rd_word        (rd_word),
    .rd_valid       (rd_valid),
    .rd_index       (rd_index),
    .rd_fill        (rd_fill),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .stat_sent_block(stat_sent_block)
  );

  // Clocks: equal periods, tx_clk shifted; tx_half changes for drift
  real tx_half = CORE_PERIOD / 2.0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.0;
    forever #(tx_half) tx_clk = !tx_clk;
  end

  int errors = 0;

  task automatic fail(string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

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

  // GF(2^8) for the fill parity check
  function automatic logic [7:0] gf_multiply(logic [7:0] left, logic [7:0] right);
    logic [7:0] product;
    product = 8'd0;
    for (int index = 7; index >= 0; index--) begin
      product = product[7] ? ((product << 1) ^ 8'h1D) : (product << 1);
      if (right[index]) begin
        product = product ^ left;
      end
    end
    return product;
  endfunction

  // ---------------------------------------------------------------------
  // Source: the receive unit's outputs and an ideal FEC domain of
  // FEC_DELAY cycles

  int          mode = TAG_BYPASS;
  byte         plan [$];
  bit          source_on = 1'b0;
  int          core_cycle = 0;
  int          source_word = -1;
  int          source_tag;
  bit          source_fill;
  int          source_id;
  logic [7:0]  source_start;
  logic [63:0] source_plain [BLOCK_WORDS];
  logic [63:0] delay_word [256];
  bit          delay_valid [256];

  // Sent data blocks by id: content, word 0 time, and whether loss is allowed
  logic [63:0] sent_plain [RING][BLOCK_WORDS];
  real         sent_time [MAX_SENT];
  int          sent_tag [MAX_SENT];
  bit          sent_lossy [MAX_SENT];
  int          sent_count = 0;
  bit          lossy_window = 1'b0;

  initial begin
    for (int index = 0; index < 256; index++) begin
      delay_valid[index] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    byte kind;
    core_cycle <= core_cycle + 1;
    if (core_rst_n) begin
      slot <= slot + 8'd1;
    end else begin
      slot <= 8'd0;
      source_word = -1;
      for (int index = 0; index < 256; index++) begin
        delay_valid[index] = 1'b0;
      end
    end
    byp_in_valid <= 1'b0;
    desc_push <= 1'b0;

    // Start a block from the plan, or stay idle
    if (source_word < 0 && source_on && core_rst_n && plan.size() != 0) begin
      kind = plan.pop_front();
      if (kind != "-") begin
        source_word = 0;
        source_tag = mode;
        source_fill = (kind == "F");
        source_start = slot + 8'd1;
        if (source_fill) begin
          source_plain[0] = FILL_HEADER;
          for (int word = 1; word < BLOCK_WORDS; word++) begin
            source_plain[word] = 64'd0;
          end
        end else begin
          source_id = sent_count;
          source_plain[0] = {8'h01, 8'(source_id >> 8), 8'(source_id), 8'h02, SYNC_FIELD};
          for (int word = 1; word < BLOCK_WORDS; word++) begin
            source_plain[word] = {$urandom, $urandom};
          end
          for (int word = 0; word < BLOCK_WORDS; word++) begin
            sent_plain[source_id % RING][word] = source_plain[word];
          end
          sent_time[source_id] = $realtime;
          sent_tag[source_id] = source_tag;
          sent_lossy[source_id] = lossy_window || (source_tag == TAG_DROP);
          sent_count++;
        end
      end
    end

    // Present the word on its path, with the slot as its address
    if (source_word >= 0) begin
      if (!source_fill && source_tag == TAG_BYPASS) begin
        byp_in_valid <= 1'b1;
        byp_in_word <= source_plain[source_word];
      end
      if (!source_fill && source_tag == TAG_FEC) begin
        delay_word[(core_cycle + FEC_DELAY) % 256] = source_plain[source_word];
        delay_valid[(core_cycle + FEC_DELAY) % 256] = 1'b1;
      end
      if (source_word == BLOCK_WORDS - 1) begin
        desc_push <= 1'b1;
        desc_addr <= source_start;
        desc_fill <= source_fill || (source_tag == TAG_DROP);
        source_word = -1;
      end else begin
        source_word++;
      end
    end

    // FEC domain output, unknown between words
    fec_valid <= delay_valid[core_cycle % 256];
    fec_word <= delay_valid[core_cycle % 256] ? delay_word[core_cycle % 256] : 'x;
    delay_valid[core_cycle % 256] = 1'b0;
  end

  // ---------------------------------------------------------------------
  // Monitor: frame tx_data by its sync field, descramble, and check

  real         launch_time;
  logic [63:0] got [BLOCK_WORDS];
  int          got_count = -1;
  int          next_sent = 0;
  int          data_blocks = 0;
  int          fill_blocks = 0;
  int          cut_blocks = 0;
  int          aborted_fills = 0;
  int          sent_counted = 0;
  int          slips = 0;
  real         block_launch;
  logic [63:0] fill_reference [BLOCK_WORDS];
  bit          fill_known = 1'b0;
  real         latency [TAG_DROP + 1];
  bit          latency_seen [TAG_DROP + 1];
  bit          measure = 1'b1;
  bit          quiet = 1'b0;

  int bist_cycles = 0;
  int launch_bist_cycles;
  int block_bist_cycles;

  always @(posedge core_clk) begin
    bist_cycles <= bist_busy ? bist_cycles + 1 : 0;
  end

  always @(posedge tx_clk) begin
    launch_time = $realtime;
    launch_bist_cycles = bist_cycles;
  end

  always @(negedge tx_clk) begin
    if (!tx_rst_n) begin
      if (got_count > 0 && got[0] != FILL_HEADER) begin
        data_blocks++;
      end
      got_count = -1;
    end else begin
      sent_counted += stat_sent_block;
      slips += stat_slip;
      if (tx_valid) begin
        take_word(tx_data);
      end
    end
  end

  task automatic take_word(logic [63:0] word);
    if (word[31:0] == SYNC_FIELD) begin
      if (got_count >= 0 && got_count < BLOCK_WORDS) begin
        check_block(got_count);
      end
      got_count = 0;
      block_launch = launch_time;
      block_bist_cycles = launch_bist_cycles;
    end else if (got_count < 0 || got_count == BLOCK_WORDS) begin
      fail("word outside a block on tx_data");
      return;
    end
    got[got_count] = word ^ key[got_count];
    got_count++;
    if (got_count == BLOCK_WORDS) begin
      check_block(BLOCK_WORDS);
    end
  endtask

  // Fill words are checked once against the code, then by the first fill block
  task automatic learn_fill();
    logic [7:0] syndrome;
    logic [7:0] root;
    logic [7:0] symbol;
    for (int word = 1; word < DATA_WORDS; word++) begin
      if (got[word] !== 64'd0) begin
        fail("fill block with a non-zero data word");
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      root = 8'd1;
      for (int power = 0; power < PARITY_SYMBOLS; power++) begin
        syndrome = 8'd0;
        for (int position = 0; position < CODE_SYMBOLS; position++) begin
          symbol = got[position / 2][(lane + 4 * (position % 2)) * 8 +: 8];
          syndrome = gf_multiply(syndrome, root) ^ symbol;
        end
        if (syndrome != 8'd0) begin
          fail($sformatf("fill block lane %0d is not a codeword (syndrome %0d)", lane, power));
        end
        root = gf_multiply(root, 8'd2);
      end
    end
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      fill_reference[word] = got[word];
    end
    fill_known = 1'b1;
  endtask

  task automatic check_block(int length);
    int id;
    int match;
    real cycles;
    if (got[0] == FILL_HEADER) begin
      if (!fill_known && length == BLOCK_WORDS) begin
        learn_fill();
      end
      for (int word = 0; word < length; word++) begin
        if (fill_known && got[word] !== fill_reference[word]) begin
          fail($sformatf("fill block word %0d wrong", word));
        end
      end
      if (length < BLOCK_WORDS) begin
        aborted_fills++;
      end else begin
        fill_blocks++;
      end
      return;
    end
    if (block_bist_cycles > 10) begin
      fail("data block started during a transmit buffer BIST");
    end
    id = {got[0][55:48], got[0][47:40]};
    if (id < next_sent || id >= sent_count) begin
      fail($sformatf("data block %0d out of order or never sent", id));
      return;
    end
    for (int skipped = next_sent; skipped < id; skipped++) begin
      if (!sent_lossy[skipped]) begin
        fail($sformatf("data block %0d lost", skipped));
      end
    end
    next_sent = id + 1;
    if (sent_tag[id] == TAG_DROP) begin
      fail($sformatf("DROP block %0d sent", id));
    end

    // Data up to a slip, fill words after it
    match = 0;
    while (match < length && got[match] === sent_plain[id % RING][match]) begin
      match++;
    end
    if (length < BLOCK_WORDS) begin
      fail($sformatf("data block %0d cut after %0d words", id, length));
    end
    for (int word = match; word < length; word++) begin
      if (!fill_known || got[word] !== fill_reference[word]) begin
        fail($sformatf("data block %0d word %0d neither data nor fill: %h data %h fill %h", id, word, got[word], sent_plain[id % RING][word], fill_reference[word]));
        return;
      end
    end
    if (match < BLOCK_WORDS) begin
      cut_blocks++;
      if (!sent_lossy[id]) begin
        fail($sformatf("data block %0d cut at word %0d", id, match));
      end
    end
    data_blocks++;
    cycles = (block_launch - sent_time[id]) / CORE_PERIOD + RX_LATENCY;
    if (measure && match == BLOCK_WORDS && !sent_lossy[id]) begin
      latency[sent_tag[id]] = cycles;
      latency_seen[sent_tag[id]] = 1'b1;
    end
    if (!quiet) begin
      $display("tb_txbuf: block %0d %s, %0.2f cycles", id, (sent_tag[id] == TAG_FEC) ? "FEC" : "bypass", cycles);
    end
  endtask

  // ---------------------------------------------------------------------
  // Scenario steps

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send(string kinds);
    for (int index = 0; index < kinds.len(); index++) begin
      plan.push_back(kinds[index]);
    end
  endtask

  task automatic drain_plan();
    while (plan.size() != 0 || source_word >= 0) begin
      @(posedge core_clk);
    end
  endtask

  // Let the last blocks reach tx_data
  task automatic flush();
    drain_plan();
    core_cycles(FEC_DELAY + 2 * BLOCK_WORDS);
  endtask

  // Change the tag in the middle of a block
  task automatic set_mode(int tag);
    @(posedge core_clk);
    while (source_word != 60) begin
      @(posedge core_clk);
    end
    mode = tag;
  endtask

  task automatic expect_latency(string name, int tag, real low, real high);
    if (!latency_seen[tag]) begin
      fail($sformatf("%s: no latency measured", name));
    end else if (latency[tag] < low || latency[tag] > high) begin
      fail($sformatf("%s: latency %0.2f cycles, expected %0.2f to %0.2f", name, latency[tag], low, high));
    end else begin
      $display("tb_txbuf: %s latency %0.2f cycles", name, latency[tag]);
    end
    latency_seen[tag] = 1'b0;
  endtask

  // Port discipline of the memories during BIST
  always @(posedge core_clk) begin
    if (!core_rst_n || !tx_rst_n) begin
      // Before reset the controllers hold random states
    end else if (u_txbuf.u_ram0.a_bist_en && u_txbuf.u_ram0.a_men) begin
      fail("port A functional access while its BIST runs");
    end
    if (core_rst_n && tx_rst_n && u_txbuf.u_bist_a.busy && (u_txbuf.u_ram0.b_men || u_txbuf.u_ram0.b_bist_men)) begin
      fail("port B active while port A is tested");
    end
  end

  always @(posedge tx_clk) begin
    if (!core_rst_n || !tx_rst_n) begin
      // Before reset the controllers hold random states
    end else if (u_txbuf.u_ram0.b_bist_en && u_txbuf.u_ram0.b_men) begin
      fail("port B functional access while its BIST runs");
    end
    if (core_rst_n && tx_rst_n && u_txbuf.u_bist_b.busy && (u_txbuf.u_ram0.a_men || u_txbuf.u_ram0.a_bist_men)) begin
      fail("port A active while port B is tested");
    end
  end

  // Request pulses as the sources drive them: the register file for one
  // bc_clk cycle, the TAP for four TCK cycles. With hold_level the request
  // stays high, as a toggle source leaves it after an odd number of requests.
  task automatic request_bist(bit from_tap, bit hold_level);
    #5.3;
    if (from_tap) begin
      bist_req_tap = 1'b1;
      if (!hold_level) begin
        #160;
        bist_req_tap = 1'b0;
      end
    end else begin
      bist_req_reg = 1'b1;
      if (!hold_level) begin
        #80;
        bist_req_reg = 1'b0;
      end
    end
  endtask

  // Count the starts seen on either side
  int busy_rises = 0;
  int hold_rises = 0;
  logic busy_last = 1'b0;
  logic hold_last = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (bist_busy && !busy_last) busy_rises++;
      if (fec_bist_hold && !hold_last) hold_rises++;
    end
    busy_last <= bist_busy;
    hold_last <= fec_bist_hold;
  end

  // Gated clocks: the BIST controllers and their sequencer stay stopped
  // while no BIST runs, and the descriptor queue is clocked once a push
  bit gate_watch = 1'b0;
  int idle_bist_edges = 0;
  int desc_edges = 0;
  int desc_pushes = 0;
  int bist_a_edges = 0;
  int bist_b_edges = 0;

  always @(posedge u_txbuf.bist_a_clk) begin
    idle_bist_edges += (gate_watch && core_rst_n);
    bist_a_edges++;
  end

  always @(posedge u_txbuf.bist_b_clk) begin
    idle_bist_edges += (gate_watch && tx_rst_n);
    bist_b_edges++;
  end

  always @(posedge u_txbuf.sequence_clk) begin
    idle_bist_edges += (gate_watch && core_rst_n);
  end

  always @(posedge u_txbuf.desc_clk) begin
    desc_edges += (gate_watch && core_rst_n);
  end

  always @(posedge core_clk) begin
    desc_pushes += (gate_watch && core_rst_n && desc_push);
  end

  // Run one BIST from a request; the FEC side answers after fec_answer
  // cycles, or never when it is negative
  task automatic run_bist(bit from_tap, bit hold_level, int fec_answer, int hold_low, int hold_high,
                          logic [3:0] want_fail);
    int  hold_cycles;
    int  start_after;
    bit  a_was_done;
    hold_cycles = 0;
    start_after = -1;
    bist_a_edges = 0;
    bist_b_edges = 0;
    fork
      request_bist(from_tap, hold_level);
    join_none
    while (!fec_bist_hold) begin
      @(posedge core_clk);
    end
    while (fec_bist_hold) begin
      @(negedge core_clk);
      hold_cycles++;
      if (fec_bist_start) begin
        if (start_after >= 0) begin
          fail("fec_bist_start pulsed twice");
        end
        start_after = hold_cycles;
      end
      if (fec_answer >= 0 && hold_cycles == fec_answer) begin
        fec_bist_done = 1'b0;
      end
      if (fec_answer >= 0 && hold_cycles == fec_answer + 10) begin
        fec_bist_done = 1'b1;
      end
      if (u_txbuf.u_bist_b.busy && !u_txbuf.u_bist_a.done) begin
        fail("port B tested before port A was done");
      end
    end
    if (start_after != 4) begin
      fail($sformatf("fec_bist_start %0d cycles after fec_bist_hold rose, expected 4", start_after));
    end
    if (hold_cycles < hold_low || hold_cycles > hold_high) begin
      fail($sformatf("fec_bist_hold high %0d cycles, expected %0d to %0d", hold_cycles, hold_low, hold_high));
    end
    while (bist_busy) begin
      @(posedge core_clk);
    end
    if (!bist_done || bist_fail != want_fail) begin
      fail($sformatf("BIST done %0b fail %b, expected fail %b", bist_done, bist_fail, want_fail));
    end
    $display("tb_txbuf: BIST from %s: hold %0d cycles, fail %b, %0d and %0d controller clock edges",
             from_tap ? "TAP" : "register", hold_cycles, bist_fail, bist_a_edges, bist_b_edges);
    if (bist_a_edges < MARCH_ACCESSES || bist_b_edges < MARCH_ACCESSES) begin
      fail("a BIST controller was clocked for fewer cycles than its March takes");
    end
  endtask

  // Raise a request and leave it high through its BIST, then drop it in
  // mid-traffic, as a source reset after an odd number of toggles would
  task automatic source_reset(bit from_tap, string name);
    int busy_before;
    int hold_before;
    $display("tb_txbuf: %s source reset after an odd number of requests", name);
    quiet = 1'b1;
    lossy_window = 1'b1;
    for (int index = 0; index < 200; index++) begin
      send("F");
    end
    busy_before = busy_rises;
    run_bist(from_tap, 1'b1, 3000, 3010, 3020, 4'b0000);
    if (busy_rises != busy_before + 1) begin
      fail($sformatf("%s: %0d transmit-buffer BIST runs for one request", name, busy_rises - busy_before));
    end
    plan.delete();
    drain_plan();
    send("DDD");
    flush();
    lossy_window = 1'b0;
    busy_before = busy_rises;
    hold_before = hold_rises;
    send("DDDDDDDD");
    while (plan.size() > 4) begin
      @(posedge core_clk);
    end
    #3.1;
    if (from_tap) begin
      bist_req_tap = 1'b0;
    end else begin
      bist_req_reg = 1'b0;
    end
    flush();
    quiet = 1'b0;
    if (busy_rises != busy_before || hold_rises != hold_before) begin
      fail($sformatf("%s source reset: the falling request started %0d transmit-buffer and %0d FEC BIST runs",
                     name, busy_rises - busy_before, hold_rises - hold_before));
    end else begin
      $display("tb_txbuf: %s source reset started nothing", name);
    end
  endtask

  // Change LATENCY with traffic running and check the new latency. The
  // read side slips when the level leaves the window around the clamped
  // value, and keeps its level otherwise.
  real base_latency;
  int  level_lag;
  int  want_slips;

  task automatic change_lag(int value);
    int clamped;
    clamped = (value < LAG_MIN) ? LAG_MIN : ((value > LAG_MAX) ? LAG_MAX : value);
    if (level_lag < clamped - SLIP_WINDOW || level_lag > clamped + SLIP_WINDOW) begin
      level_lag = clamped;
      want_slips++;
    end
    lossy_window = 1'b1;
    send("DDDDDDDD");
    core_cycles(FEC_DELAY + 2 * BLOCK_WORDS + 50);
    cfg_lag = 6'(value);
    core_cycles(2 * BLOCK_WORDS);
    lossy_window = 1'b0;
    flush();
    expect_latency($sformatf("LATENCY %0d", value), TAG_BYPASS,
                   base_latency + level_lag - 12 - 0.01, base_latency + level_lag - 12 + 0.01);
  endtask

  // ---------------------------------------------------------------------
  // Scenario

  int slips_before;

  initial begin
    $display("tb_txbuf: write paths, latency, slips, realignment and BIST");
    core_cycles(3);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    source_on = 1'b1;
    core_cycles(20);
    cfg_loaded = 1'b1;
    gate_watch = 1'b1;

    // Bypass, then FEC from a block boundary with nothing lost
    $display("tb_txbuf: bypass path, then FEC");
    send("FDDFDD");
    drain_plan();
    send("DDFDDD");
    set_mode(TAG_FEC);
    flush();
    expect_latency("bypass", TAG_BYPASS, 225.0, 240.0);
    expect_latency("FEC", TAG_FEC, 225.0, 240.0);

    // Forced switch: two DROP blocks, then bypass
    $display("tb_txbuf: forced switch, two DROP blocks");
    send("DDDDDD");
    set_mode(TAG_DROP);
    set_mode(TAG_DROP);
    set_mode(TAG_BYPASS);
    flush();

    // FEC and back with two fill blocks, nothing lost
    $display("tb_txbuf: FEC, then bypass after two fill blocks");
    send("DDFFDD");
    set_mode(TAG_FEC);
    while (plan.size() > 2) begin
      @(posedge core_clk);
    end
    set_mode(TAG_BYPASS);
    flush();
    expect_latency("bypass after FEC", TAG_BYPASS, 225.0, 240.0);
    expect_latency("FEC before bypass", TAG_FEC, 225.0, 240.0);

    // Latency set-point: clamped, and taken at the next slip, which a
    // change of more than the window causes
    $display("tb_txbuf: lag changes and slips");
    base_latency = latency[TAG_BYPASS];
    slips_before = slips;
    level_lag = 12;
    want_slips = 0;
    change_lag(20);
    change_lag(50);
    change_lag(2);
    change_lag(12);
    change_lag(14);
    change_lag(15);
    change_lag(9);
    change_lag(8);
    change_lag(20);
    change_lag(12);
    if (slips != slips_before + want_slips) begin
      fail($sformatf("%0d slips in the lag changes, expected %0d", slips - slips_before, want_slips));
    end

    // Realign: the source stops, then resumes at another phase; a
    // descriptor start cuts a self-framed fill block
    $display("tb_txbuf: new block phase after a gap");
    send("DD-");
    drain_plan();
    core_cycles(250);
    send("DDDD");
    flush();
    if (aborted_fills == 0) begin
      fail("no self-framed fill block was cut by the new phase");
    end
    expect_latency("after realignment", TAG_BYPASS, 225.0, 240.0);

    // tx_clk a little fast: the level sinks until it slips
    $display("tb_txbuf: tx_clk fast by 0.2%%");
    slips_before = slips;
    quiet = 1'b1;
    lossy_window = 1'b1;
    tx_half = CORE_PERIOD * 0.998 / 2.0;
    for (int index = 0; index < 40; index++) begin
      send("DF");
    end
    drain_plan();
    tx_half = CORE_PERIOD / 2.0;
    lossy_window = 1'b0;
    quiet = 1'b0;
    if (slips == slips_before) begin
      fail("no slip while tx_clk ran fast");
    end
    $display("tb_txbuf: %0d slips while tx_clk ran fast", slips - slips_before);
    lossy_window = 1'b1;
    cfg_lag = 6'd20;
    core_cycles(2 * BLOCK_WORDS);
    cfg_lag = 6'd12;
    core_cycles(2 * BLOCK_WORDS);
    lossy_window = 1'b0;
    send("DDD");
    flush();
    expect_latency("after the drift", TAG_BYPASS, 225.0, 240.0);

    // Traffic alone clocks neither BIST controller
    gate_watch = 1'b0;
    $display("tb_txbuf: without BIST, %0d BIST clock edges; %0d descriptor clock edges for %0d pushes",
             idle_bist_edges, desc_edges, desc_pushes);
    if (idle_bist_edges != 0) begin
      fail("a BIST controller or its sequencer was clocked with no BIST running");
    end
    if (desc_pushes < 20 || desc_edges != desc_pushes) begin
      fail("the descriptor queue was clocked other than once a push");
    end

    // BIST from the register, with the FEC side answering
    $display("tb_txbuf: BIST from the register request");
    quiet = 1'b1;
    lossy_window = 1'b1;
    for (int index = 0; index < 60; index++) begin
      send("D");
    end
    fec_bist_done = 1'b1;
    core_cycles(FEC_DELAY + 2 * BLOCK_WORDS + 50);
    run_bist(1'b0, 1'b0, 3000, 3010, 3020, 4'b0000);
    drain_plan();
    lossy_window = 1'b0;
    send("DDD");
    flush();
    quiet = 1'b0;

    // BIST from the TAP with a stuck bit on lane 1 port B, and no FEC answer
    $display("tb_txbuf: BIST from the TAP, FEC silent, lane 1 faulty");
    quiet = 1'b1;
    lossy_window = 1'b1;
    for (int index = 0; index < 200; index++) begin
      send("F");
    end
    force u_txbuf.b_lane_dout[1][5] = 1'b0;
    run_bist(1'b1, 1'b0, -1, 20000, 20006, 4'b0010);
    release u_txbuf.b_lane_dout[1][5];
    plan.delete();
    drain_plan();
    lossy_window = 1'b0;
    send("DDD");
    flush();
    quiet = 1'b0;

    // A reset of either side in mid-traffic; the first block after it is whole
    $display("tb_txbuf: core reset with FEC words in flight");
    lossy_window = 1'b1;
    send("DDDDDD");
    set_mode(TAG_FEC);
    core_cycles(FEC_DELAY + 2 * BLOCK_WORDS);
    core_rst_n = 1'b0;
    plan.delete();
    core_cycles(5);
    core_rst_n = 1'b1;
    core_cycles(3 * BLOCK_WORDS);
    lossy_window = 1'b0;
    send("DDDD");
    flush();
    expect_latency("after a core reset", TAG_FEC, 225.0, 240.0);
    $display("tb_txbuf: tx reset in mid-traffic");
    lossy_window = 1'b1;
    send("DDDDDD");
    core_cycles(FEC_DELAY + 2 * BLOCK_WORDS);
    tx_rst_n = 1'b0;
    cfg_loaded = 1'b0;
    core_cycles(5);
    tx_rst_n = 1'b1;
    core_cycles(20);
    cfg_loaded = 1'b1;
    drain_plan();
    lossy_window = 1'b0;
    send("DDDD");
    flush();
    expect_latency("after a tx reset", TAG_FEC, 225.0, 240.0);

    // A source reset after one request: the request falls in mid-traffic
    // and must start nothing, so that no data block is lost
    source_reset(1'b0, "register");
    source_reset(1'b1, "TAP");

    // Totals
    if (sent_counted != data_blocks) begin
      fail($sformatf("%0d blocks counted sent, %0d data blocks seen", sent_counted, data_blocks));
    end
    if (next_sent != sent_count) begin
      fail($sformatf("%0d data blocks sent, last seen %0d", sent_count, next_sent - 1));
    end
    $display("tb_txbuf: %0d data blocks, %0d fill blocks, %0d cut data blocks, %0d cut fill blocks, %0d slips",
             data_blocks, fill_blocks, cut_blocks, aborted_fills, slips);
    finish();
  end

  task automatic finish();
    if (errors == 0) begin
      $display("PASS: tb_txbuf");
    end else begin
      $display("FAIL: tb_txbuf, %0d errors", errors);
      $fatal(1, "tb_txbuf failed");
    end
    $finish;
  endtask

  // Break the Gray pointer once, to see the crossing check fire
  initial begin
    logic [7:0] broken;
    if ($test$plusargs("break_gray")) begin
      #40us;
      $display("tb_txbuf: forcing a jump of the write pointer");
      @(posedge core_clk);
      broken = u_txbuf.write_gray ^ 8'h06;
      force u_txbuf.write_gray = broken;
      @(posedge core_clk);
      release u_txbuf.write_gray;
    end
  end

  initial begin
    #4ms;
    $display("FAIL: tb_txbuf timed out");
    $fatal(1, "timeout");
  end

endmodule
