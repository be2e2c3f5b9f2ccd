// Forward stream through tx_clk wander and stops
`timescale 1ns/1ps

module tb_tx_stop;

  localparam int BLOCK = 120;
  localparam int LIMIT = 240;
  localparam real BC_PERIOD = 80.0;

  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h011;
  localparam logic [11:0] ADDR_SLIPS   = 12'h028;
  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;

  localparam int MODE_BYPASS = 0;
  localparam int MODE_FEC = 1;

  real core_period = 6.4;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  wire  [63:0] tx_data;
  wire         tx_valid;
  logic        bc_clk = 1'b0;
  logic        bc_rst_n = 1'b0;
  wire  [15:0] bc_tx_data;
  wire         bc_tx_valid;
  wire         bc_tx_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         fec_pwr_en;
  logic        fec_pwr_ok = 1'b0;
  wire         tdo;
  wire  [31:0] scan_out;

  rtmr #(
    .P(2)
  ) dut (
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
    .tck        (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int reported = 0;

  function automatic void fail(input string text);
    errors++;
    if (reported < 30) begin
      $display("FAIL: %s (at %0.1f ns)", text, $realtime);
      reported++;
    end
  endfunction

  // Clocks at absolute times. tx_clk rises tx_shift after a core_clk edge,
  // each tx period is core_period + tx_stretch, and stop_cycles holds it
  // low for that many of its periods. Each rising edge of tx_clk moves by
  // up to jitter_ps either way, drawn evenly on the 1 ps grid.
  real tx_shift = 0.37;
  real tx_stretch = 0.0;
  int  jitter_ps = 0;
  int  stop_cycles = 0;
  real tx_rise_time = 0.0;
  longint tx_edges = 0;

  // Both clocks wait for #0, so that they start on the period of +period_ns
  initial begin : core_clock
    real next;
    #0;
    next = core_period;
    forever begin
      #(next - $realtime) core_clk = 1'b1;
      #(next + core_period / 2.0 - $realtime) core_clk = 1'b0;
      next += core_period;
    end
  end

  initial begin : tx_clock
    real next;
    #0;
    next = core_period + tx_shift * core_period;
    forever begin
      real jitter;
      jitter = 0.0;
      if (jitter_ps > 0) begin
        jitter = real'($urandom_range(2 * jitter_ps)) / 1000.0 - real'(jitter_ps) / 1000.0;
      end
      #(next + jitter - $realtime) tx_clk = 1'b1;
      tx_rise_time = $realtime;
      tx_edges++;
      #(next + core_period / 2.0 - $realtime) tx_clk = 1'b0;
      next += core_period + tx_stretch;
      if (stop_cycles > 0) begin
        next += stop_cycles * (core_period + tx_stretch);
        stop_cycles = 0;
      end
    end
  end

  initial begin : bc_clock
    #3.3;
    forever begin
      #(BC_PERIOD / 2.0);
      bc_clk = !bc_clk;
    end
  end

  // Supply switch: power-good follows the request after 30 core cycles
  int supply_count = 0;

  always @(negedge core_clk) begin
    if ((fec_pwr_en === 1'b1) != fec_pwr_ok) begin
      supply_count++;
      if (supply_count >= 30) begin
        fec_pwr_ok = !fec_pwr_ok;
        supply_count = 0;
      end
    end else begin
      supply_count = 0;
    end
  end

  // Vectors: the data blocks of the modes case with both expected outputs,
  // one received fill block and the fill block as sent
  logic [63:0] fill_rx[$];
  logic [63:0] data_rx[$];
  logic [63:0] data_fec[$];
  logic [63:0] data_byp[$];
  logic [63:0] fill_tx[$];
  int          data_blocks = 0;

  task automatic read_words(input string path, ref logic [63:0] words[$]);
    int file;
    string line;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1, "no vectors");
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
  endtask

  task automatic load_vectors();
    string folder;
    string line;
    string key;
    string types;
    int    file;
    int    first_word;
    int    slip;
    logic [63:0] words[$];

    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    first_word = -1;
    slip = -1;
    file = $fopen({folder, "/modes.meta"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s/modes.meta", folder);
      $fatal(1, "no vectors");
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || $sscanf(line, "%s", key) != 1) begin
        continue;
      end
      if (key == "first_block_word") begin
        void'($sscanf(line, "%s %d", key, first_word));
      end else if (key == "slip_bits") begin
        void'($sscanf(line, "%s %d", key, slip));
      end else if (key == "block_types") begin
        void'($sscanf(line, "%s %s", key, types));
      end
    end
    $fclose(file);
    if (first_word < 0 || slip != 0) begin
      $display("FAIL: modes.meta has no block start at bit offset 0");
      $fatal(1, "bad vectors");
    end

    read_words({folder, "/modes.rx.hex"}, words);
    read_words({folder, "/modes.fec.hex"}, data_fec);
    read_words({folder, "/modes.byp.hex"}, data_byp);
    read_words({folder, "/fill.hex"}, fill_tx);
    for (int index = 0; index < types.len(); index++) begin
      if (first_word + (index + 1) * BLOCK > words.size()) begin
        break;
      end
      for (int position = 0; position < BLOCK; position++) begin
        if (types[index] == "D") begin
          data_rx.push_back(words[first_word + index * BLOCK + position]);
        end else if (fill_rx.size() < BLOCK) begin
          fill_rx.push_back(words[first_word + index * BLOCK + position]);
        end
      end
    end
    data_blocks = data_rx.size() / BLOCK;
    if (fill_rx.size() != BLOCK || fill_tx.size() != BLOCK || data_blocks < 8 ||
        data_fec.size() != data_rx.size() || data_byp.size() != data_rx.size()) begin
      $display("FAIL: the modes case has too few blocks or its expected files do not match it");
      $fatal(1, "bad vectors");
    end
    $display("tx stop: %0d data blocks and a fill block from %s", data_blocks, folder);
  endtask

  // Receive stream: random data and fill blocks, the data blocks in turn.
  // Word 0 of each data block is noted with the core_clk edge that samples it.
  int  word_index = 0;
  int  block_kind = -1;
  int  next_data = 0;
  bit  streaming = 1'b0;
  bit  header_due = 1'b0;
  real rx_time[$];
  int  rx_block[$];
  bit  rx_sent[$];
  bit  rx_due[$];

  always @(negedge core_clk) begin
    header_due = 1'b0;
    if (streaming) begin
      if (word_index == 0) begin
        if ($urandom_range(99) < 60) begin
          block_kind = next_data;
          next_data = (next_data + 1) % data_blocks;
          header_due = 1'b1;
        end else begin
          block_kind = -1;
        end
      end
      rx_data = (block_kind < 0) ? fill_rx[word_index] : data_rx[block_kind * BLOCK + word_index];
      rx_valid = 1'b1;
      word_index = (word_index == BLOCK - 1) ? 0 : word_index + 1;
    end
  end

  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (header_due) begin
      rx_time.push_back($realtime);
      rx_block.push_back(block_kind);
      rx_sent.push_back(1'b0);
      rx_due.push_back(checking);
    end
  end

  // Slips of the read side, and the spans of the stream in which blocks
  // may be lost (a stop, or the rest of a block at a slip)
  int  slips = 0;
  real slip_time = -1.0e9;
  real exempt_from[$];
  real exempt_to[$];

  always @(posedge tx_clk) begin
    if (dut.u_txbuf.stat_slip === 1'b1) begin
      slips++;
      slip_time = $realtime;
      $display("tx stop: slip at %0.1f ns", $realtime);
      if (checking) begin
        exempt_from.push_back($realtime - real'(LIMIT + BLOCK + 10) * core_period);
        exempt_to.push_back($realtime + 10.0 * core_period);
      end
    end
  end

  // Rises of the tx_clk watch, a diagnostic for the steady case
  int stall_rises = 0;

  always @(posedge dut.u_txbuf.tx_stalled) begin
    stall_rises++;
    $display("tx stop: tx_stalled rose at %0.1f ns", $realtime);
  end

  // Transmit monitor: frame blocks by the sync field. Each block must be
  // the fill block, a received data block, bit-exact, within LIMIT core
  // cycles of its word 0 on rx_data, or, where a slip or a stop of tx_clk
  // came during it, a bit-exact start of a received data block whose rest
  // is fill words.
  real stop_from = -1.0;
  real stop_to = -1.0;
  int  mode = MODE_BYPASS;
  logic [63:0] tx_block[BLOCK];
  int  tx_count = 0;
  real tx_start = 0.0;
  real tx_times[BLOCK];
  bit  tx_fill_so_far = 1'b0;
  int  fill_blocks = 0;
  int  exact = 0;
  int  cut = 0;
  real worst = 0.0;
  bit  aligned = 1'b0;

  function automatic logic [63:0] expected_word(input int block, input int index);
    return (mode == MODE_FEC) ? data_fec[block * BLOCK + index] : data_byp[block * BLOCK + index];
  endfunction

  function automatic void tx_classify(input int length);
    int  found;
    int  prefix;
    int  restart_word;
    real distance;
    bit  is_fill;
    bit  straddle;

    is_fill = 1'b1;
    for (int index = 0; index < length; index++) begin
      if (tx_block[index] !== fill_tx[index]) begin
        is_fill = 1'b0;
      end
    end
    if (is_fill) begin
      fill_blocks++;
      return;
    end
    if (length != BLOCK) begin
      fail($sformatf("data block on tx_data cut short after %0d words", length));
      return;
    end

    // Take the latest received block that this one starts like
    found = -1;
    for (int record = rx_time.size() - 1; record >= 0; record--) begin
      if (rx_time[record] < tx_start && tx_block[0] === expected_word(rx_block[record], 0)) begin
        found = record;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("data block on tx_data with word 0 %h matches no received block", tx_block[0]));
      return;
    end

    prefix = 0;
    while (prefix < BLOCK && tx_block[prefix] === expected_word(rx_block[found], prefix)) begin
      prefix++;
    end
    distance = (tx_start - rx_time[found]) / core_period;
    straddle = (stop_to > 0.0) && (tx_start < stop_to + 3.5 * core_period) && (tx_times[BLOCK - 1] >= stop_to);
    restart_word = 0;
    while (restart_word < BLOCK && tx_times[restart_word] < stop_to) begin
      restart_word++;
    end
    if (prefix < BLOCK) begin
      for (int index = prefix; index < BLOCK; index++) begin
        if (tx_block[index] !== fill_tx[index]) begin
          fail($sformatf("data block %0d, %0.1f core cycles after its word 0: word %0d is %h, expected %h, and word %0d is not fill (restart at word %0d)",
                         rx_block[found], distance, prefix, tx_block[prefix],
                         expected_word(rx_block[found], prefix), index, restart_word));
          return;
        end
      end
      if (!straddle && slip_time < tx_start - 8.0 * core_period) begin
        fail($sformatf("data block %0d ends in fill words from word %0d without a slip", rx_block[found], prefix));
        return;
      end
      cut++;
    end else begin
      exact++;
      rx_sent[found] = 1'b1;
    end
    if (straddle && prefix < BLOCK) begin
      $display("tx stop: data block %0d cut by the stop, %0d of its words bit-exact and the rest fill, restart at word %0d",
               rx_block[found], prefix, restart_word);
    end
    if (straddle) begin
      return;
    end
    if (distance > real'(LIMIT)) begin
      fail($sformatf("data block %0d left %0.1f core cycles after its word 0, above %0d", rx_block[found],
                     distance, LIMIT));
    end
    if (distance > worst) begin
      worst = distance;
    end
  endfunction

  // A sync field inside a fill block starts a new block, since a descriptor
  // start cuts a self-framed fill block short. Take no word while tx_rst_n
  // is low, because reset_tx asserts it on this edge and tx_valid can still
  // read 1 here.
  always @(negedge tx_clk) begin
    if (tx_rst_n !== 1'b1) begin
      aligned = 1'b0;
      tx_count = 0;
    end
    if (checking && tx_rst_n === 1'b1 && !aligned && tx_valid === 1'b1 && tx_data[31:0] == SYNC_FIELD) begin
      aligned = 1'b1;
      tx_count = 0;
    end
    if (checking && tx_rst_n === 1'b1 && aligned && tx_valid === 1'b1) begin
      if ($isunknown(tx_data)) begin
        fail("tx_data unknown while tx_valid is 1");
        tx_count = 0;
      end else if (tx_count == 0 && tx_data[31:0] != SYNC_FIELD) begin
        fail($sformatf("word on tx_data outside a block: %h", tx_data));
        aligned = 1'b0;
      end else begin
        if (tx_count != 0 && tx_data[31:0] == SYNC_FIELD && !(tx_fill_so_far && tx_data == fill_tx[tx_count])) begin
          tx_classify(tx_count);
          tx_count = 0;
        end
        if (tx_count == 0) begin
          tx_start = tx_rise_time;
        end
        tx_fill_so_far = (tx_count == 0 || tx_fill_so_far) && tx_data == fill_tx[tx_count];
        tx_block[tx_count] = tx_data;
        tx_times[tx_count] = tx_rise_time;
        tx_count++;
        if (tx_count == BLOCK) begin
          tx_count = 0;
          tx_classify(BLOCK);
        end
      end
    end
  end

  // Register access: request until reg_ack, dropped in the cycle after it
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles;
    @(negedge bc_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge bc_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 40);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for 0x%03h", addr));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    @(negedge bc_clk);
  endtask

  // Read SLIPS through a snapshot
  task automatic read_slips(output int count);
    logic [31:0] value;
    int waited;
    access(1'b1, ADDR_SNAPSHOT, 32'h0, value);
    waited = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'h0, value);
      waited++;
    end while (value[7] && waited < 50);
    if (value[7]) begin
      fail("snapshot_busy stays 1");
    end
    access(1'b0, ADDR_SLIPS, 32'h0, value);
    count = int'(value[15:0]);
  endtask

  task automatic wait_blocks(input int count);
    repeat (count * BLOCK) begin
      @(negedge core_clk);
    end
  endtask

  // Start checking on a clean stream, and end with every block that must
  // have left accounted for
  task automatic open_check();
    exempt_from.delete();
    exempt_to.delete();
    exact = 0;
    cut = 0;
    fill_blocks = 0;
    worst = 0.0;
    aligned = 1'b0;
    @(negedge tx_clk);
    checking = 1'b1;
  endtask

  task automatic close_check(input string what);
    real last;
    int  lost;
    int  counted;
    last = $realtime - real'(LIMIT + BLOCK + 40) * core_period;
    lost = 0;
    counted = 0;
    foreach (rx_time[record]) begin
      bit excused;
      if (!rx_due[record] || rx_time[record] > last) begin
        continue;
      end
      excused = 1'b0;
      foreach (exempt_from[span]) begin
        if (rx_time[record] >= exempt_from[span] && rx_time[record] <= exempt_to[span]) begin
          excused = 1'b1;
        end
      end
      if (!excused) begin
        counted++;
        if (!rx_sent[record]) begin
          lost++;
          if (lost <= 3) begin
            fail($sformatf("%s: data block %0d received at %0.1f ns never left", what, rx_block[record],
                           rx_time[record]));
          end
        end
      end
    end
    checking = 1'b0;
    foreach (rx_due[record]) begin
      rx_due[record] = 1'b0;
    end
    $display("tx stop: %s: %0d data blocks bit-exact, %0d cut by a slip, %0d fill blocks, %0d of %0d due blocks lost, worst %0.1f core cycles",
             what, exact, cut, fill_blocks, lost, counted, worst);
    if (counted == 0) begin
      fail($sformatf("%s: no data block was due", what));
    end
  endtask

  // Expect a number of slips from one event on tx_clk
  task automatic expect_slips(input string what, input int slips_before, input int expected);
    wait_blocks(3);
    $display("tx stop: %s: %0d slips", what, slips - slips_before);
    if (slips - slips_before != expected) begin
      fail($sformatf("%s: %0d slips, expected %0d", what, slips - slips_before, expected));
    end
  endtask

  // Stop tx_clk alone for a number of its cycles. With word at 0 or more
  // the stop begins at the first tx_clk edge after that word of a received
  // block, which places it at a chosen point of the blocks on tx_data, and
  // the next stop of the sweep follows without the last wait.
  task automatic stop_tx(input int cycles, input int word);
    int  slips_before;
    real stopped;
    string what;
    what = (word < 0) ? $sformatf("tx_clk stopped for %0d cycles", cycles)
                      : $sformatf("tx_clk stopped for %0d cycles after received word %0d", cycles, word);
    slips_before = slips;
    wait_blocks(2);
    while (word >= 0 && word_index != word) begin
      @(negedge core_clk);
    end
    @(posedge tx_clk);
    stop_cycles = cycles;
    @(negedge tx_clk);
    stopped = $realtime;
    @(posedge tx_clk);
    stop_from = stopped;
    stop_to = $realtime;
    $display("tx stop: %s from %0.1f to %0.1f ns", what, stopped, $realtime);
    exempt_from.push_back(stopped - real'(LIMIT + BLOCK + 10) * core_period);
    exempt_to.push_back($realtime + 10.0 * core_period);
    expect_slips(what, slips_before, (cycles > 6) ? 1 : 0);
    if (word < 0) begin
      wait_blocks(3);
    end
  endtask

  // Reset the tx domain for a number of core periods, with tx_clk running
  // or inside a stop of tx_clk. The reset realigns the read side, so SLIPS
  // must count nothing, and the partial block is dropped from the monitor.
  task automatic reset_tx(input int cycles, input int stop);
    int  slips_before;
    real stopped;
    real asserted;
    string what;
    what = (stop > 0) ? $sformatf("tx reset of %0d cycles inside a stop of %0d", cycles, stop)
                      : $sformatf("tx reset of %0d cycles", cycles);
    slips_before = slips;
    wait_blocks(2);
    @(posedge tx_clk);
    stop_cycles = stop;
    @(negedge tx_clk);
    stopped = $realtime;
    if (stop > 0) begin
      #(real'(stop / 3) * core_period);
    end
    asserted = $realtime;
    tx_rst_n = 1'b0;
    aligned = 1'b0;
    tx_count = 0;
    #(real'(cycles) * core_period);
    tx_rst_n = 1'b1;
    if (stop > 0) begin
      @(posedge tx_clk);
    end
    $display("tx stop: %s from %0.1f to %0.1f ns", what, asserted, $realtime);
    exempt_from.push_back(stopped - real'(LIMIT + BLOCK + 10) * core_period);
    exempt_to.push_back($realtime + real'(LIMIT + 10) * core_period);
    expect_slips(what, slips_before, 0);
    wait_blocks(3);
  endtask

  // Phase wander: tx_clk 10 ps long for 60 cycles and 10 ps short for 60
  task automatic wander();
    int slips_before;
    slips_before = slips;
    repeat (3) begin
      @(negedge tx_clk);
      tx_stretch = 0.01;
      repeat (60) @(negedge tx_clk);
      tx_stretch = -0.01;
      repeat (60) @(negedge tx_clk);
      tx_stretch = 0.0;
      wait_blocks(1);
    end
    expect_slips("wander of 0.6 ns", slips_before, 0);
  endtask

  // tx_clk 0.5% slow until the level passes the window's top edge once
  task automatic drift_slow();
    int  slips_before;
    real started;
    slips_before = slips;
    started = $realtime;
    @(negedge tx_clk);
    tx_stretch = 0.005 * core_period;
    while (slips == slips_before && $realtime - started < 4000.0 * core_period) begin
      @(negedge tx_clk);
    end
    tx_stretch = 0.0;
    expect_slips("tx_clk 0.5% slow through the top edge", slips_before, 1);
  endtask

  // Read a comma-separated list of stop lengths from a plusarg
  function automatic void read_lengths(input string name, ref int lengths[$]);
    string text;
    int offset;
    text = "";
    void'($value$plusargs({name, "=%s"}, text));
    offset = 0;
    while (offset < text.len()) begin
      int comma;
      int value;
      comma = offset;
      while (comma < text.len() && text[comma] != ",") begin
        comma++;
      end
      value = text.substr(offset, comma - 1).atoi();
      if (value > 0) begin
        lengths.push_back(value);
      end
      offset = comma + 1;
    end
  endfunction

  // Steady traffic with tx_clk running: SLIPS must not move and no data
  // block may be cut
  task automatic steady(input int blocks);
    int slips_before;
    int slips_after;
    int cut_before;
    int rises_before;
    read_slips(slips_before);
    cut_before = cut;
    rises_before = stall_rises;
    $display("tx stop: steady traffic for %0d blocks from %0.1f ns", blocks, $realtime);
    wait_blocks(blocks);
    read_slips(slips_after);
    $display("tx stop: steady traffic: SLIPS from %0d to %0d, %0d data blocks cut, %0d rises of tx_stalled",
             slips_before, slips_after, cut - cut_before, stall_rises - rises_before);
    if (slips_after != slips_before) begin
      fail($sformatf("steady traffic: SLIPS counted %0d slips, expected 0", slips_after - slips_before));
    end
    if (cut != cut_before) begin
      fail($sformatf("steady traffic: %0d data blocks cut to fill", cut - cut_before));
    end
  endtask

  // Run +steady blocks of steady traffic, the stops of +stops, then each length of +sweep from every
  // +sweep_step-th word of a received block
  task automatic run_mode(input string name);
    int lengths[$];
    int sweep[$];
    int step;
    int blocks;
    open_check();
    wait_blocks(3);
    if ($value$plusargs("steady=%d", blocks)) begin
      steady(blocks);
    end
    wander();
    read_lengths("stops", lengths);
    foreach (lengths[index]) begin
      stop_tx(lengths[index], -1);
    end
    read_lengths("sweep", sweep);
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    foreach (sweep[index]) begin
      for (int word = 0; word < BLOCK; word += step) begin
        stop_tx(sweep[index], word);
      end
    end
    reset_tx(14, 0);
    reset_tx(40, 0);
    reset_tx(100, 1024);
    drift_slow();
    wait_blocks(4);
    close_check(name);
  endtask

  logic [31:0] status;
  int waited;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("tx_phase=%f", tx_shift));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    load_vectors();
    $display("tx stop: core_clk and tx_clk %0.4f ns, tx_clk %0.2f cycle after core_clk, jitter %0d ps, stops %s",
             core_period, tx_shift, jitter_ps, $test$plusargs("stops=") ? "given" : "none");

    // Resets, then lock in bypass
    repeat (4) @(negedge bc_clk);
    bc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    repeat (4) @(negedge bc_clk);
    @(negedge core_clk);
    streaming = 1'b1;
    waited = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'h0, status);
      waited++;
    end while (!(status[0] && !status[1]) && waited < 200);
    if (!status[0]) begin
      fail($sformatf("no lock, STATUS 0x%03h", status[8:0]));
    end
    wait_blocks(4);
    $display("tx stop: bypass at %0.1f ns", $realtime);
    mode = MODE_BYPASS;
    run_mode("bypass");

    // FEC on, then the same events in FEC mode
    access(1'b1, ADDR_CONTROL, 32'h3, status);
    waited = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'h0, status);
      waited++;
    end while (!(status[0] && status[1] && status[4:2] == 3'd3) && waited < 200);
    if (!(status[0] && status[1] && status[4:2] == 3'd3)) begin
      fail($sformatf("FEC mode not reached, STATUS 0x%03h", status[8:0]));
    end
    wait_blocks(4);
    $display("tx stop: FEC mode at %0.1f ns", $realtime);
    mode = MODE_FEC;
    run_mode("FEC");

    if (errors == 0) begin
      $display("PASS: tx_stop");
    end else begin
      $display("FAIL: tx_stop, %0d errors", errors);
      $fatal(1, "tx_stop failed");
    end
    $finish;
  end

  initial begin
    #(40000000.0);
    $display("FAIL: tx_stop: watchdog");
    $finish;
  end

endmodule
