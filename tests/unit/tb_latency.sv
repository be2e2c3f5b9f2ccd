// Forward latency at the slip window's edges
`timescale 1ns/1ps

module tb_latency;
  import rtmr_pkg::*;

  localparam int BLOCK = BLOCK_WORDS;
  localparam int LIMIT = 240;
  localparam int LEVEL_TOP = (LAG_MAX + SLIP_WINDOW < 25) ? LAG_MAX + SLIP_WINDOW : 25;

  // Stages from the edge that samples word 0 on rx_data to the one that
  // launches it on tx_data. The first synchronizer flop adds no cycle when
  // it takes the Gray pointer at the first tx_clk edge after the core_clk
  // edge that moved it, and one when it takes it at the next tx_clk edge.
  localparam int RECEIVE_STAGES = 5;
  localparam int WRITE_STAGES = 1;
  localparam int POINTER_STAGES = 2;
  localparam int READ_STAGES = 3;
  localparam int FIXED_STAGES = RECEIVE_STAGES + FEC_DELAY + WRITE_STAGES + POINTER_STAGES + READ_STAGES;

  localparam logic [11:0] ADDR_CONTROL  = 12'h002;
  localparam logic [11:0] ADDR_LATENCY  = 12'h003;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h011;
  localparam logic [11:0] ADDR_SLIPS    = 12'h028;

  localparam int MODE_BYPASS = 0;
  localparam int MODE_FEC = 1;

  real core_period = 7.2727;
  real crossing_delay = 0.0;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        bc_clk = 1'b0;
  logic        bc_rst_n = 1'b0;
  logic [15:0] bc_tx_data;
  logic        bc_tx_valid;
  logic        bc_tx_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        fec_pwr_en;
  logic        fec_pwr_ok = 1'b0;
  logic        tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("FAIL: %s (at %0.1f ns)", text, $realtime);
  endfunction

  // Place the clock edges at absolute times, so that the tx_clk phase stays
  // exact after any drift. tx_shift is the time from a core_clk rising edge
  // to the next tx_clk rising edge, and drift_left moves it by at most
  // drift_step a cycle.
  real tx_shift;
  real drift_left = 0.0;
  real drift_step;
  real tx_rise_time = 0.0;

  initial begin : core_clock
    real next;
    next = core_period;
    forever begin
      #(next - $realtime) core_clk = 1'b1;
      #(next + core_period / 2.0 - $realtime) core_clk = 1'b0;
      next += core_period;
    end
  end

  initial begin : tx_clock
    real next;
    real step;
    tx_shift = 0.37 * core_period;
    drift_step = 0.01 * core_period;
    next = core_period + tx_shift;
    forever begin
      #(next - $realtime) tx_clk = 1'b1;
      tx_rise_time = $realtime;
      #(next + core_period / 2.0 - $realtime) tx_clk = 1'b0;
      step = drift_left;
      if (step > drift_step) begin
        step = drift_step;
      end else if (step < -drift_step) begin
        step = -drift_step;
      end
      drift_left -= step;
      tx_shift += step;
      next += core_period + step;
    end
  end

  initial begin
    #1.3;
    forever begin
      #40.0;
      bc_clk = !bc_clk;
    end
  end

  // Phase of tx_clk in core cycles, 0 to 1 after the core_clk edge before it
  function automatic real tx_phase();
    real cycles;
    cycles = tx_shift / core_period;
    return cycles - $floor(cycles);
  endfunction

  // Move tx_clk by a number of core periods, later when positive
  task automatic drift(input real periods);
    drift_left = periods * core_period;
    while (drift_left != 0.0) begin
      @(negedge tx_clk);
    end
    repeat (4) @(negedge tx_clk);
  endtask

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

  // Data blocks of the modes case with their expected headers in each mode
  logic [63:0] data_words[$];
  logic [63:0] fec_headers[$];
  logic [63:0] bypass_headers[$];
  logic [63:0] fill_header;

  task automatic read_words(input string path, output logic [63:0] words[$]);
    string line;
    int    file;
    logic [63:0] word;
    words.delete();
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

  task automatic load_blocks();
    string folder;
    string line;
    string types;
    string key;
    int    file;
    int    first_word;
    int    slip;
    int    data_block;
    logic [63:0] words[$];
    logic [63:0] fec_words[$];
    logic [63:0] bypass_words[$];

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
    read_words({folder, "/modes.fec.hex"}, fec_words);
    read_words({folder, "/modes.byp.hex"}, bypass_words);

    fill_header = '0;
    data_block = 0;
    for (int index = 0; index < types.len(); index++) begin
      if (first_word + (index + 1) * BLOCK > words.size()) begin
        break;
      end
      if (types[index] == "D") begin
        for (int position = 0; position < BLOCK; position++) begin
          data_words.push_back(words[first_word + index * BLOCK + position]);
        end
        fec_headers.push_back(fec_words[data_block * BLOCK]);
        bypass_headers.push_back(bypass_words[data_block * BLOCK]);
        data_block++;
      end else begin
        fill_header = words[first_word + index * BLOCK];
      end
    end
    if (fill_header[31:0] != SYNC_FIELD || data_block == 0 || fec_words.size() < data_block * BLOCK ||
        bypass_words.size() < data_block * BLOCK) begin
      $display("FAIL: the modes case lacks fill, data or expected blocks");
      $fatal(1, "bad vectors");
    end
    $display("latency: %0d data blocks from %s", data_block, folder);
  endtask

  // Receive stream: the data blocks back to back, each word 0 noted with
  // the core_clk edge that samples it
  int  word_index = 0;
  int  data_index = 0;
  bit  streaming = 1'b0;
  int  header_block = -1;
  real rx_times[$];
  int  rx_blocks[$];

  always @(negedge core_clk) begin
    header_block = -1;
    if (streaming) begin
      rx_data = data_words[data_index * BLOCK + word_index];
      rx_valid = 1'b1;
      if (word_index == 0) begin
        header_block = data_index;
      end
      word_index++;
      if (word_index == BLOCK) begin
        word_index = 0;
        data_index = (data_index + 1) % fec_headers.size();
      end
    end
  end

  always @(posedge core_clk) begin
    if (header_block >= 0) begin
      rx_times.push_back($realtime);
      rx_blocks.push_back(header_block);
      if (rx_times.size() > 8) begin
        void'(rx_times.pop_front());
        void'(rx_blocks.pop_front());
      end
    end
  end

  // Transmit monitor: every data header on tx_data is matched to the block
  // received 150 to 300 core cycles before it, with the header that the
  // mode gives it
  int  mode = MODE_BYPASS;
  bit  measuring = 1'b0;
  real measure_from = 0.0;
  int  figures[$];
  real distances[$];

  always @(negedge tx_clk) begin
    if (tx_valid === 1'b1 && tx_data[31:0] == SYNC_FIELD && tx_data != fill_header) begin
      int  found;
      real distance;
      logic [63:0] expected;

      found = -1;
      distance = 0.0;
      foreach (rx_times[index]) begin
        distance = (tx_rise_time - rx_times[index]) / core_period;
        expected = (mode == MODE_FEC) ? fec_headers[rx_blocks[index]] : bypass_headers[rx_blocks[index]];
        if (distance >= 150.0 && distance <= 300.0 && tx_data == expected) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        if (measuring) begin
          fail($sformatf("data header 0x%016h on tx_data matches no received block in %s mode", tx_data,
                         mode == MODE_FEC ? "FEC" : "bypass"));
        end
      end else if (measuring && tx_rise_time >= measure_from) begin
        figures.push_back(int'($floor(distance + 0.5)));
        distances.push_back(distance);
      end
    end
  end

  // Slips and the read level, from the transmit buffer
  int slips = 0;

  always @(posedge tx_clk) begin
    if (dut.u_txbuf.stat_slip === 1'b1) begin
      slips++;
    end
  end

  function automatic int read_level();
    return int'(dut.u_txbuf.level);
  endfunction

  // Register access: request until reg_ack, then low for a cycle
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    forever begin
      @(negedge bc_clk);
      cycles++;
      if (reg_ack === 1'b1 || cycles > 40) begin
        break;
      end
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for 0x%03h", addr));
    end
    value = reg_rdata;
    @(negedge bc_clk);
    reg_req = 1'b0;
    @(negedge bc_clk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    access(1'b0, addr, '0, value);
  endtask

  // Wait for STATUS to show a power state and path
  task automatic wait_status(input int state, input bit fec_path, input string what);
    logic [31:0] value;
    real started;
    started = $realtime;
    value = '0;
    while ($realtime - started < 60000.0) begin
      read_register(ADDR_STATUS, value);
      if (value[4:2] == 3'(state) && value[1] == fec_path && value[0] == 1'b1) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS 0x%08h after %0.0f ns", what, value, $realtime - started));
  endtask

  // Restart the read side at the lag with a tx reset
  task automatic restart_read(input int lag);
    write_register(ADDR_LATENCY, 32'(lag));
    repeat (20) @(negedge bc_clk);
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (4) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    slips = 0;
    while (dut.u_txbuf.started !== 1'b1) begin
      @(negedge tx_clk);
    end
    repeat (8) @(negedge tx_clk);
  endtask

  // Hold the level and phase, measure three data blocks and compare each
  // with the stage sum
  int   results = 0;
  real  worst = 0.0;
  string table_lines[$];

  task automatic measure(input string what, input int level);
    int  expected;
    int  late;
    int  slips_before;
    real phase;
    real started;

    // A tx_clk edge inside the crossing delay misses the new pointer
    phase = tx_phase();
    late = (phase > 0.5 || phase * core_period < crossing_delay) ? 1 : 0;
    expected = FIXED_STAGES + level + late;
    slips_before = slips;
    figures.delete();
    distances.delete();
    measure_from = $realtime + 8 * core_period;
    measuring = 1'b1;
    started = $realtime;
    while (figures.size() < 3 && $realtime - started < 6.0 * BLOCK * core_period) begin
      @(negedge tx_clk);
      if (read_level() != level) begin
        fail($sformatf("%s: read level %0d, held at %0d", what, read_level(), level));
        break;
      end
    end
    measuring = 1'b0;
    if (slips != slips_before) begin
      fail($sformatf("%s: %0d slips while the level was held", what, slips - slips_before));
    end
    if (figures.size() < 3) begin
      fail($sformatf("%s: %0d data blocks measured", what, figures.size()));
      return;
    end
    foreach (figures[index]) begin
      if (figures[index] != figures[0]) begin
        fail($sformatf("%s: latency %0d core cycles, %0d for the first block", what, figures[index],
                       figures[0]));
      end
      if (distances[index] > real'(LIMIT)) begin
        fail($sformatf("%s: latency %0.3f core cycles is above %0d", what, distances[index], LIMIT));
      end
      if (distances[index] > worst) begin
        worst = distances[index];
      end
    end
    if (figures[0] != expected) begin
      fail($sformatf("%s: latency %0d core cycles (%0.2f), the stage sum gives %0d", what, figures[0],
                     distances[0], expected));
    end
    results++;
    table_lines.push_back($sformatf("%-7s %-41s level %2d  phase %5.3f  %3d cycles (%7.3f), stage sum %3d",
                                    mode == MODE_FEC ? "FEC" : "bypass", what, level, phase, figures[0],
                                    distances[0], expected));
    $display("latency: %s mode, %s: level %0d, tx_clk %0.3f cycle after core_clk, %0d core cycles (%0.3f), stage sum %0d",
             mode == MODE_FEC ? "FEC" : "bypass", what, level, phase, figures[0], distances[0], expected);
  endtask

  // Expect exactly one slip from a drift past an edge, and the restart at the lag
  task automatic expect_slip(input string what, input real periods, output bit slipped);
    int slips_before;
    slips_before = slips;
    drift(periods);
    repeat (8) @(negedge tx_clk);
    slipped = (slips != slips_before);
    if (slips != slips_before + 1) begin
      fail($sformatf("%s: %0d slips, one expected", what, slips - slips_before));
    end
    if (read_level() != LAG_MAX) begin
      fail($sformatf("%s: read level %0d after the slip, the lag is %0d", what, read_level(), LAG_MAX));
    end
    $display("latency: %s mode, %s: %0d slips, level %0d after it", mode == MODE_FEC ? "FEC" : "bypass",
             what, slips - slips_before, read_level());
  endtask

  // One mode: the reset lag at the bench's phase, then LAG_MAX at the
  // centre and at both edges of the window, each edge at both phases of the
  // crossing. EDGE is the phase's distance from a core_clk edge, and must
  // be longer than the crossing delay at 6.4 ns. The top edge is also taken
  // with tx_clk halfway into the crossing delay, the latest launch there is.
  localparam real EDGE = 0.1;

  task automatic sweep();
    logic [31:0] value;
    int  slips_before;
    bit  slipped;
    real halfway;

    halfway = crossing_delay / 2.0 / core_period;

    // Set the bench's phase, 0.37 cycle after core_clk
    drift(0.37 - tx_phase());
    restart_read(LAG_DEFAULT);
    measure("reset lag, bench phase", LAG_DEFAULT);

    // Take LAG_MAX through the register port, which slips once
    slips_before = slips;
    write_register(ADDR_LATENCY, 32'hFFFF_FFFF);
    read_register(ADDR_LATENCY, value);
    if (value != 32'(LAG_MAX)) begin
      fail($sformatf("LATENCY reads %0d after a write of 0xFFFFFFFF, LAG_MAX is %0d", value, LAG_MAX));
    end
    repeat (20) @(negedge bc_clk);
    if (slips != slips_before + 1 || read_level() != LAG_MAX) begin
      fail($sformatf("LATENCY %0d: %0d slips, level %0d", LAG_MAX, slips - slips_before, read_level()));
    end
    drift(EDGE - tx_phase());
    measure("LAG_MAX, centre, early", LAG_MAX);

    // Top edge: early, late, inside the crossing delay, then one step past it
    drift(LEVEL_TOP - LAG_MAX);
    measure("LAG_MAX, top edge, early", LEVEL_TOP);
    drift(1.0 - 2.0 * EDGE);
    measure("LAG_MAX, top edge, late", LEVEL_TOP);
    drift(EDGE + halfway);
    measure("LAG_MAX, top edge, in the crossing delay", LEVEL_TOP);
    expect_slip("past the top edge", EDGE - halfway, slipped);

    // Measure a level past the top edge that raised no slip, so that the
    // failure shows the latency it lets through, then step on until it slips
    if (!slipped) begin
      drift(1.0 - EDGE + halfway);
      measure("past the top edge, in the crossing delay", LEVEL_TOP + 1);
      drift(EDGE - halfway);
      repeat (8) @(negedge tx_clk);
    end

    // Bottom edge: late, early, then one step past it
    drift(-(SLIP_WINDOW - 1 + 2.0 * EDGE));
    measure("LAG_MAX, bottom edge, late", LAG_MAX - SLIP_WINDOW);
    drift(-(1.0 - 2.0 * EDGE));
    measure("LAG_MAX, bottom edge, early", LAG_MAX - SLIP_WINDOW);
    expect_slip("past the bottom edge", -2.0 * EDGE, slipped);

    // SLIPS counts what the transmit buffer raised since the tx reset
    write_register(ADDR_SNAPSHOT, 32'd0);
    repeat (20) @(negedge bc_clk);
    read_register(ADDR_SLIPS, value);
    if (value != 32'(slips)) begin
      fail($sformatf("SLIPS reads %0d, %0d slips seen", value, slips));
    end
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if (!$value$plusargs("sync_delay_ns=%f", crossing_delay) || crossing_delay <= 0.0 ||
        crossing_delay >= EDGE * core_period) begin
      $display("FAIL: latency needs +sync_delay_ns= above 0 and below %0.3f ns", EDGE * core_period);
      $fatal(1, "no crossing delay");
    end
    load_blocks();
    $display("latency: core_clk and tx_clk %0.4f ns, FEC_DELAY %0d, LAG_MAX %0d, SLIP_WINDOW %0d, top edge %0d",
             core_period, FEC_DELAY, LAG_MAX, SLIP_WINDOW, LEVEL_TOP);
    $display("latency: write pointer reaches the first synchronizer flop %0.3f ns (%0.3f cycle) after core_clk",
             crossing_delay, crossing_delay / core_period);

    // Resets, then lock on the data blocks
    repeat (3) @(posedge bc_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    streaming = 1'b1;
    wait_status(0, 1'b0, "lock in bypass");

    $display("latency: bypass");
    mode = MODE_BYPASS;
    sweep();

    $display("latency: FEC on");
    write_register(ADDR_CONTROL, 32'h3);
    wait_status(3, 1'b1, "FEC on");
    repeat (4 * BLOCK) @(negedge core_clk);
    mode = MODE_FEC;
    sweep();

    foreach (table_lines[index]) begin
      $display("latency: %s", table_lines[index]);
    end
    $display("latency: %0d figures, worst %0.3f core cycles, limit %0d", results, worst, LIMIT);
    if (results < 14) begin
      fail($sformatf("%0d of 14 figures measured", results));
    end
    if (errors == 0) begin
      $display("PASS: latency");
    end else begin
      $display("FAIL: latency, %0d errors", errors);
      $fatal(1, "latency failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: latency timed out");
    $fatal(1, "timeout");
  end

endmodule
