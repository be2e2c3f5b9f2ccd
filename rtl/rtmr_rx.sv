// Receive aligner, descrambler and fan-out

module rtmr_rx
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        path_fec,
  input  logic        path_drop,
  output logic [7:0]  slot,
  output logic [63:0] fec_word,
  output logic        fec_valid,
  output logic        fec_first,
  output logic        fec_wake,
  output logic [63:0] byp_word,
  output logic        byp_valid,
  output logic [7:0]  byp_addr,
  output logic        desc_push,
  output logic [7:0]  desc_addr,
  output logic        desc_fill,
  output logic        block_start,
  output logic        block_fill,
  output logic        locked,
  output logic        stat_data_block,
  output logic        stat_fill_block,
  output logic        stat_lock_loss,
  output logic        stat_lost_block
);

  localparam int LAST_WORD = BLOCK_WORDS - 1;

  // Lock states
  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // Key of word 0, to recognize the fill header before descrambling
  function automatic logic [63:0] first_key();
    logic [14:0] state;
    logic [63:0] key;
    state = 15'h7FFF;
    for (int step = 0; step < 64; step++) begin
      key[step] = state[14] ^ state[13];
      state = {state[13:0], key[step]};
    end
    return {key[63:32], 32'h0};
  endfunction

  localparam logic [63:0] FILL_ON_LINE = FILL_HEADER ^ first_key();

  // Input register and previous word
  logic [63:0] raw_word;
  logic [63:0] raw_previous;
  logic        raw_valid;
  logic        raw_previous_valid;
  logic        hunt_clk;

  always_ff @(posedge hunt_clk) begin
    raw_word <= rx_data;
    raw_previous <= raw_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_previous_valid <= 1'b0;
    end else begin
      raw_valid <= rx_valid;
      raw_previous_valid <= raw_valid;
    end
  end

  // Bit-slip window, earlier word in the low bits
  logic [127:0] window;
  logic [63:0]  sync_hit;
  logic [5:0]   offset;

  assign window = {raw_word, raw_previous};

  for (genvar position = 0; position < 64; position++) begin : g_hunt
    assign sync_hit[position] = (window[position +: 32] == SYNC_FIELD);
  end

  // Aligned word and sync hits at every offset
  logic [63:0] aligned;
  logic        aligned_valid;
  logic [63:0] sync_seen;

  always_ff @(posedge hunt_clk) begin
    aligned <= 64'(window >> offset);
  end

  always_ff @(posedge hunt_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_seen <= '0;
    end else begin
      sync_seen <= sync_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= raw_valid && raw_previous_valid;
    end
  end

  // Lowest and highest offsets that show the sync field
  logic       found;
  logic [5:0] found_low;
  logic [5:0] found_high;

  assign found = |sync_seen;

  // Search each group of eight offsets, then the groups, to keep the
  // priority chains short
  logic [7:0] group_found;
  logic [2:0] group_low [8];
  logic [2:0] group_high [8];

  for (genvar group = 0; group < 8; group++) begin : g_group
    assign group_found[group] = |sync_seen[group * 8 +: 8];

    always_comb begin
      group_low[group] = 3'd0;
      for (int position = 7; position >= 0; position--) begin
        if (sync_seen[group * 8 + position]) begin
          group_low[group] = 3'(position);
        end
      end
    end

    always_comb begin
      group_high[group] = 3'd0;
      for (int position = 0; position < 8; position++) begin
        if (sync_seen[group * 8 + position]) begin
          group_high[group] = 3'(position);
        end
      end
    end
  end

  always_comb begin
    found_low = 6'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_found[group]) begin
        found_low = {3'(group), group_low[group]};
      end
    end
  end

  always_comb begin
    found_high = 6'd0;
    for (int group = 0; group < 8; group++) begin
      if (group_found[group]) begin
        found_high = {3'(group), group_high[group]};
      end
    end
  end

  // Hunt, verify and keep lock. Two candidates are followed at once, each
  // compared at its own offset with the lowest and highest sightings of
  // its word, so a false match in data never drops the true candidate.
  localparam int CANDIDATES = 2;

  logic [1:0] lock_state;
  logic [1:0] lock_state_next;
  logic [6:0] position;
  logic [1:0] misses;
  logic [1:0] misses_next;
  logic [5:0] offset_next;
  logic       boundary;
  logic       sync_ok;
  logic       block_begin;
  logic       lock_lost;

  logic [CANDIDATES-1:0] held;
  logic [CANDIDATES-1:0] held_next;
  logic [5:0]            held_offset [CANDIDATES];
  logic [5:0]            held_offset_next [CANDIDATES];
  logic [6:0]            held_position [CANDIDATES];
  logic [6:0]            held_position_next [CANDIDATES];
  logic [CANDIDATES-1:0] held_second;
  logic [CANDIDATES-1:0] held_second_next;
  logic [CANDIDATES-1:0] held_due;
  logic [CANDIDATES-1:0] held_low;
  logic [CANDIDATES-1:0] held_high;
  logic [CANDIDATES-1:0] held_hit;
  logic [CANDIDATES-1:0] held_ready;
  logic [CANDIDATES-1:0] held_ready_next;
  logic [CANDIDATES-1:0] held_lock;
  logic                  start_low;
  logic                  start_high;
  logic                  lock_hold;
  logic                  offset_load;
  logic [5:0]            offset_wanted;

  assign sync_ok = (aligned[31:0] == SYNC_FIELD);

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
    assign held_due[index] = held[index] && (held_position[index] == 7'd0);
    assign held_low[index] = found && (held_offset[index] == found_low);
    assign held_high[index] = found && (held_offset[index] == found_high);
    assign held_hit[index] = held_low[index] || held_high[index];
    assign held_ready_next[index] = (offset == held_offset[index]);
    assign held_lock[index] = held_due[index] && held_second[index] && held_ready[index];
  end

  // The first place's position also counts the words of a locked block
  assign position = held_position[0];
  assign boundary = (lock_state == LOCKED) ? (position == 7'd0) : |held_due;

  always_comb begin
    lock_state_next = lock_state;
    offset_next = offset;
    misses_next = misses;
    block_begin = 1'b0;
    lock_lost = 1'b0;
    held_next = held;
    held_second_next = held_second;
    for (int index = 0; index < CANDIDATES; index++) begin
      held_offset_next[index] = held_offset[index];
      held_position_next[index] = (held_position[index] == 7'(LAST_WORD)) ? 7'd0 : held_position[index] + 7'd1;
    end
    start_low = 1'b0;
    start_high = 1'b0;
    lock_hold = 1'b0;
    offset_load = 1'b0;
    offset_wanted = offset;

    if (!aligned_valid) begin
      lock_state_next = SEARCH;
      lock_lost = (lock_state == LOCKED);
      held_next = '0;
    end else if (lock_state == LOCKED) begin
      if (boundary && sync_ok) begin
        misses_next = 2'd0;
        block_begin = 1'b1;
      end else if (boundary && misses == 2'd3) begin
        lock_state_next = SEARCH;
        lock_lost = 1'b1;
      end else if (boundary) begin
        misses_next = misses + 2'd1;
        block_begin = 1'b1;
      end
    end else begin
      // Compare each candidate at its expected word. The third sighting is
      // read from the aligned word, and locks only if the aligner stood at
      // the candidate's offset in the word before; otherwise the candidate
      // keeps two sightings for another block.
      start_low = found;
      start_high = found && (found_high != found_low);
      block_begin = |held_lock && sync_ok;
      for (int index = 0; index < CANDIDATES; index++) begin
        if (held_due[index] && !held_hit[index]) begin
          held_next[index] = 1'b0;
        end else if (held_due[index]) begin
          start_low = start_low && !held_low[index];
          start_high = start_high && !held_high[index];
          held_second_next[index] = 1'b1;
        end
      end

      // Start new candidates in free places, the lowest offset first. Only
      // the lowest and highest offsets of a word are followed.
      for (int index = 0; index < CANDIDATES; index++) begin
        if (!held_next[index] && start_low) begin
          held_next[index] = 1'b1;
          held_offset_next[index] = found_low;
          held_position_next[index] = 7'd1;
          held_second_next[index] = 1'b0;
          start_low = 1'b0;
        end else if (!held_next[index] && start_high) begin
          held_next[index] = 1'b1;
          held_offset_next[index] = found_high;
          held_position_next[index] = 7'd1;
          held_second_next[index] = 1'b0;
          start_high = 1'b0;
        end
      end

      // Align two words ahead of a candidate with two sightings, the lower
      // offset first. Stay at a lock and while one is expected next, since
      // word 1 follows a lock.
      for (int index = 0; index < CANDIDATES; index++) begin
        if (held[index] && held_second[index] && held_position[index] == 7'(LAST_WORD)) begin
          lock_hold = 1'b1;
        end
        if (held[index] && held_second[index] && held_position[index] == 7'(LAST_WORD - 1) &&
            (!offset_load || held_offset[index] < offset_wanted)) begin
          offset_wanted = held_offset[index];
          offset_load = 1'b1;
        end
      end
      if (offset_load && !lock_hold && !block_begin) begin
        offset_next = offset_wanted;
      end

      if (block_begin) begin
        lock_state_next = LOCKED;
        held_position_next[0] = 7'd1;
        misses_next = 2'd0;
        held_next = '0;
      end else if (|held_next) begin
        lock_state_next = VERIFY;
      end else begin
        lock_state_next = SEARCH;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state <= SEARCH;
      offset <= 6'd0;
      misses <= 2'd0;
      locked <= 1'b0;
      held <= '0;
      held_second <= '0;
      held_ready <= '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        held_offset[index] <= 6'd0;
        held_position[index] <= 7'd0;
      end
    end else begin
      lock_state <= lock_state_next;
      offset <= offset_next;
      misses <= misses_next;
      locked <= (lock_state_next == LOCKED);
      held <= held_next;
      held_second <= held_second_next;
      held_ready <= held_ready_next;
      for (int index = 0; index < CANDIDATES; index++) begin
        held_offset[index] <= held_offset_next[index];
        held_position[index] <= held_position_next[index];
      end
    end
  end

  // Descrambler keystream by word position, clocked with the descrambled
  // word. It restarts at every boundary, so it runs only where it is used.
  logic [63:0] key;
  logic        descramble_clk;

  rtmr_keystream u_keystream (
    .clk    (descramble_clk),
    .rst_n  (rst_n),
    .first  (boundary),
    .advance(1'b1),
    .key    (key)
  );

  // Block tag at word 0
  logic tag_fill;
  logic tag_fec;
  logic tag_bypass;

  assign tag_fill = (aligned == FILL_ON_LINE);
  assign tag_fec = path_fec && !path_drop && !tag_fill;
  assign tag_bypass = !path_fec && !path_drop && !tag_fill;

  // Finish every started block, so downstream always sees 120 words
  logic       emitting;
  logic [6:0] emit_position;
  logic       block_fec;
  logic       block_bypass;
  logic       block_void;
  logic       block_broken;
  logic       word_fec;
  logic       word_bypass;
  logic       word_last;

  assign word_fec = block_begin ? tag_fec : (emitting && block_fec);
  assign word_bypass = block_begin ? tag_bypass : (emitting && block_bypass);
  assign word_last = !block_begin && emitting && (emit_position == 7'(LAST_WORD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_position <= 7'd0;
      block_fec <= 1'b0;
      block_bypass <= 1'b0;
      block_void <= 1'b0;
      block_broken <= 1'b0;
    end else if (block_begin) begin
      emitting <= 1'b1;
      emit_position <= 7'd1;
      block_fec <= tag_fec;
      block_bypass <= tag_bypass;
      block_void <= tag_fill || path_drop;
      block_broken <= 1'b0;
    end else if (emitting) begin
      emitting <= !word_last;
      emit_position <= emit_position + 7'd1;
      if (!aligned_valid) begin
        block_broken <= 1'b1;
      end
    end
  end

  // Stop the hunt registers while locked on fill. They load from word 117
  // to word 0, so that word 0 and the word after it are aligned from fresh
  // input words. Any other state, a data block or a valid flag low keeps
  // them running, since a lock loss or a data block can only begin at a
  // boundary or after rx_valid falls.
  logic hunt_enable;

  assign hunt_enable = (lock_state != LOCKED) || !raw_valid || !raw_previous_valid ||
                       (emitting && (block_fec || block_bypass)) ||
                       (position == 7'd0) || (position >= 7'(LAST_WORD - 2));

  rtmr_clock_gate u_hunt_gate (
    .clk      (clk),
    .enable   (hunt_enable),
    .test_mode(test_mode),
    .gclk     (hunt_clk)
  );

  // Descrambled word and its flags
  logic [63:0] descrambled;
  logic        descrambled_fec;
  logic        descrambled_bypass;
  logic        descrambled_first;
  logic        descrambled_last;
  logic        descrambled_void;

  // Load at each expected word 0 and through data blocks, from registers
  // alone, since the tag of word 0 comes too late for the clock gate. Send
  // zeros for the words of a broken block, since rx_data has no meaning
  // while rx_valid is low and the FEC lanes still take them.
  logic descramble_load;

  assign descramble_load = boundary || (emitting && (block_fec || block_bypass));

  rtmr_clock_gate u_descramble_gate (
    .clk      (clk),
    .enable   (descramble_load),
    .test_mode(test_mode),
    .gclk     (descramble_clk)
  );

  always_ff @(posedge descramble_clk) begin
    descrambled <= (aligned ^ key) & {64{aligned_valid}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descrambled_fec <= 1'b0;
      descrambled_bypass <= 1'b0;
      descrambled_first <= 1'b0;
      descrambled_last <= 1'b0;
      descrambled_void <= 1'b0;
    end else begin
      descrambled_fec <= word_fec;
      descrambled_bypass <= word_bypass;
      descrambled_first <= block_begin;
      descrambled_last <= word_last;
      descrambled_void <= block_void || block_broken || !aligned_valid;
    end
  end

  // Delay stage, which gives the FEC clock two cycles of warning
  logic [63:0] delayed;
  logic        delayed_fec;
  logic        delayed_bypass;
  logic        delayed_first;
  logic        delayed_last;
  logic        delayed_void;

  logic delay_clk;

  rtmr_clock_gate u_delay_gate (
    .clk      (clk),
    .enable   (descrambled_fec || descrambled_bypass),
    .test_mode(test_mode),
    .gclk     (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delayed <= descrambled;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_fec <= 1'b0;
      delayed_bypass <= 1'b0;
      delayed_first <= 1'b0;
      delayed_last <= 1'b0;
      delayed_void <= 1'b0;
    end else begin
      delayed_fec <= descrambled_fec;
      delayed_bypass <= descrambled_bypass;
      delayed_first <= descrambled_first;
      delayed_last <= descrambled_last;
      delayed_void <= descrambled_void;
    end
  end

  // Fan-out registers, one set for the FEC lanes and one for the bypass
  logic fec_clk;
  logic bypass_clk;

  rtmr_clock_gate u_fec_gate (
    .clk      (clk),
    .enable   (delayed_fec),
    .test_mode(test_mode),
    .gclk     (fec_clk)
  );

  rtmr_clock_gate u_bypass_gate (
    .clk      (clk),
    .enable   (delayed_bypass),
    .test_mode(test_mode),
    .gclk     (bypass_clk)
  );

  always_ff @(posedge fec_clk) begin
    fec_word <= delayed;
  end

  always_ff @(posedge bypass_clk) begin
    byp_word <= delayed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 8'd0;
      fec_valid <= 1'b0;
      fec_first <= 1'b0;
      fec_wake <= 1'b0;
      byp_valid <= 1'b0;
      desc_push <= 1'b0;
      desc_addr <= 8'd0;
      desc_fill <= 1'b0;
    end else begin
      slot <= slot + 8'd1;
      fec_valid <= delayed_fec;
      fec_first <= delayed_fec && delayed_first;
      fec_wake <= word_fec || descrambled_fec || delayed_fec;
      byp_valid <= delayed_bypass;
      desc_push <= delayed_last;
      if (delayed_last) begin
        desc_addr <= slot - 8'(LAST_WORD - 1);
        desc_fill <= delayed_void;
      end
    end
  end

  // The bypass word leaves with the slot it is written to
  assign byp_addr = slot;

  // Block and lock events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      block_fill <= 1'b0;
      stat_data_block <= 1'b0;
      stat_fill_block <= 1'b0;
      stat_lock_loss <= 1'b0;
      stat_lost_block <= 1'b0;
    end else begin
      block_start <= block_begin;
      block_fill <= block_begin && tag_fill;
      stat_data_block <= block_begin && !tag_fill;
      stat_fill_block <= block_begin && tag_fill;
      stat_lock_loss <= lock_lost;
      stat_lost_block <= block_begin && !tag_fill && path_drop;
    end
  end

endmodule
