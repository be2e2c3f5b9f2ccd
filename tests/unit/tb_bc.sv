// Back-channel unit testbench

`timescale 1ns / 1ps

module tb_bc;

  localparam int MAX_PACKET = 64;
  localparam int MAX_REPLY = 63;
  localparam int QUEUE_WORDS = 256;
  localparam int HEADROOM = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #40 clk = !clk;

  logic [15:0] bc_rx_data = '0;
  logic        bc_rx_valid = 1'b0;
  logic        bc_rx_last = 1'b0;
  logic [15:0] bc_tx_data;
  logic        bc_tx_valid;
  logic        bc_tx_last;
  logic [15:0] local_data = '0;
  logic        local_push = 1'b0;
  logic        local_end = 1'b0;
  logic [8:0]  local_level;
  logic [5:0]  local_open_len;
  logic        stat_forwarded;
  logic        stat_crc_error;
  logic        stat_drop;
  logic        stat_local_sent;
  logic        stat_local_drop;
  logic        bist_req_reg = 1'b0;
  logic        bist_req_tap = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [1:0]  bist_fail;

  rtmr_bc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .bc_rx_data     (bc_rx_data),
    .bc_rx_valid    (bc_rx_valid),
    .bc_rx_last     (bc_rx_last),
    .bc_tx_data     (bc_tx_data),
    .bc_tx_valid    (bc_tx_valid),
    .bc_tx_last     (bc_tx_last),
    .local_data     (local_data),
    .local_push     (local_push),
    .local_end      (local_end),
    .local_level    (local_level),
    .local_open_len (local_open_len),
    .stat_forwarded (stat_forwarded),
    .stat_crc_error (stat_crc_error),
    .stat_drop      (stat_drop),
    .stat_local_sent(stat_local_sent),
    .stat_local_drop(stat_local_drop),
    .bist_req_reg   (bist_req_reg),
    .bist_req_tap   (bist_req_tap),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL: %s (at %0t)", text, $time);
    errors = errors + 1;
  endtask

  // CRC-16/CCITT-FALSE over 16-bit words, written independently of the RTL
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    value = crc ^ word;
    for (int step = 0; step < 16; step++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  typedef logic [15:0] packet_t[$];

  function automatic logic [15:0] crc_of(input packet_t words);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (words[index]) crc = crc_word(crc, words[index]);
    return crc;
  endfunction

  // Expected output, one queue per source
  packet_t expected_far[$];
  packet_t expected_local[$];
  int expected_crc_errors = 0;
  int expected_drops = 0;
  int expected_local_drops = 0;

  // Count the event pulses
  int count_forwarded = 0;
  int count_crc_errors = 0;
  int count_drops = 0;
  int count_local_sent = 0;
  int count_local_drops = 0;

  always @(posedge clk) begin
    if (stat_forwarded) count_forwarded = count_forwarded + 1;
    if (stat_crc_error) count_crc_errors = count_crc_errors + 1;
    if (stat_drop) count_drops = count_drops + 1;
    if (stat_local_sent) count_local_sent = count_local_sent + 1;
    if (stat_local_drop) count_local_drops = count_local_drops + 1;
  end

  // Far queue level as seen from the ports: words in, minus words out and
  // minus the words of each packet discarded at its end
  int far_level = 0;
  int far_level_max = 0;
  int rx_words = 0;
  logic rx_packet_kept;

  // Collect output packets and check each against its stream
  packet_t current;
  int far_out = 0;
  int local_out = 0;
  int output_words = 0;
  int level_history[$];
  bit check_order = 1;
  bit track_level = 0;

  // Keep the far level of the last cycles for the reply rule
  always @(posedge clk) begin
    level_history.push_back(far_level);
    if (level_history.size() > 6) void'(level_history.pop_front());
  end

  always @(posedge clk) begin
    if (bc_tx_valid) begin
      output_words = output_words + 1;
      current.push_back(bc_tx_data);
      if (current.size() > 0 && current[0][15:8] == 8'hFA) far_level = far_level - 1;
      if (current.size() == 1 && bc_tx_data[15:8] == 8'h1C && track_level && expected_local.size() != 0) begin
        check_reply_room(expected_local[0].size());
      end
      if (bc_tx_last) begin
        check_packet(current);
        current = {};
      end else if (current.size() > MAX_PACKET) begin
        fail("output packet longer than 64 words");
        current = {};
      end
    end
  end

  // The reply was chosen three or four cycles before its first word, and
  // the level moves by at most one word a cycle, so the lowest level of the
  // last cycles bounds the level at the choice from below. The level seen
  // at the ports also counts up to five words that the unit does not: two on
  // their way in (the port and the input register) and three between its
  // read and its output.
  localparam int PORT_SLACK = 5;

  task automatic check_reply_room(input int reply_words);
    int lowest;
    lowest = QUEUE_WORDS;
    foreach (level_history[index]) begin
      if (level_history[index] < lowest) lowest = level_history[index];
    end
    if (QUEUE_WORDS - lowest + PORT_SLACK < reply_words + HEADROOM) begin
      fail($sformatf("reply of %0d words with CRC started with at most %0d far words free", reply_words, QUEUE_WORDS - lowest));
    end
  endtask

  task automatic check_packet(input packet_t packet);
    packet_t expected;
    if (crc_of(packet) != 16'd0) begin
      fail($sformatf("packet of %0d words starting 0x%04h leaves with a bad CRC", packet.size(), packet[0]));
    end
    if (!check_order) return;
    if (packet[0][15:8] == 8'h1C) begin
      if (expected_local.size() == 0) begin
        fail($sformatf("unexpected local reply 0x%04h", packet[0]));
        return;
      end
      expected = expected_local.pop_front();
      local_out = local_out + 1;
    end else begin
      if (expected_far.size() == 0) begin
        fail($sformatf("unexpected far packet 0x%04h", packet[0]));
        return;
      end
      expected = expected_far.pop_front();
      far_out = far_out + 1;
    end
    if (packet != expected) begin
      fail($sformatf("packet 0x%04h: %0d words out, %0d expected, or a word differs",
                     packet[0], packet.size(), expected.size()));
    end
  endtask

  // Drive one far packet word by word, with gaps where asked
  task automatic far_word(input logic [15:0] word, input logic last);
    @(negedge clk);
    bc_rx_valid = 1'b1;
    bc_rx_data = word;
    bc_rx_last = last;
    @(negedge clk);
    bc_rx_valid = 1'b0;
    bc_rx_last = 1'b0;
  endtask

  task automatic far_packet(input packet_t packet, input bit expect_kept, input bit expect_crc_error);
    for (int index = 0; index < packet.size(); index++) begin
      @(negedge clk);
      bc_rx_valid = 1'b1;
      bc_rx_data = packet[index];
      bc_rx_last = (index == packet.size() - 1);
      far_level = far_level + 1;
      if (far_level > far_level_max) far_level_max = far_level;
    end
    if (expect_kept) begin
      expected_far.push_back(packet);
    end else begin
      far_level = far_level - packet.size();
      if (expect_crc_error) expected_crc_errors = expected_crc_errors + 1;
      else expected_drops = expected_drops + 1;
    end
  endtask

  task automatic far_idle(input int cycles);
    @(negedge clk);
    bc_rx_valid = 1'b0;
    bc_rx_last = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // A good packet with its CRC word, first word tagged
  function automatic packet_t make_packet(input int data_words, input logic [15:0] first);
    packet_t packet;
    packet.push_back(first);
    for (int index = 1; index < data_words; index++) packet.push_back(16'($urandom));
    packet.push_back(crc_of(packet));
    return packet;
  endfunction

  // Local writes, paced like register accesses
  packet_t open_reply;
  bit open_bad = 0;

  task automatic local_word(input logic [15:0] word);
    int level;
    @(negedge clk);
    level = local_level;
    local_data = word;
    local_push = 1'b1;
    @(negedge clk);
    local_push = 1'b0;
    repeat (2) @(negedge clk);

    // Predict from the level whether the word fits
    if (open_bad || open_reply.size() >= MAX_REPLY ||
        (open_reply.size() == 0 && level + 3 > QUEUE_WORDS) ||
        (open_reply.size() != 0 && level + 2 > QUEUE_WORDS)) begin
      open_bad = 1;
    end else begin
      open_reply.push_back(word);
    end
    if (check_order && local_open_len != open_reply.size()) begin
      fail($sformatf("local_open_len %0d, expected %0d", local_open_len, open_reply.size()));
    end
  endtask

  task automatic local_close();
    @(negedge clk);
    local_end = 1'b1;
    @(negedge clk);
    local_end = 1'b0;
    repeat (2) @(negedge clk);
    if (open_bad) begin
      expected_local_drops = expected_local_drops + 1;
    end else if (open_reply.size() != 0) begin
      open_reply.push_back(crc_of(open_reply));
      expected_local.push_back(open_reply);
    end
    open_reply = {};
    open_bad = 0;
    if (check_order && local_open_len != 0) fail("local_open_len not 0 after LOCAL_END");
  endtask

  // Wait until both queues have drained and all output is seen
  task automatic drain(input string name);
    int cycles;
    cycles = 0;
    while ((expected_far.size() != 0 || expected_local.size() != 0 || local_level != 0) && cycles < 20000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    repeat (8) @(negedge clk);
    if (expected_far.size() != 0) fail($sformatf("%s: %0d far packets never left", name, expected_far.size()));
    if (expected_local.size() != 0) fail($sformatf("%s: %0d replies never left", name, expected_local.size()));
    if (local_level != 0) fail($sformatf("%s: local level %0d after draining", name, local_level));
  endtask

  task automatic check_counts(input string name);
    if (count_forwarded != far_out) fail($sformatf("%s: %0d forwarded pulses for %0d far packets", name, count_forwarded, far_out));
    if (count_local_sent != local_out) fail($sformatf("%s: %0d local sent pulses for %0d replies", name, count_local_sent, local_out));
    if (count_crc_errors != expected_crc_errors) fail($sformatf("%s: %0d CRC errors, expected %0d", name, count_crc_errors, expected_crc_errors));
    if (count_drops != expected_drops) fail($sformatf("%s: %0d drops, expected %0d", name, count_drops, expected_drops));
    if (count_local_drops != expected_local_drops) fail($sformatf("%s: %0d local drops, expected %0d", name, count_local_drops, expected_local_drops));
    $display("bc: %s: forwarded %0d, CRC errors %0d, drops %0d, local sent %0d, local drops %0d, far level peak %0d",
             name, count_forwarded, count_crc_errors, count_drops, count_local_sent, count_local_drops, far_level_max);
  endtask

  // Replay the generated vector files
  string cases_dir;

  task automatic run_vector_files();
    int far_file;
    int local_file;
    int expect_file;
    string line;
    int value;
    int gap;
    packet_t packet;
    packet_t expected_packets[$];
    int meta_file;
    string key;
    int meta_forwarded;
    int meta_crc_errors;
    int meta_drops;
    int meta_local_sent;
    int meta_local_drops;
    int base_forwarded;
    int base_local_sent;
    int base_crc;
    int base_drops;
    int base_local_drops;

    base_forwarded = count_forwarded;
    base_local_sent = count_local_sent;
    base_crc = count_crc_errors;
    base_drops = count_drops;
    base_local_drops = count_local_drops;

    // Expected packets of each stream, whole
    expect_file = $fopen({cases_dir, "/bc_far.expect.hex"}, "r");
    if (expect_file == 0) begin
      fail("cannot open bc_far.expect.hex");
      return;
    end
    packet = {};
    while ($fgets(line, expect_file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%h", value) != 1) continue;
      packet.push_back(value[15:0]);
      if (value[16]) begin
        expected_far.push_back(packet);
        packet = {};
      end
    end
    $fclose(expect_file);
    expect_file = $fopen({cases_dir, "/bc_local.expect.hex"}, "r");
    packet = {};
    while ($fgets(line, expect_file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%h", value) != 1) continue;
      packet.push_back(value[15:0]);
      if (value[16]) begin
        expected_local.push_back(packet);
        packet = {};
      end
    end
    $fclose(expect_file);
    meta_file = $fopen({cases_dir, "/bc.meta"}, "r");
    while ($fgets(line, meta_file)) begin
      if (line[0] == "#") continue;
      if ($sscanf(line, "%s %d", key, value) != 2) continue;
      if (key == "forwarded") meta_forwarded = value;
      if (key == "crc_errors") meta_crc_errors = value;
      if (key == "drops") meta_drops = value;
      if (key == "local_sent") meta_local_sent = value;
      if (key == "local_drops") meta_local_drops = value;
    end
    $fclose(meta_file);
    $display("bc: vector files: %0d far packets and %0d replies expected", expected_far.size(), expected_local.size());

    // Drive both files at once: far words each cycle, local writes paced
    far_file = $fopen({cases_dir, "/bc_far.hex"}, "r");
    local_file = $fopen({cases_dir, "/bc_local.hex"}, "r");
    fork
      begin
        string far_line;
        int far_value;
        int far_gap;
        while ($fgets(far_line, far_file)) begin
          if (far_line.len() == 0 || far_line[0] == "#") continue;
          if ($sscanf(far_line, "gap %d", far_gap) == 1) begin
            far_idle(far_gap);
            continue;
          end
          if ($sscanf(far_line, "%h", far_value) != 1) continue;
          @(negedge clk);
          bc_rx_valid = 1'b1;
          bc_rx_data = far_value[15:0];
          bc_rx_last = far_value[16];
        end
        far_idle(1);
      end
      begin
        string local_line;
        int local_value;
        while ($fgets(local_line, local_file)) begin
          if (local_line.len() == 0 || local_line[0] == "#") continue;
          if (local_line.substr(0, 2) == "end") begin
            @(negedge clk);
            local_end = 1'b1;
            @(negedge clk);
            local_end = 1'b0;
            repeat (2) @(negedge clk);
          end else if ($sscanf(local_line, "%h", local_value) == 1) begin
            @(negedge clk);
            local_data = local_value[15:0];
            local_push = 1'b1;
            @(negedge clk);
            local_push = 1'b0;
            repeat (2) @(negedge clk);
          end
        end
      end
    join
    $fclose(far_file);
    $fclose(local_file);
    expected_crc_errors = expected_crc_errors + meta_crc_errors;
    expected_drops = expected_drops + meta_drops;
    expected_local_drops = expected_local_drops + meta_local_drops;
    drain("vector files");
    if (count_forwarded - base_forwarded != meta_forwarded) fail("vector files: BC_FORWARDED differs from the file");
    if (count_local_sent - base_local_sent != meta_local_sent) fail("vector files: LOCAL_SENT differs from the file");
  endtask

  // Full-rate far traffic with replies pushed alongside
  task automatic run_full_rate(input int packets, input int replies, input int reply_words);
    fork
      begin
        for (int index = 0; index < packets; index++) begin
          far_packet(make_packet(1 + ($urandom % (MAX_PACKET - 1)), 16'hFA00 | 16'(index % 256)), 1, 0);
        end
        far_idle(1);
      end
      begin
        repeat (50) @(negedge clk);
        for (int reply = 0; reply < replies; reply++) begin
          int words;
          words = (reply_words != 0) ? reply_words : 1 + ($urandom % MAX_REPLY);
          local_word(16'h1C00 | 16'(reply % 256));
          for (int index = 1; index < words; index++) local_word(16'($urandom));
          local_close();
        end
      end
    join
  endtask

  // Reply rule, checked exactly at the choice inside the unit
  int reply_choices = 0;
  int rule_margin_min = 1000;

  always @(posedge clk) begin
    if (rst_n && dut.boundary && dut.local_ready && !dut.bist_hold) begin
      int free;
      int needed;
      free = QUEUE_WORDS - dut.far_used;
      needed = int'(dut.head_words) + 1 + HEADROOM;
      reply_choices = reply_choices + 1;
      if (free - needed < rule_margin_min) rule_margin_min = free - needed;
      if (free < needed) fail($sformatf("reply of %0d words started with %0d far words free", dut.head_words, free));
    end
  end

  // Request pulses as the sources drive them: the register file for one
  // bc_clk cycle, the TAP for four TCK cycles at no fixed phase
  task automatic request_bist(input bit from_tap);
    if (from_tap) begin
      #13;
      bist_req_tap = 1'b1;
      #160;
      bist_req_tap = 1'b0;
    end else begin
      @(negedge clk);
      bist_req_reg = 1'b1;
      @(negedge clk);
      bist_req_reg = 1'b0;
    end
  endtask

  // BIST from either source in mid-traffic
  task automatic run_bist(input bit from_tap, input logic [1:0] expected_fail, input string name);
    int cycles;
    request_bist(from_tap);
    cycles = 0;
    @(posedge clk);
    while (!bist_busy && cycles < 100) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    while (bist_busy && cycles < 20000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    $display("bc: %s: done %b fail %b after %0d cycles", name, bist_done, bist_fail, cycles);
    if (!bist_done || bist_fail !== expected_fail) fail($sformatf("%s: done %b fail %b, expected fail %b", name, bist_done, bist_fail, expected_fail));
  endtask

  // Check the macro rule on every port: no access on the edge before, at
  // and after the first edge that samples a new BIST_EN
  logic [3:0] en_now;
  logic [3:0] access_now;
  logic [3:0] en_history [3];
  logic [3:0] access_history [3];

  assign en_now = {dut.u_local_ram.b_bist_en, dut.u_local_ram.a_bist_en,
                   dut.u_far_ram.b_bist_en, dut.u_far_ram.a_bist_en};
  assign access_now = {dut.u_local_ram.b_bist_en ? dut.u_local_ram.b_bist_men : dut.u_local_ram.b_men,
                       dut.u_local_ram.a_bist_en ? dut.u_local_ram.a_bist_men : dut.u_local_ram.a_men,
                       dut.u_far_ram.b_bist_en ? dut.u_far_ram.b_bist_men : dut.u_far_ram.b_men,
                       dut.u_far_ram.a_bist_en ? dut.u_far_ram.a_bist_men : dut.u_far_ram.a_men};

  initial begin
    for (int index = 0; index < 3; index++) begin
      en_history[index] = '0;
      access_history[index] = '0;
    end
  end

  int bist_en_changes = 0;

  always @(posedge clk) begin
    en_history[2] <= en_history[1];
    en_history[1] <= en_history[0];
    en_history[0] <= en_now;
    access_history[2] <= access_history[1];
    access_history[1] <= access_history[0];
    access_history[0] <= access_now;
    for (int port = 0; port < 4; port++) begin
      if (en_history[1][port] != en_history[2][port]) begin
        if (port == 0) bist_en_changes = bist_en_changes + 1;
        if (access_history[0][port] || access_history[1][port] || access_history[2][port]) begin
          fail($sformatf("port %0d of the queues accessed next to a BIST_EN change", port));
        end
      end
    end
  end

  // A source reset after an odd number of requests leaves the request
  // falling, as an old toggle source would after one request. The rise
  // starts a BIST in an idle link; the fall, in mid-traffic, must start
  // nothing, so that every packet of that traffic is forwarded.
  int bist_starts = 0;

  always @(posedge clk) begin
    if (rst_n && dut.bist_start) bist_starts = bist_starts + 1;
  end

  task automatic source_reset(input bit from_tap, input string name);
    int starts_before;
    int cycles;
    starts_before = bist_starts;
    @(negedge clk);
    if (from_tap) bist_req_tap = 1'b1;
    else bist_req_reg = 1'b1;
    cycles = 0;
    while (!bist_busy && cycles < 100) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    while (bist_busy && cycles < 20000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (bist_starts != starts_before + 1) fail($sformatf("%s: %0d BIST starts for one rising request", name, bist_starts - starts_before));
    repeat (20) @(negedge clk);
    starts_before = bist_starts;
    fork
      run_full_rate(20, 3, 0);
      begin
        repeat (300) @(negedge clk);
        #7;
        if (from_tap) bist_req_tap = 1'b0;
        else bist_req_reg = 1'b0;
      end
    join
    drain(name);
    check_counts(name);
    if (bist_starts != starts_before) fail($sformatf("%s: the falling request started %0d BIST runs", name, bist_starts - starts_before));
    else $display("bc: %s: the falling request started nothing", name);
  endtask

  // Count cycles in which a complete reply waits for far-queue room
  int reply_wait_cycles = 0;

  always @(posedge clk) begin
    if (dut.head_valid && !dut.local_ready) reply_wait_cycles = reply_wait_cycles + 1;
  end

  // Stuck bit in the far queue memory, present while the BIST runs so
  // that the traffic after it stays clean
  logic stuck = 1'b0;

  always @(clk) begin
    if (stuck && bist_busy) dut.u_far_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[99][3] = 1'b1;
  end

  // Count edges, and log the first word and edges of each packet sent
  int edge_count = 0;
  logic [15:0] start_word[$];
  int start_edge[$];
  int last_edge[$];
  bit tx_busy = 0;

  always @(posedge clk) edge_count = edge_count + 1;

  always @(negedge clk) begin
    if (bc_tx_valid) begin
      if (!tx_busy) begin
        start_word.push_back(bc_tx_data);
        start_edge.push_back(edge_count);
      end
      tx_busy = !bc_tx_last;
      if (bc_tx_last) last_edge.push_back(edge_count);
    end
  end

  // Log the edges that choose at the end of a packet
  int end_choice_edge[$];

  always @(negedge clk) begin
    if (dut.boundary && (dut.far_read_last || dut.local_read_last)) end_choice_edge.push_back(edge_count + 1);
  end

  // Find the packet that starts with a word, logged from an index on
  task automatic wait_start(input logic [15:0] word, input int from, output int index);
    int cycles;
    cycles = 0;
    index = -1;
    while (index < 0 && cycles < 2000) begin
      @(posedge clk);
      cycles = cycles + 1;
      for (int entry = from; entry < start_word.size(); entry++) begin
        if (index < 0 && start_word[entry] == word) index = entry;
      end
    end
    if (index < 0) fail($sformatf("packet 0x%04h never started", word));
  endtask

  // Push a reply's words on consecutive cycles, as fast as the unit takes them
  task automatic local_burst(input logic [15:0] first, input int words);
    for (int index = 0; index < words; index++) begin
      @(negedge clk);
      local_data = (index == 0) ? first : 16'($urandom);
      local_push = 1'b1;
      open_reply.push_back(local_data);
    end
    @(negedge clk);
    local_push = 1'b0;
  endtask

  // Raise LOCAL_END so that the unit samples it on the edge after ack_edge,
  // as it does when the register file acknowledges on ack_edge
  task automatic local_close_after(input int ack_edge);
    while (edge_count < ack_edge) @(negedge clk);
    if (edge_count != ack_edge) fail($sformatf("LOCAL_END for edge %0d raised after edge %0d", ack_edge, edge_count));
    local_end = 1'b1;
    @(negedge clk);
    local_end = 1'b0;
    open_reply.push_back(crc_of(open_reply));
    expected_local.push_back(open_reply);
    open_reply = {};
    open_bad = 0;
  endtask

  // Send a 41-word packet, a reply or a far packet, close a reply_words
  // reply so that its LOCAL_END is acknowledged lead edges before the
  // choice at that packet's end, and report which packet follows it and
  // the idle cycles between them
  localparam int FIRST_WORDS = 41;
  localparam logic [15:0] REPLY_TAG = 16'h1C42;

  task automatic merge_case(input bit first_local, input int lead, input int far_count,
                            input int far_words, input int reply_words, output bit reply_first,
                            output int gap);
    logic [15:0] first_tag;
    int first_index;
    int next_index;
    int from;
    from = start_word.size();
    first_tag = first_local ? 16'h1C40 : 16'hFA40;
    if (first_local) begin
      local_word(first_tag);
      for (int index = 1; index < FIRST_WORDS - 1; index++) local_word(16'($urandom));
      local_close();
    end
    fork
      begin
        int index;
        if (first_local) wait_start(first_tag, from, index);
        else far_packet(make_packet(FIRST_WORDS - 1, first_tag), 1, 0);
        for (int packet = 0; packet < far_count; packet++) far_packet(make_packet(far_words - 1, 16'hFA11 + 16'(packet)), 1, 0);
        far_idle(1);
      end
      begin
        for (int index = 0; index < reply_words; index++) local_word((index == 0) ? REPLY_TAG : 16'($urandom));
        wait_start(first_tag, from, first_index);

        // The choice at the end is made two edges before the last word leaves
        local_close_after(start_edge[first_index] + FIRST_WORDS - 3 - lead);
      end
    join
    while (start_word.size() <= first_index + 1) @(posedge clk);
    next_index = first_index + 1;
    reply_first = (start_word[next_index] == REPLY_TAG);
    gap = start_edge[next_index] - last_edge[first_index] - 1;
    if (!(last_edge[first_index] - 2 inside {end_choice_edge})) begin
      fail($sformatf("no choice on edge %0d, two edges before the first packet's last word", last_edge[first_index] - 2));
    end
    $display("bc: after a %s, reply acknowledged %0d edges before the choice: %s goes next, %0d idle cycles",
             first_local ? "reply" : "far packet", lead, reply_first ? "the reply" : "a far packet", gap);
    drain("merge order");
    check_counts("merge order");
  endtask

  // Send a 63-word reply, and while it leaves close the given replies in
  // turn and send far packets. Check that the replies follow it in order
  // with no far packet between them, each after the idle cycles that the
  // fetch of its length word needs behind a reply of fewer than 3 words.
  task automatic reply_train(input int lengths[$], input int far_count, input int far_words);
    string name;
    int first_index;
    int total;
    int cycles;
    int count;
    count = lengths.size();
    name = $sformatf("%0d", lengths[0]);
    for (int reply = 1; reply < count; reply++) name = {name, $sformatf(", %0d", lengths[reply])};
    name = $sformatf("replies of %s words with %0d %0d-word far packets", name, far_count, far_words);
    $display("bc: %s", name);
    first_index = start_word.size();
    local_burst(16'h1C60, 62);
    local_close_after(edge_count);
    fork
      begin
        int index;
        wait_start(16'h1C60, first_index, index);
        for (int packet = 0; packet < far_count; packet++) far_packet(make_packet(far_words - 1, 16'hFA21 + 16'(packet)), 1, 0);
        far_idle(1);
      end
      begin
        int index;
        wait_start(16'h1C60, first_index, index);
        for (int reply = 0; reply < count; reply++) begin
          for (int word = 0; word < lengths[reply]; word++) local_word((word == 0) ? 16'h1C61 + 16'(reply) : 16'($urandom));
          local_close();
        end
      end
    join

    // Wait for every packet to start, then check the order and the gaps
    total = 1 + count + far_count;
    cycles = 0;
    while (start_word.size() < first_index + total && cycles < 2000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (start_word.size() < first_index + total) fail($sformatf("%s: only %0d of %0d packets left", name, start_word.size() - first_index, total));
    begin
      int previous;
      previous = first_index;
      for (int reply = 0; reply < count; reply++) begin
        int index;
        int gap;
        int expected_gap;
        index = -1;
        for (int entry = previous + 1; entry < start_word.size(); entry++) begin
          if (index < 0 && start_word[entry] == 16'h1C61 + 16'(reply)) index = entry;
        end
        if (index < 0) begin
          fail($sformatf("%s: reply %0d never left", name, reply + 1));
          break;
        end
        gap = start_edge[index] - last_edge[index - 1] - 1;
        expected_gap = (reply == 0 || lengths[reply - 1] >= 3) ? 0 : 3 - lengths[reply - 1];
        $display("bc: %s: reply %0d left %0d packets after the one before, after %0d idle cycles",
                 name, reply + 1, index - previous, gap);
        if (index != previous + 1) begin
          fail($sformatf("%s: %0d far packets went between reply %0d of %0d words and reply %0d",
                         name, index - previous - 1, reply, (reply == 0) ? 62 : lengths[reply - 1], reply + 1));
        end else if (gap != expected_gap) begin
          fail($sformatf("%s: reply %0d left after %0d idle cycles, expected %0d", name, reply + 1, gap, expected_gap));
        end
        previous = index;
      end
    end
    drain(name);
    check_counts(name);
  endtask

  // Close a reply on each edge around the choice, after a reply and after
  // a far packet. A reply acknowledged 3 or more edges before the choice
  // takes part, and the choice waits for its length word until the sixth
  // edge after the acknowledge.
  task automatic run_merge_sweep();
    for (int first_local = 0; first_local < 2; first_local++) begin
      for (int lead = -1; lead <= 8; lead++) begin
        bit reply_first;
        int gap;
        int expected_gap;
        merge_case(first_local[0], lead, 1, 11, 2, reply_first, gap);
        expected_gap = (lead >= 3 && lead < 6) ? 6 - lead : 0;
        if (reply_first != (lead >= 3)) begin
          fail($sformatf("after a %s, reply acknowledged %0d edges before the choice %s, expected %s",
                         first_local ? "reply" : "far packet", lead, reply_first ? "went first" : "waited",
                         (lead >= 3) ? "first" : "to wait"));
        end else if (gap != expected_gap) begin
          fail($sformatf("after a %s, reply acknowledged %0d edges before the choice: %0d idle cycles, expected %0d",
                         first_local ? "reply" : "far packet", lead, gap, expected_gap));
        end
      end
    end
  endtask

  // Queue short replies behind one another with far packets waiting
  task automatic run_reply_trains();
    for (int plan = 0; plan < 5; plan++) begin
      int lengths[$];
      int far_count;
      int far_words;
      far_count = 3;
      far_words = 2;
      case (plan)
        0: lengths = '{1, 1};
        1: lengths = '{1, 2};
        2: begin
          lengths = '{1, 3};
          far_count = 1;
          far_words = 11;
        end
        3: lengths = '{1, 2, 3};
        default: lengths = '{3, 2, 1};
      endcase
      reply_train(lengths, far_count, far_words);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (bc_tx_valid || local_level != 0 || bist_busy || bist_done) fail("outputs not idle after reset");

    // Single packets: good, shortest, longest, bad CRC, too long
    $display("bc: single far packets");
    far_packet(make_packet(1, 16'hFA01), 1, 0);
    far_idle(3);
    far_packet(make_packet(63, 16'hFA02), 1, 0);
    far_idle(3);
    begin
      packet_t bad;
      bad = make_packet(10, 16'hFA03);
      bad[4] = bad[4] ^ 16'h0100;
      far_packet(bad, 0, 1);
      far_idle(3);
      bad = make_packet(10, 16'hFA04);
      bad[10] = bad[10] ^ 16'h8000;
      far_packet(bad, 0, 1);
    end
    far_packet(make_packet(64, 16'hFA05), 0, 0);
    far_packet(make_packet(99, 16'hFA06), 0, 0);
    far_packet(make_packet(5, 16'hFA07), 1, 0);
    far_idle(1);
    drain("single packets");
    check_counts("single packets");

    // Single replies: shortest, longest, too long, empty close
    $display("bc: single local replies");
    local_word(16'h1C01);
    local_close();
    local_word(16'h1C02);
    for (int index = 1; index < MAX_REPLY; index++) local_word(16'(index * 7));
    local_close();
    local_word(16'h1C03);
    for (int index = 1; index <= MAX_REPLY; index++) local_word(16'(index));
    local_close();
    local_close();
    drain("single replies");
    check_counts("single replies");

    // The generated vectors
    run_vector_files();
    check_counts("vector files");

    // Full-rate far traffic with replies: no far packet is dropped, and
    // replies wait for room
    $display("bc: full-rate far traffic with replies");
    track_level = 1;
    far_level = 0;
    far_level_max = 0;
    run_full_rate(120, 40, 0);
    drain("full rate");
    check_counts("full rate");
    $display("bc: %0d reply choices, smallest margin over the rule %0d words, replies waited %0d cycles",
             reply_choices, rule_margin_min, reply_wait_cycles);
    if (reply_wait_cycles == 0) fail("full rate: no reply ever waited for room");

    // Fill the local queue while full-rate far traffic keeps the replies waiting
    $display("bc: local queue overflow");
    run_full_rate(150, 12, MAX_REPLY);
    drain("local overflow");
    check_counts("local overflow");
    if (expected_local_drops == 0) fail("local overflow: the queue never filled");

    // Memory BIST from the register file, then from the TAP, in mid-traffic
    $display("bc: memory BIST");
    track_level = 0;
    check_order = 0;
    fork
      run_full_rate(30, 4, 0);
      begin
        repeat (400) @(negedge clk);
        run_bist(0, 2'b00, "BIST from the registers");
      end
    join
    repeat (200) @(negedge clk);
    if (bc_tx_valid) fail("output still busy after the BIST");
    expected_far = {};
    expected_local = {};
    expected_drops = count_drops;
    expected_local_drops = count_local_drops;
    far_level = 0;
    far_level_max = 0;
    far_out = count_forwarded;
    local_out = count_local_sent;
    expected_crc_errors = count_crc_errors;
    open_reply = {};
    open_bad = 0;
    check_order = 1;
    $display("bc: after BIST, queues emptied; traffic resumes");
    run_full_rate(20, 3, 0);
    drain("after BIST");
    check_counts("after BIST");
    // One-word packets (0xFFFF is its own CRC) arrive in every cycle across
    // the whole second BIST, so that a packet starts at each BIST_EN change
    check_order = 0;
    stuck = 1'b1;
    fork
      begin
        for (int index = 0; index < 12000; index++) far_packet('{16'hFFFF}, 0, 0);
        far_idle(1);
      end
      run_bist(1, 2'b01, "BIST from the TAP with a stuck bit in the far queue");
    join
    stuck = 1'b0;
    if (bist_en_changes != 4) fail($sformatf("far port A saw %0d BIST_EN changes in two runs, expected 4", bist_en_changes));
    repeat (200) @(negedge clk);
    expected_far = {};
    expected_local = {};
    expected_drops = count_drops;
    expected_local_drops = count_local_drops;
    expected_crc_errors = count_crc_errors;
    far_out = count_forwarded;
    local_out = count_local_sent;
    far_level = 0;
    far_level_max = 0;
    check_order = 1;
    run_full_rate(10, 2, 0);
    drain("after the second BIST");
    check_counts("after the second BIST");

    // A source reset after one request, from either source
    $display("bc: source reset after an odd number of requests");
    source_reset(0, "register source reset");
    source_reset(1, "TAP source reset");

    // A reply closed after reset takes part from the sixth edge after the
    // acknowledge, so its first word leaves on the ninth
    $display("bc: reply order at packet boundaries");
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    begin
      int index;
      int ack_edge;
      local_burst(16'h1C01, 2);
      ack_edge = edge_count + 2;
      local_close_after(ack_edge);
      wait_start(16'h1C01, start_word.size(), index);
      $display("bc: after reset, reply out %0d edges after its acknowledge", start_edge[index] - ack_edge);
      if (start_edge[index] - ack_edge != 9) fail($sformatf("after reset, reply out %0d edges after its acknowledge, expected 9", start_edge[index] - ack_edge));
      drain("after reset");
    end

    // An 11-word far packet and a 2-word reply both wait at the end of a
    // 40-word reply; the reply goes first
    begin
      bit reply_first;
      int gap;
      merge_case(1, 30, 1, 11, 2, reply_first, gap);
      if (!reply_first || gap != 0) fail("after a 40-word reply, an 11-word far packet went before a 2-word reply closed 32 cycles before its end");
      merge_case(1, 30, 3, 2, 2, reply_first, gap);
      if (!reply_first || gap != 0) fail("after a 40-word reply, 2-word far packets went before a 2-word reply");
    end

    run_merge_sweep();
    run_reply_trains();

    // Under full-rate 64-word far traffic, a 40-word reply delays the far
    // packets, and a 63-word reply that does not fit behind the next
    // 63-word reply waits for the oldest far packet
    begin
      int first_index;
      int next_index;
      int choice_free;
      int choice_needed;
      choice_free = -1;
      choice_needed = -1;
      fork
        begin
          for (int index = 0; index < 4; index++) far_packet(make_packet(63, 16'hFAA0 + 16'(index)), 1, 0);
          far_idle(1);
        end
        begin
          local_burst(16'h1C4F, 40);
          local_close_after(edge_count);
          repeat (8) @(negedge clk);
          local_burst(16'h1C50, 63);
          local_close_after(edge_count);
          repeat (8) @(negedge clk);
          local_burst(16'h1C51, 63);
          local_close_after(edge_count);
        end
        begin
          wait_start(16'h1C50, start_word.size(), first_index);
          @(negedge clk);
          while (!(dut.local_read_last && dut.boundary)) @(negedge clk);
          choice_free = QUEUE_WORDS - int'(dut.far_used);
          choice_needed = dut.head_valid ? int'(dut.head_words) + 1 + HEADROOM : -1;
        end
      join
      $display("bc: at the end of the first 63-word reply, %0d far words free, %0d needed by the next reply",
               choice_free, choice_needed);
      if (choice_needed < 0 || choice_free >= choice_needed) fail("space rule: the next reply was not waiting without room at the end of the first");
      while (start_word.size() <= first_index + 1) @(posedge clk);
      next_index = first_index + 1;
      if (start_word[next_index][15:8] != 8'hFA) fail($sformatf("space rule: packet 0x%04h went after the first 63-word reply", start_word[next_index]));
      else $display("bc: the 63-word reply without room waited for far packet 0x%04h", start_word[next_index]);
      drain("space rule");
      check_counts("space rule");
    end

    // A packet that fails its CRC stops counting against the free space
    // for the choice on the second edge after the one that samples its
    // last word
    begin
      packet_t bad;
      int last_edge_in;
      int held;
      int cycles;
      bad = make_packet(9, 16'hFA77);
      bad[3] = bad[3] ^ 16'h0010;
      for (int index = 0; index < bad.size(); index++) begin
        @(negedge clk);
        bc_rx_valid = 1'b1;
        bc_rx_data = bad[index];
        bc_rx_last = (index == bad.size() - 1);
      end
      last_edge_in = edge_count + 1;
      expected_crc_errors = expected_crc_errors + 1;
      far_idle(0);
      held = dut.far_used;
      cycles = 0;
      while (dut.far_used != 0 && cycles < 20) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      $display("bc: a discarded packet held %0d words until the choice on edge %0d after its last word",
               held, edge_count + 1 - last_edge_in);
      if (held < bad.size() - 1) fail($sformatf("discarded packet held only %0d words before its last was checked", held));
      if (edge_count + 1 - last_edge_in != 2) fail($sformatf("discarded packet counted until the choice on edge %0d after its last word, expected 2", edge_count + 1 - last_edge_in));
      drain("discard");
      check_counts("discard");
    end

    if (errors == 0) begin
      $display("PASS: bc");
    end else begin
      $display("FAIL: bc, %0d errors", errors);
      $fatal(1, "bc failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: bc timed out");
    $fatal(1, "timeout");
  end

endmodule
