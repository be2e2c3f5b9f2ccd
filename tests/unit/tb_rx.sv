// Receive unit testbench
`timescale 1ns/1ps

module tb_rx;
  import rtmr_pkg::*;

  localparam int MAX_RAW = 262144;
  localparam int MAX_BLOCKS = 1536;
  localparam int LATENCY = 5;
  localparam int LAST_WORD_INDEX = BLOCK_WORDS - 1;

  localparam int TAG_FEC = 0;
  localparam int TAG_BYPASS = 1;
  localparam int TAG_DROP = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        path_fec = 1'b1;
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

  rtmr_rx u_dut (.*);

  always #4 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  // Raw words as sampled by the unit, and the cycle of each
  logic [63:0] raw [MAX_RAW];
  int          raw_cycle [MAX_RAW];
  int          raw_count = 0;

  // Expected blocks, in order
  int exp_raw [MAX_BLOCKS];
  int exp_offset [MAX_BLOCKS];
  int exp_tag [MAX_BLOCKS];
  bit exp_fill [MAX_BLOCKS];
  bit exp_broken [MAX_BLOCKS];
  int exp_count = 0;
  int checked = 0;

  // Expected event counts
  int want_data = 0;
  int want_fill = 0;
  int want_lost = 0;
  int want_losses = 0;

  task automatic expect_block(int raw_index, int offset, int tag, bit fill, bit broken);
    exp_raw[exp_count] = raw_index;
    exp_offset[exp_count] = offset;
    exp_tag[exp_count] = tag;
    exp_fill[exp_count] = fill;
    exp_broken[exp_count] = broken;
    exp_count++;
    if (fill) begin
      want_fill++;
    end else begin
      want_data++;
      if (tag == TAG_DROP) begin
        want_lost++;
      end
    end
  endtask

  // Drive one word, sampled at the next rising edge
  task automatic feed(logic [63:0] word, bit valid);
    @(negedge clk);
    rx_data = word;
    rx_valid = valid;
    @(posedge clk);
    if (valid) begin
      raw[raw_count] = word;
      raw_cycle[raw_count] = cycle;
      raw_count++;
    end
  endtask

  task automatic gap(int cycles);
    for (int index = 0; index < cycles; index++) begin
      feed({$urandom, $urandom}, 1'b0);
    end
  endtask

  // Plain block of a kind: D data, F fill, N data header one byte off
  // the fill header, G fill header with one bit flipped, X data with a bad
  // sync, S data whose word false_word is false_plain
  logic [63:0] plain [BLOCK_WORDS];
  int          false_word = 2;
  logic [63:0] false_plain;

  task automatic make_block(byte kind, int number);
    for (int word = 1; word < BLOCK_WORDS; word++) begin
      plain[word] = (kind == "F") ? 64'd0 : {$urandom, $urandom};
    end
    if (kind == "S") begin
      plain[false_word] = false_plain;
    end
    case (kind)
      "F": plain[0] = FILL_HEADER;
      "N": plain[0] = {8'h7F, 8'hFF, 8'hFF, 8'hFF, SYNC_FIELD};
      "G": plain[0] = FILL_HEADER ^ 64'h0000_0100_0000_0000;
      "X": plain[0] = {8'h01, 8'(number), 8'h00, 8'h01, SYNC_FIELD ^ 32'h0001_0000};
      default: plain[0] = {8'h03, 8'(number), 8'h02, 8'h01, SYNC_FIELD};
    endcase
  endtask

  // Send whole blocks delayed by offset bits, with random bits ahead and
  // one spare word behind. Returns the raw index of each block's word 0.
  int block_raw [64];
  bit lead_set = 1'b0;
  logic [63:0] lead_word;
  int segment_block = -1;
  int segment_word = 0;
  logic [63:0] carry;

  task automatic send_segment(int offset, string kinds, int gap_block = -1, int gap_word = 0,
                              int gap_cycles = 2, int slip_block = -1);
    logic [63:0] aligned;
    logic [127:0] pair;
    carry = lead_set ? lead_word : {$urandom, $urandom};
    for (int block = 0; block < kinds.len(); block++) begin
      make_block(kinds[block], block);
      // Slip the line by one whole word ahead of this block
      if (block == slip_block) begin
        aligned = {$urandom, $urandom};
        pair = {aligned, carry} << offset;
        feed(pair[127:64], 1'b1);
        carry = aligned;
      end
      block_raw[block] = raw_count;
      for (int word = 0; word < BLOCK_WORDS; word++) begin
        segment_block = block;
        segment_word = word;
        if (block == gap_block && word == gap_word) begin
          gap(gap_cycles);
        end
        aligned = plain[word] ^ key[word];
        pair = {aligned, carry} << offset;
        feed(pair[127:64], 1'b1);
        carry = aligned;
      end
    end
    aligned = {$urandom, $urandom};
    pair = {aligned, carry} << offset;
    feed(pair[127:64], 1'b1);
    segment_block = -1;
  endtask

  // Send the first words of one data block delayed by offset bits
  task automatic send_prefix(int offset, int words, byte kind = "D");
    logic [63:0] aligned;
    logic [127:0] pair;
    carry = {$urandom, $urandom};
    make_block(kind, 0);
    for (int word = 0; word < words; word++) begin
      aligned = plain[word] ^ key[word];
      pair = {aligned, carry} << offset;
      feed(pair[127:64], 1'b1);
      carry = aligned;
    end
  endtask

  function automatic logic [63:0] expected_word(int raw_index, int offset, int word);
    logic [127:0] window;
    window = {raw[raw_index + word + 1], raw[raw_index + word]};
    return 64'(window >> offset) ^ key[word];
  endfunction

  // Words written by either path, by slot, as the transmit buffer sees them
  logic [63:0] slot_word [256];
  int          slot_source [256];
  int          slot_cycle [256];
  int          fec_first_slot = -1;
  int          got_data = 0;
  int          got_fill = 0;
  int          got_lost = 0;
  int          got_losses = 0;
  int          block_starts [$];
  bit          wake_history [3];

  task automatic fail(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  initial begin
    for (int index = 0; index < 256; index++) begin
      slot_source[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      slot_cycle[slot] = cycle - 1;
      if (byp_addr !== slot) begin
        fail("bypass address differs from the slot");
      end
      if (fec_valid && byp_valid) begin
        fail("both paths valid in one cycle");
      end
      if (fec_valid) begin
        slot_word[slot] = fec_word;
        slot_source[slot] = TAG_FEC;
      end
      if (byp_valid) begin
        slot_word[slot] = byp_word;
        slot_source[slot] = TAG_BYPASS;
      end
      if (fec_first) begin
        fec_first_slot = slot;
      end
      if (fec_first && !fec_valid) begin
        fail("fec_first without fec_valid");
      end

      // The FEC clock needs two cycles of warning and stays awake through the block
      if (fec_valid && !(fec_wake && wake_history[0] && wake_history[1])) begin
        fail("fec_valid without two cycles of fec_wake before it");
      end
      wake_history[1] = wake_history[0];
      wake_history[0] = fec_wake;

      if (block_start) begin
        block_starts.push_back(cycle - 1);
      end
      got_data += stat_data_block;
      got_fill += stat_fill_block;
      got_lost += stat_lost_block;
      got_losses += stat_lock_loss;
      if (stat_lock_loss && locked) begin
        fail("lock loss counted while still locked");
      end
      if (desc_push) begin
        record_block();
      end
    end
  end

  // Record each block as it comes out, checked against the plan at the end
  logic [63:0] got_word [MAX_BLOCKS][BLOCK_WORDS];
  int          got_source [MAX_BLOCKS][BLOCK_WORDS];
  int          got_cycle [MAX_BLOCKS];
  int          got_start [MAX_BLOCKS];
  bit          got_first_ok [MAX_BLOCKS];
  bit          got_desc_fill [MAX_BLOCKS];
  int          got_count = 0;

  task automatic record_block();
    logic [7:0] addr;
    if (got_count >= MAX_BLOCKS) begin
      fail("too many blocks");
      return;
    end
    got_cycle[got_count] = slot_cycle[desc_addr];
    got_start[got_count] = (block_starts.size() == 0) ? -1 : block_starts.pop_front();
    got_first_ok[got_count] = (fec_first_slot == desc_addr);
    got_desc_fill[got_count] = desc_fill;
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      addr = desc_addr + 8'(word);
      got_word[got_count][word] = slot_word[addr];
      got_source[got_count][word] = slot_source[addr];
      slot_source[addr] = -1;
    end
    got_count++;
  endtask

  // Fill or DROP blocks write nothing, data blocks write all 120 words on
  // their tagged path, and word 0 leaves LATENCY cycles after it was sampled
  task automatic check_blocks();
    int want_source;
    int mismatches;
    if (got_count != exp_count) begin
      fail($sformatf("%0d blocks came out, %0d expected", got_count, exp_count));
    end
    for (int index = 0; index < got_count && index < exp_count; index++) begin
      if (got_cycle[index] - raw_cycle[exp_raw[index]] != LATENCY) begin
        fail($sformatf("block %0d: word 0 left %0d cycles after it was sampled, expected %0d",
                       index, got_cycle[index] - raw_cycle[exp_raw[index]], LATENCY));
      end
      if (got_start[index] != got_cycle[index] - 2) begin
        fail($sformatf("block %0d: block_start at %0d, not at tagging time", index, got_start[index]));
      end
      if (got_desc_fill[index] != (exp_fill[index] || exp_broken[index] || exp_tag[index] == TAG_DROP)) begin
        fail($sformatf("block %0d: desc_fill %0b", index, got_desc_fill[index]));
      end
      want_source = (exp_fill[index] || exp_tag[index] == TAG_DROP) ? -1 : exp_tag[index];
      if (want_source == TAG_FEC && !got_first_ok[index]) begin
        fail($sformatf("block %0d: fec_first not on word 0", index));
      end
      mismatches = 0;
      for (int word = 0; word < BLOCK_WORDS; word++) begin
        if (got_source[index][word] != want_source) begin
          mismatches++;
        end else if (want_source >= 0 && !exp_broken[index] &&
                     got_word[index][word] !== expected_word(exp_raw[index], exp_offset[index], word)) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("block %0d: %0d words wrong or on the wrong path", index, mismatches));
      end
      checked++;
    end
  endtask

  // Hunt registers as they would be if clocked on every edge. Wherever the
  // unit reads one of them, the gated copy must hold the same value.
  localparam logic [1:0] LOCK_SEARCH = 2'd0;
  localparam logic [1:0] LOCK_LOCKED = 2'd2;

  logic [63:0]  model_raw_word;
  logic [63:0]  model_raw_previous;
  logic [63:0]  model_aligned;
  logic [63:0]  model_sync_seen;
  logic [127:0] model_window;
  logic [127:0] model_window_last;
  logic [127:0] window_last;
  int           hunt_checks = 0;

  assign model_window = {model_raw_word, model_raw_previous};

  always @(posedge clk) begin
    model_window_last <= model_window;
    window_last <= u_dut.window;
    model_raw_word <= rx_data;
    model_raw_previous <= model_raw_word;
    model_aligned <= 64'(model_window >> u_dut.offset);
    for (int position = 0; position < 64; position++) begin
      model_sync_seen[position] <= (model_window[position +: 32] == SYNC_FIELD);
    end
  end

  always @(negedge clk) begin
    if (rst_n && cycle > 4 && u_dut.aligned_valid) begin
      if ((u_dut.boundary && u_dut.lock_state != LOCK_SEARCH) || u_dut.descramble_load) begin
        hunt_checks++;
        if (u_dut.aligned !== model_aligned) begin
          fail("aligned word read while its clock was stopped");
        end
      end
      if (u_dut.lock_state != LOCK_LOCKED) begin
        hunt_checks++;
        if (u_dut.sync_seen !== model_sync_seen || window_last[94:0] !== model_window_last[94:0]) begin
          fail("sync hits read while their clock was stopped");
        end
      end
    end
  end

  // Edges of each gated clock, counted over a measured stretch
  int measure_from = -1;
  int measure_cycles = 0;
  int hunt_edges = 0;
  int descramble_edges = 0;
  int delay_edges = 0;
  int fanout_edges = 0;

  function automatic bit measuring();
    return measure_from >= 0 && cycle >= measure_from && cycle < measure_from + measure_cycles;
  endfunction

  always @(posedge u_dut.hunt_clk) begin
    hunt_edges += measuring();
  end

  always @(posedge u_dut.descramble_clk) begin
    descramble_edges += measuring();
  end

  always @(posedge u_dut.delay_clk) begin
    delay_edges += measuring();
  end

  always @(posedge u_dut.fec_clk or posedge u_dut.bypass_clk) begin
    fanout_edges += measuring();
  end

  task automatic measure_blocks(int blocks);
    hunt_edges = 0;
    descramble_edges = 0;
    delay_edges = 0;
    fanout_edges = 0;
    measure_cycles = blocks * BLOCK_WORDS;
    measure_from = cycle + 1;
  endtask

  // Change path levels in the middle of a block, well away from a tag
  task automatic set_path(int tag);
    path_fec = (tag == TAG_FEC);
    path_drop = (tag == TAG_DROP);
  endtask

  // Wait until the segment being sent is in the middle of a block
  task automatic wait_block(int block);
    while (segment_block != block || segment_word < 60) begin
      @(posedge clk);
    end
  endtask

  // Send one segment whose S blocks carry the sync pattern at bit
  // bit_position of word, as it stands on the line, and expect lock at block 2
  task automatic false_sync_round(string kinds, int word, int bit_position, int offset, string round_name);
    logic [63:0] line;
    line = {$urandom, $urandom};
    line[bit_position +: 32] = SYNC_FIELD;
    false_word = word;
    false_plain = line ^ key[word];
    send_segment(offset, kinds);
    check_first_block($sformatf("%s, word %0d bit %0d, offset %0d", round_name, word, bit_position, offset));
    for (int block = 2; block < kinds.len() - 1; block++) begin
      expect_at(block, offset, TAG_FEC, 0, 0);
    end
    want_losses++;
  endtask

  // Send a segment at offset whose word 0 window also shows the sync field
  // at window_offset, from the word ahead of it. Arrangement 0 has nothing
  // more, 1 sends a block of 120 words at window_offset ahead, and 2 repeats
  // the false match in word 119 of block 0.
  task automatic shared_word_round(int arrangement, int window_offset, int offset);
    int first_block;
    first_block = (arrangement == 2) ? 3 : 2;
    lead_word = {$urandom, $urandom};
    lead_word[64 - offset + window_offset +: 32] = SYNC_FIELD;
    false_word = LAST_WORD_INDEX;
    false_plain = lead_word ^ key[LAST_WORD_INDEX];
    if (arrangement == 1) begin
      send_prefix(window_offset, BLOCK_WORDS);
    end
    lead_set = 1'b1;
    send_segment(offset, (arrangement == 2) ? "SDDDDXXXX" : "DDDDXXXX");
    lead_set = 1'b0;
    check_first_block($sformatf("false match at window offset %0d in arrangement %0d, offset %0d",
                                window_offset, arrangement, offset), first_block);
    for (int block = first_block; block < ((arrangement == 2) ? 8 : 7); block++) begin
      expect_at(block, offset, TAG_FEC, 0, 0);
    end
    want_losses++;
  endtask

  int phase_start;
  int old_phase;
  int short_offset;
  int new_offset;
  int rounds = 0;
  int rounds_on_time = 0;

  // Check that the first block passed on in the last segment is block 2,
  // whose word 0 carries the third sync field of the segment's phase
  task automatic check_first_block(string round_name, int first_block = 2);
    int first;
    int late;
    first = -1;
    for (int index = got_count - 1; index >= 0; index--) begin
      if (got_cycle[index] - LATENCY < raw_cycle[block_raw[0]]) begin
        break;
      end
      first = index;
    end
    rounds++;
    if (first < 0) begin
      fail($sformatf("%s: no block passed on", round_name));
      return;
    end
    late = got_cycle[first] - LATENCY - raw_cycle[block_raw[first_block]];
    if (late != 0) begin
      fail($sformatf("%s: first block passed on starts %0d words after the third sync field",
                     round_name, late));
    end else begin
      rounds_on_time++;
    end
  endtask

  initial begin
    $display("tb_rx: aligner, lock, descrambler and tagging");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    gap(3);

    // Offset 0: lock on the third sync, tags, fill, a break by rx_valid
    $display("tb_rx: offset 0, tags FEC, BYPASS and DROP, a break by rx_valid");
    fork
      send_segment(0, "DDDFDDFDFDDDDDD", 9, 50);
      begin
        set_path(TAG_FEC);
        wait_block(4);
        set_path(TAG_BYPASS);
        wait_block(6);
        set_path(TAG_DROP);
        wait_block(8);
        set_path(TAG_FEC);
        wait_block(13);
        set_path(TAG_BYPASS);
      end
    join
    phase_start = block_raw[0];
    // Blocks 0 and 1 are verified, block 2 locks; block 9 breaks and
    // blocks 10 and 11 verify again
    expect_at(2, 0, TAG_FEC, 0, 0);
    expect_at(3, 0, TAG_FEC, 1, 0);
    expect_at(4, 0, TAG_FEC, 0, 0);
    expect_at(5, 0, TAG_BYPASS, 0, 0);
    expect_at(6, 0, TAG_BYPASS, 1, 0);
    expect_at(7, 0, TAG_DROP, 0, 0);
    expect_at(8, 0, TAG_DROP, 1, 0);
    expect_at(9, 0, TAG_FEC, 0, 1);
    want_losses++;
    expect_at(12, 0, TAG_FEC, 0, 0);
    expect_at(13, 0, TAG_FEC, 0, 0);
    expect_at(14, 0, TAG_BYPASS, 0, 0);

    // Phase jump to offset 41: three blocks go on at the old phase, the
    // fourth miss loses lock, and the new phase locks on its third sync after that
    $display("tb_rx: phase jump to offset 41, loss after four misses, relock");
    old_phase = block_raw[14] + BLOCK_WORDS;
    fork
      send_segment(41, "DDDDDDNFGFXXXXDDDXXXDD");
      begin
        wait_block(4);
        set_path(TAG_FEC);
      end
    join
    for (int miss = 0; miss < 3; miss++) begin
      expect_at_raw(old_phase + miss * BLOCK_WORDS, 0, TAG_BYPASS, 0);
    end
    want_losses++;
    // The fourth miss falls at raw old_phase + 360; block 3 of the new
    // phase is the first sync after it
    if (block_raw[3] <= old_phase + 3 * BLOCK_WORDS || block_raw[2] > old_phase + 3 * BLOCK_WORDS) begin
      fail("scenario arithmetic: block 3 is not the first sync after the loss");
    end
    expect_at(5, 41, TAG_FEC, 0, 0);
    expect_at(6, 41, TAG_FEC, 0, 0);
    expect_at(7, 41, TAG_FEC, 1, 0);
    expect_at(8, 41, TAG_FEC, 0, 0);
    expect_at(9, 41, TAG_FEC, 1, 0);
    // Four bad syncs: three blocks still pass, the fourth loses lock
    expect_at(10, 41, TAG_FEC, 0, 0);
    expect_at(11, 41, TAG_FEC, 0, 0);
    expect_at(12, 41, TAG_FEC, 0, 0);
    want_losses++;
    expect_at(16, 41, TAG_FEC, 0, 0);
    // Three bad syncs and a good one keep lock
    for (int block = 17; block < 22; block++) begin
      expect_at(block, 41, TAG_FEC, 0, 0);
    end

    // More offsets, each after a drop of rx_valid between blocks
    $display("tb_rx: offsets 63, 1 and 17 after drops of rx_valid");
    gap(3);
    want_losses++;
    send_segment(63, "DDDFD");
    expect_at(2, 63, TAG_FEC, 0, 0);
    expect_at(3, 63, TAG_FEC, 1, 0);
    expect_at(4, 63, TAG_FEC, 0, 0);
    gap(2);
    want_losses++;
    send_segment(1, "DDDD");
    expect_at(2, 1, TAG_FEC, 0, 0);
    expect_at(3, 1, TAG_FEC, 0, 0);
    gap(2);
    want_losses++;
    set_path(TAG_BYPASS);
    send_segment(17, "FDDD");
    expect_at(2, 17, TAG_BYPASS, 0, 0);
    expect_at(3, 17, TAG_BYPASS, 0, 0);
    gap(10);
    want_losses++;

    // Locked on fill, the hunt registers load on four words of each block,
    // the descrambler on word 0 and the later stages never. Data after
    // fill, a break inside a fill block and a phase jump out of fill must
    // still be seen.
    $display("tb_rx: offset 23, fill with data between, a one-cycle break inside a fill block, then a jump out of fill");
    set_path(TAG_FEC);
    fork
      send_segment(23, "DDDFFFFFFDFFFFDDFFFF", 11, 70, 1);
      begin
        wait_block(4);
        measure_blocks(4);
        while (cycle < measure_from + measure_cycles) begin
          @(posedge clk);
        end
        if (hunt_edges != 16 || descramble_edges != 4 || delay_edges != 0 || fanout_edges != 0) begin
          fail($sformatf("over four fill blocks: %0d hunt, %0d descrambler, %0d delay, %0d fan-out clock edges, expected 16, 4, 0, 0",
                         hunt_edges, descramble_edges, delay_edges, fanout_edges));
        end
        $display("tb_rx: four fill blocks took %0d hunt, %0d descrambler, %0d delay and %0d fan-out clock edges",
                 hunt_edges, descramble_edges, delay_edges, fanout_edges);
      end
    join
    expect_at(2, 23, TAG_FEC, 0, 0);
    for (int block = 3; block < 9; block++) begin
      expect_at(block, 23, TAG_FEC, 1, 0);
    end
    expect_at(9, 23, TAG_FEC, 0, 0);
    expect_at(10, 23, TAG_FEC, 1, 0);
    expect_at(11, 23, TAG_FEC, 1, 1);
    want_losses++;
    expect_at(14, 23, TAG_FEC, 0, 0);
    expect_at(15, 23, TAG_FEC, 0, 0);
    for (int block = 16; block < 20; block++) begin
      expect_at(block, 23, TAG_FEC, 1, 0);
    end
    old_phase = block_raw[19] + BLOCK_WORDS;
    send_segment(50, "FFFFFFFDFD");
    for (int miss = 0; miss < 3; miss++) begin
      expect_at_raw(old_phase + miss * BLOCK_WORDS, 23, TAG_FEC, 0);
    end
    want_losses++;
    if (block_raw[3] <= old_phase + 3 * BLOCK_WORDS || block_raw[2] > old_phase + 3 * BLOCK_WORDS) begin
      fail("scenario arithmetic: block 3 is not the first sync after the loss");
    end
    expect_at(5, 50, TAG_FEC, 1, 0);
    expect_at(6, 50, TAG_FEC, 1, 0);
    expect_at(7, 50, TAG_FEC, 0, 0);
    expect_at(8, 50, TAG_FEC, 1, 0);
    expect_at(9, 50, TAG_FEC, 0, 0);
    gap(10);
    want_losses++;

    // After a loss by four missing sync fields, 1 to 119 words of a block at
    // one phase, then blocks at another whose first sync field falls inside
    // the short block's 120 words. Some rounds keep the offset and move only
    // the word position.
    $display("tb_rx: loss by four misses, then 1 to 119 words at one phase and blocks at another");
    send_segment(9, "DDDDXXXX");
    for (int block = 2; block < 7; block++) begin
      expect_at(block, 9, TAG_FEC, 0, 0);
    end
    want_losses++;
    for (int words = 1; words < 120; words++) begin
      short_offset = (words * 37) % 64;
      new_offset = (words % 4 == 0) ? short_offset : (words * 23 + 11) % 64;
      send_prefix(short_offset, words);
      send_segment(new_offset, "DDDDXXXX");
      check_first_block($sformatf("%0d words at offset %0d, then blocks at offset %0d",
                                  words, short_offset, new_offset));
      for (int block = 2; block < 7; block++) begin
        expect_at(block, new_offset, TAG_FEC, 0, 0);
      end
      want_losses++;
      if (words % 20 == 19) begin
        $display("tb_rx: short blocks of up to %0d words, %0d of %0d rounds passed on the third sighting's block",
                 words, rounds_on_time, rounds);
      end
    end

    // After a loss, blocks at a new phase whose word j carries the sync
    // pattern at bit q, the same in every block. The false sightings repeat
    // 120 words apart at their own offset, but the true ones reach three
    // first, at block 2.
    $display("tb_rx: data word 2 to 110 that carries the sync pattern in every block");
    rounds = 0;
    rounds_on_time = 0;
    for (int round = 0; round < 24; round++) begin
      false_sync_round("SSSSXXXX", 2 + round * 108 / 23, round * 7 % 33, (round * 27 + 63) % 64,
                       "false sync in every block");
    end
    $display("tb_rx: false sync in every block, %0d of %0d rounds passed on the third sighting's block",
             rounds_on_time, rounds);

    // Only block 0 or only block 1 carries the false sync, between the
    // first and second or the second and third true sightings. Five good
    // blocks let a lock that comes one or two blocks late still show.
    for (int block = 0; block < 2; block++) begin
      $display("tb_rx: data word 2 to 110 that carries the sync pattern in block %0d alone", block);
      rounds = 0;
      rounds_on_time = 0;
      for (int round = 0; round < 12; round++) begin
        false_sync_round((block == 0) ? "SDDDDXXXX" : "DSDDDXXXX", 2 + round * 108 / 11,
                         (block == 0) ? round * 32 / 11 : 32 - round * 32 / 11,
                         (round * 21 + block * 37) % 64,
                         $sformatf("false sync in block %0d", block));
      end
      $display("tb_rx: false sync in block %0d, %0d of %0d rounds passed on the third sighting's block",
               block, rounds_on_time, rounds);
    end

    // A false match seen twice in the word just before the true sync
    // field's word, in a word sent ahead of block 0 and in word 119 of
    // block 0, holds the aligner at its offset for the word before the true
    // third sighting. It misses in block 1, and the true candidate locks
    // one block late. Bit and offset add up to less than 64, so the false
    // match falls in the word before the true one, at another offset.
    $display("tb_rx: false match seen twice just ahead of the true sync field");
    rounds = 0;
    rounds_on_time = 0;
    for (int round = 0; round < 4; round++) begin
      logic [127:0] lead_pair;
      new_offset = round * 13 + 5;
      lead_word = {$urandom, $urandom};
      lead_word[round * 6 + 1 +: 32] = SYNC_FIELD;
      false_word = LAST_WORD_INDEX;
      false_plain = lead_word ^ key[LAST_WORD_INDEX];
      lead_pair = {lead_word, $urandom, $urandom} << new_offset;
      feed(lead_pair[127:64], 1'b1);
      lead_set = 1'b1;
      send_segment(new_offset, "SDDDDXXXX");
      lead_set = 1'b0;
      check_first_block($sformatf("false match ahead of block 0 and in its word 119, bit %0d, offset %0d",
                                  round * 6 + 1, new_offset), 3);
      for (int block = 3; block < 8; block++) begin
        expect_at(block, new_offset, TAG_FEC, 0, 0);
      end
      want_losses++;
    end
    $display("tb_rx: false match ahead, %0d of %0d rounds passed on block 3", rounds_on_time, rounds);

    // A false match in data word 1 of every block, one or two words after
    // the true sync field's word at another offset. It has two sightings
    // when the true candidate locks, and block 2's words 1 and 2 must still
    // come out at the true offset.
    $display("tb_rx: data word 1 that carries the sync pattern in every block");
    rounds = 0;
    rounds_on_time = 0;
    for (int round = 0; round < 8; round++) begin
      short_offset = 1 + round * 4;
      new_offset = (round < 4) ? 5 + round * 14 : 63 - round * 3;
      false_sync_round("SSSSXXXX", 1, short_offset, new_offset, "false sync in word 1");
    end
    $display("tb_rx: false sync in word 1, %0d of %0d rounds passed on the third sighting's block",
             rounds_on_time, rounds);

    // A false match seen once, in word 119 of block 0, is due in the word
    // before the true third sighting with one sighting only. It must not
    // hold the aligner, so block 2 is still the first passed on.
    $display("tb_rx: false match seen once just ahead of the true third sighting");
    rounds = 0;
    rounds_on_time = 0;
    for (int round = 0; round < 4; round++) begin
      false_sync_round("SDDDDXXXX", LAST_WORD_INDEX, round * 6 + 1, round * 13 + 5, "false match once ahead");
    end
    $display("tb_rx: false match once ahead, %0d of %0d rounds passed on the third sighting's block",
             rounds_on_time, rounds);

    // Both places are taken by a block of 120 words at another phase, whose
    // sync field is due in the true field's first word, and by a false
    // match in its word 50. The first candidate misses there, and its place
    // must take the true sighting in that same word.
    $display("tb_rx: both places held when the true sync field is first seen");
    rounds = 0;
    rounds_on_time = 0;
    for (int round = 0; round < 4; round++) begin
      logic [63:0] line;
      short_offset = round * 16 + 3;
      new_offset = round * 11 + 20;
      line = {$urandom, $urandom};
      line[round * 7 +: 32] = SYNC_FIELD;
      false_word = 50;
      false_plain = line ^ key[50];
      send_prefix(short_offset, BLOCK_WORDS, "S");
      send_segment(new_offset, "DDDDXXXX");
      check_first_block($sformatf("places held by offset %0d and a false match, then blocks at offset %0d",
                                  short_offset, new_offset));
      for (int block = 2; block < 7; block++) begin
        expect_at(block, new_offset, TAG_FEC, 0, 0);
      end
      want_losses++;
    end
    $display("tb_rx: places held, %0d of %0d rounds passed on the third sighting's block",
             rounds_on_time, rounds);

    // The line slips by one word ahead of block 2, after two true sightings
    // and two of a false match in data word 1. The true field then falls in
    // the false candidate's expected word, at the offset the aligner holds,
    // but that candidate's own offset shows nothing, so it is dropped and the
    // true field starts again, locking at block 4.
    $display("tb_rx: one-word slip ahead of the third sighting, beside a false candidate");
    rounds = 0;
    rounds_on_time = 0;
    for (int round = 0; round < 4; round++) begin
      new_offset = 7 + round * 12;
      lead_word = {$urandom, $urandom};
      lead_word[round * 5 + 3 +: 32] = SYNC_FIELD;
      false_word = 1;
      false_plain = lead_word ^ key[1];
      send_segment(new_offset, "SSDDDDXXXX", -1, 0, 2, 2);
      check_first_block($sformatf("slip ahead of block 2, false match at bit %0d of word 1, offset %0d",
                                  round * 5 + 3, new_offset), 4);
      for (int block = 4; block < 9; block++) begin
        expect_at(block, new_offset, TAG_FEC, 0, 0);
      end
      want_losses++;
    end
    $display("tb_rx: one-word slip, %0d of %0d rounds passed on block 4", rounds_on_time, rounds);

    // A false match and the true sync field in one word, the false one at
    // the lower offset: both are followed. With a block of 120 words ahead
    // at the false offset the false candidate is due in that word; with the
    // false match again in word 119 of block 0 both have two sightings in
    // one word, the aligner takes the lower offset and the true candidate
    // locks one block late.
    $display("tb_rx: false match in the true sync field's word");
    rounds = 0;
    rounds_on_time = 0;
    for (int round = 0; round < 12; round++) begin
      shared_word_round(round % 3, round * 2, 32 + round * 2 + round % 3);
    end
    $display("tb_rx: false match in the same word, %0d of %0d rounds passed on the expected block",
             rounds_on_time, rounds);

    // Compare with the plan
    check_blocks();
    if (got_data != want_data || got_fill != want_fill || got_lost != want_lost) begin
      fail($sformatf("counts data %0d fill %0d lost %0d, expected %0d %0d %0d",
                     got_data, got_fill, got_lost, want_data, want_fill, want_lost));
    end
    if (got_losses != want_losses) begin
      fail($sformatf("%0d lock losses, expected %0d", got_losses, want_losses));
    end
    $display("tb_rx: %0d blocks checked, %0d data, %0d fill, %0d lost, %0d lock losses",
             checked, got_data, got_fill, got_lost, got_losses);
    $display("tb_rx: %0d reads of gated hunt registers checked", hunt_checks);
    if (errors == 0) begin
      $display("PASS: tb_rx");
    end else begin
      $display("FAIL: tb_rx, %0d errors", errors);
      $fatal(1, "tb_rx failed");
    end
    $finish;
  end

  // Expectation of a block of the last segment
  task automatic expect_at(int block, int offset, int tag, bit fill, bit broken);
    expect_block(block_raw[block], offset, tag, fill, broken);
  endtask

  task automatic expect_at_raw(int raw_index, int offset, int tag, bit fill);
    expect_block(raw_index, offset, tag, fill, 1'b0);
  endtask

  // Bound the run
  initial begin
    #5ms;
    $display("FAIL: tb_rx timed out");
    $fatal(1, "timeout");
  end

endmodule
