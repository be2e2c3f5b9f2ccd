// STATUS power state across core resets
`timescale 1ns/1ps

module tb_status_reset;

  // Grade: 7.2727 ns unless the build defines another core_clk period
`ifndef CORE_PERIOD_NS
`define CORE_PERIOD_NS 7.2727
`endif
  localparam real CORE_PERIOD = `CORE_PERIOD_NS;
  localparam real BC_PERIOD = 80.0;
  localparam int  BLOCK = 120;

  localparam logic [11:0] ADDR_CONTROL        = 12'h002;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;

  // From FRESH_EDGE on, counting the first bc_clk edge after core_rst_n falls
  // as 1, a read shows 0 or a state held since the fall. Otherwise a read
  // shows a state held in the AGE_LIMIT cycles before reg_ack. A core reset
  // also allows 0, and before FRESH_EDGE the state from before it, up to
  // edge CORE_RESET_LIMIT after core_rst_n rises; a bc reset allows 0 up to
  // BC_RESET_LIMIT cycles after bc_rst_n rises.
  localparam int  FRESH_EDGE = 4;
  localparam int  AGE_LIMIT = 8;
  localparam int  CORE_RESET_LIMIT = 10;
  localparam int  BC_RESET_LIMIT = 5;
  localparam int  SETTLE_CYCLES = 56;

  // With fec_request at 1, the configuration reload after a core reset lets
  // the controller leave state 0 before edge 7 after core_rst_n rises. The
  // latest case is a short reset that meets a transfer in flight: the core
  // domain acknowledges it about six core cycles after the rise, bc_clk sees
  // that by edge 5 and starts the reload on edge 6, and the core domain
  // takes it about five core cycles later. From edge 11 a read of 0 must
  // pass the age rule, so every read acknowledged from edge 15 shows another
  // state, and with a read every three cycles one is acknowledged by edge 17.
  localparam int  NONZERO_EDGE = 17;
  localparam real MARGIN = 0.001;
  localparam real NEVER = 1.0e18;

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
  logic        tck = 1'b0;
  wire         tdo;
  wire  [31:0] scan_out;

  rtmr
`ifndef NETLIST
  #(
    .P(2)
  )
`endif
  dut (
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
    .trst_n     (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  // Power controller state and FEC path level, by name in the RTL and by
  // the flattened register outputs in a netlist
`ifdef NETLIST
  `include "status_reset_probes.svh"
`else
  `define POWER_STATE dut.u_power_ctrl.state
  `define FEC_PATH dut.u_power_ctrl.path_fec
  `define STATUS_TOGGLE dut.u_regs.status_toggle
  `define STATUS_SEEN dut.u_regs.status_seen
`endif

  wire [2:0] power_state = `POWER_STATE;
  wire       path_fec = `FEC_PATH;
`ifdef STATUS_TOGGLE
  wire       status_toggle = `STATUS_TOGGLE;
  wire       status_seen = `STATUS_SEEN;
`else
  wire       status_toggle = 1'bx;
  wire       status_seen = 1'bx;
`endif

  int errors = 0;
  int reported = 0;

  function automatic void fail(input string text);
    errors++;
    if (reported < 30) begin
      $display("FAIL: %s (at %0.1f ns)", text, $realtime);
      reported++;
    end
  endfunction

  // Clocks at random phases
  real tx_phase;
  real bc_phase;

  initial begin
    tx_phase = 0.1 + $urandom_range(7000) / 1000.0;
    bc_phase = 0.1 + $urandom_range(79000) / 1000.0;
    fork
      forever begin
        #(CORE_PERIOD / 2.0);
        core_clk = !core_clk;
      end
      begin
        #(tx_phase);
        forever begin
          #(CORE_PERIOD / 2.0);
          tx_clk = !tx_clk;
        end
      end
      begin
        #(bc_phase);
        forever begin
          #(BC_PERIOD / 2.0);
          bc_clk = !bc_clk;
        end
      end
      forever begin
        #20.0;
        tck = !tck;
      end
    join_none
  end

  // Edge times and counts. The core domain stays in reset until the second
  // core_clk edge after core_rst_n rises, and its state is kept for each
  // bc_clk edge. An edge that meets a change of that state is marked unsure,
  // because either value may be taken there.
  real fall_time = -1.0e9;
  real rise_time = -1.0e9;
  real release_time = -1.0e9;
  int  fall_edges = -1000;
  int  rise_edges = -1000;
  bit  domain_in_reset = 1'b1;
  real domain_changed = 0.0;
  bit  edge_in_reset[64];
  bit  edge_unsure[64];
  bit  port_low_edge[64];

  real bc_rise = -1.0e9;
  int  bc_edges = 0;
  real core_rise = 0.0;
  real core_period_seen = CORE_PERIOD;

  always @(posedge bc_clk) begin
    bc_rise = $realtime;
    bc_edges++;
    edge_in_reset[bc_edges % 64] = domain_in_reset;
    port_low_edge[bc_edges % 64] = (core_rst_n === 1'b0);
    edge_unsure[bc_edges % 64] = ($realtime - domain_changed < 0.01);
  end

  always @(posedge core_clk) begin
    if (core_rise > 0.0) begin
      core_period_seen = $realtime - core_rise;
    end
    core_rise = $realtime;
  end

  // Keep the bc reset times. The register file leaves reset on the second
  // edge after bc_rst_n rises, bc_ready_edge, and takes requests after it.
  real bc_fall_time = -1.0e9;
  real bc_rise_time = -1.0e9;
  int  bc_ready_edge = -1000;
  int  bc_cuts = 0;
  bit  port_ready = 1'b0;
  bit  bc_pulse_done = 1'b1;

  // Track the exit from state 0 after the last core reset, and the first
  // read that shows a state held since, as edges after core_rst_n rose
  int  exit_edge = -1;
  int  nonzero_edge = -1;

  // Time the first load of the copy after the last core reset, seen as the
  // status toggle rising
  real load_time = -1.0e9;
  bit  load_armed = 1'b0;

  always @(posedge status_toggle) begin
    if (load_armed) begin
      load_time = $realtime;
      load_armed = 1'b0;
    end
  end

  // Supply switch: power-good follows the request after 10 to 60 core cycles
  int supply_delay = 30;
  int supply_count = 0;

  always @(negedge core_clk) begin
    if ((fec_pwr_en === 1'b1) != fec_pwr_ok) begin
      supply_count++;
      if (supply_count >= supply_delay) begin
        fec_pwr_ok = !fec_pwr_ok;
        supply_count = 0;
        supply_delay = 10 + $urandom_range(50);
      end
    end else begin
      supply_count = 0;
    end
  end

  // Blocks of the modes case, played whole at bit offset 0
  logic [63:0] fill_words[$];
  logic [63:0] data_words[$];

  task automatic load_blocks();
    string folder;
    string line;
    string types;
    string key;
    int    file;
    int    first_word;
    int    slip;
    logic [63:0] word;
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

    file = $fopen({folder, "/modes.rx.hex"}, "r");
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);

    for (int index = 0; index < types.len(); index++) begin
      if (first_word + (index + 1) * BLOCK > words.size()) begin
        break;
      end
      for (int position = 0; position < BLOCK; position++) begin
        word = words[first_word + index * BLOCK + position];
        if (types[index] == "D") begin
          data_words.push_back(word);
        end else if (fill_words.size() < BLOCK) begin
          fill_words.push_back(word);
        end
      end
    end
    if (fill_words.size() != BLOCK || data_words.size() == 0) begin
      $display("FAIL: no fill or data block in the modes case");
      $fatal(1, "bad vectors");
    end
    $display("status reset: %0d data blocks and a fill block from %s", data_words.size() / BLOCK, folder);
  endtask

  // Receive stream: whole blocks, fill or data as the test asks
  bit send_fill = 1'b1;
  int word_index = 0;
  int data_index = 0;
  bit block_is_fill = 1'b1;
  bit streaming = 1'b0;

  always @(negedge core_clk) begin
    if (streaming) begin
      if (word_index == 0) begin
        block_is_fill = send_fill;
      end
      rx_data = block_is_fill ? fill_words[word_index] : data_words[data_index * BLOCK + word_index];
      rx_valid = 1'b1;
      word_index++;
      if (word_index == BLOCK) begin
        word_index = 0;
        if (!block_is_fill) begin
          data_index = (data_index + 1) % (data_words.size() / BLOCK);
        end
      end
    end
  end

  // History of (fec_path, power_state) pairs as {fec_path, state}, -1 while
  // unknown. A pair that lasts no time, as between the flops of one edge, is
  // never taken as held.
  real pair_from[$];
  real pair_until[$];
  int  pair_code[$];

  initial begin
    pair_from.push_back(0.0);
    pair_until.push_back(NEVER);
    pair_code.push_back(-1);
  end

  always @(power_state or path_fec) begin
    int code;
    int last;
    code = $isunknown({path_fec, power_state}) ? -1 : int'({path_fec, power_state});
    last = pair_code.size() - 1;
    if (code != pair_code[last]) begin
      if (code > 0 && pair_code[last] == 0 && rise_time > fall_time && exit_edge < 0) begin
        exit_edge = bc_edges - rise_edges + 1;
      end
      pair_until[last] = $realtime;
      pair_from.push_back($realtime);
      pair_until.push_back(NEVER);
      pair_code.push_back(code);
    end
  end

  // Drop pairs that ended long ago
  task automatic prune_history(input real oldest);
    while (pair_code.size() > 1 && pair_until[0] < oldest) begin
      void'(pair_from.pop_front());
      void'(pair_until.pop_front());
      void'(pair_code.pop_front());
    end
  endtask

  // True if the pair was held for a while at some time in (from, to)
  function automatic bit held_between(input int code, input real from, input real to);
    for (int index = pair_code.size() - 1; index >= 0; index--) begin
      if (pair_code[index] == code && pair_until[index] - pair_from[index] > MARGIN &&
          pair_until[index] > from + MARGIN && pair_from[index] < to - MARGIN) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Last time the pair was held before the given time, or -1e9
  function automatic real last_held(input int code, input real moment);
    real last;
    last = -1.0e9;
    for (int index = 0; index < pair_code.size(); index++) begin
      if (pair_code[index] == code && pair_until[index] - pair_from[index] > MARGIN &&
          pair_from[index] < moment - MARGIN) begin
        last = (pair_until[index] > moment) ? moment : pair_until[index];
      end
    end
    return last;
  endfunction

  // Reset state changes, marking the edge just taken if they meet it

  task automatic set_domain_reset(input bit value);
    domain_in_reset = value;
    domain_changed = $realtime;
    if ($realtime - bc_rise < 0.01) begin
      edge_unsure[bc_edges % 64] = 1'b1;
    end
  endtask

  // Register access: request until reg_ack, dropped in the cycle after it,
  // low for one cycle. Every request must get one reg_ack on the first edge.
  // A bc reset drops the request in flight, which then gets none.
  int  ack_count = 0;
  int  ack_expected = 0;
  int  dropped_count = 0;
  bit  port_live = 1'b0;
  real reader_free = 0.0;

  always @(negedge bc_clk) begin
    if (port_live && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
    end else if (port_live && reg_ack === 1'b1) begin
      ack_count++;
      if (bc_rst_n !== 1'b1) begin
        fail("reg_ack while bc_rst_n is low");
      end
    end
  end

  // Wait for the register file to leave a bc reset
  task automatic wait_port();
    while (!port_ready) begin
      @(negedge bc_clk);
    end
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value, output int ack_index, output real ack_time,
                        output bit dropped);
    int cycles;
    int cuts;
    wait_port();
    dropped = 1'b0;
    cuts = bc_cuts;
    if (ack_count != ack_expected) begin
      fail($sformatf("%0d reg_ack without a request", ack_count - ack_expected));
      ack_expected = ack_count;
    end
    reader_free = $realtime + 3.0 * BC_PERIOD;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    value = '0;
    forever begin
      @(negedge bc_clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (bc_cuts != cuts) begin
        dropped = 1'b1;
        break;
      end
      if (cycles > 40) begin
        fail($sformatf("no reg_ack for 0x%03h", addr));
        break;
      end
    end
    // Drop a request cut by a bc reset, which is still asserted here
    if (dropped) begin
      reg_req = 1'b0;
      dropped_count++;
      ack_index = bc_edges;
      ack_time = bc_rise;
      @(negedge bc_clk);
      return;
    end

    if (cycles != 1) begin
      fail($sformatf("reg_ack for 0x%03h came %0d cycles after the request", addr, cycles));
    end
    ack_expected++;
    ack_index = bc_edges;
    ack_time = bc_rise;
    value = reg_rdata;
    @(negedge bc_clk);
    reg_req = 1'b0;
    @(negedge bc_clk);
    if (ack_count != ack_expected) begin
      fail($sformatf("%0d reg_ack for one request to 0x%03h", 1 + ack_count - ack_expected, addr));
      ack_expected = ack_count;
    end
  endtask

  logic [31:0] control_value = '0;

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int          index;
    real         time_of_ack;
    bit          dropped;
    access(1'b1, addr, data, unused, index, time_of_ack, dropped);
    if (addr == ADDR_CONTROL && !dropped) begin
      control_value = data;
    end
  endtask

  // Counts of checked reads per kind
  localparam int KINDS = 8;
  localparam int KIND_STEADY = 0;
  localparam int KIND_EARLY = 1;
  localparam int KIND_IN_RESET = 2;
  localparam int KIND_AFTER = 3;
  localparam int KIND_FIRST = 4;
  localparam int KIND_FLAGGED = 5;
  localparam int KIND_BC = 6;
  localparam int KIND_BOUND = 7;

  string kind_name[KINDS] = '{
    "away from core resets",
    "edges 1 to 3 after core_rst_n fell",
    "edge 4 on, core domain in reset",
    "edge 4 on, up to 12 cycles after the reset",
    "requested in the first cycle after the rise",
    "core_in_reset 1",
    "up to 5 cycles after bc_rst_n rose",
    "of state 0 on edges 11 to 20 after core_rst_n rose"
  };
  int late_flag_reads = 0;
  int kind_count[KINDS] = '{default: 0};
  int stale_reads = 0;
  string heard;

  // Check one STATUS read acknowledged on bc_clk edge ack_index at ack_time
  function automatic void check_status(input logic [31:0] value, input int ack_index, input real ack_time,
                                       input bit first_after_rise, input string phase);
    int  code;
    int  pair;
    int  after;
    bit  fec;
    bit  in_reset;
    bit  sure_low;
    bit  sure_high;
    real last;
    int  since_rise;
    bit  core_window;
    bit  bc_window;

    code = int'(value[4:2]);
    fec = value[1];
    in_reset = value[5];
    pair = int'({value[1], value[4:2]});
    after = ack_index - fall_edges;
    heard = {heard, $sformatf(" %0d", code)};

    // Kind of read
    if (after >= 1 && after < FRESH_EDGE) begin
      kind_count[KIND_EARLY]++;
    end else if (after >= FRESH_EDGE && (release_time < fall_time || ack_time < release_time)) begin
      kind_count[KIND_IN_RESET]++;
    end else if (after >= FRESH_EDGE && ack_time <= rise_time + 12.0 * BC_PERIOD) begin
      kind_count[KIND_AFTER]++;
    end else begin
      kind_count[KIND_STEADY]++;
    end
    if (first_after_rise) begin
      kind_count[KIND_FIRST]++;
    end
    if (in_reset === 1'b1) begin
      kind_count[KIND_FLAGGED]++;
    end

    if ($isunknown(value[5:1])) begin
      fail($sformatf("%s: STATUS reads 0x%08h with unknown bits", phase, value));
      return;
    end

    // Bits of one state
    if (code == 7 || fec != (code == 3 || code == 4)) begin
      fail($sformatf("%s: STATUS reads power_state %0d with fec_path %0d, bits of two states",
                     phase, code, fec));
      return;
    end

    // Find the reset windows of this read
    since_rise = ack_index - rise_edges;
    core_window = after >= 1 && (rise_time < fall_time || since_rise <= CORE_RESET_LIMIT);
    bc_window = ack_time > bc_fall_time && ack_time <= bc_rise_time + BC_RESET_LIMIT * BC_PERIOD;
    if (bc_window) begin
      kind_count[KIND_BC]++;
    end
    if (pair == 0 && since_rise > CORE_RESET_LIMIT && since_rise <= 2 * CORE_RESET_LIMIT && rise_time > fall_time) begin
      kind_count[KIND_BOUND]++;
    end
    if (pair != 0 && rise_time > fall_time && since_rise >= 1 && nonzero_edge < 0 &&
        held_between(pair, rise_time, ack_time)) begin
      nonzero_edge = since_rise;
    end

    // core_in_reset follows the domain's reset state two edges back, or
    // three after a late first stage. Reading it as 1 from the third edge
    // after core_rst_n falls whenever core_rst_n is still low on the second
    // is not exact here: a late first stage on the first edge moves that
    // read to the fourth, which the rule below covers. The register file
    // takes the domain as in reset on the two edges after its own reset.
    sure_low = ack_index > bc_ready_edge + 2;
    sure_high = ack_index > bc_ready_edge + 2;
    for (int back = 2; back <= 3; back++) begin
      if (edge_unsure[(ack_index - back) % 64] || !edge_in_reset[(ack_index - back) % 64]) begin
        sure_low = 1'b0;
      end
      if (edge_unsure[(ack_index - back) % 64] || edge_in_reset[(ack_index - back) % 64]) begin
        sure_high = 1'b0;
      end
    end
    if (sure_low && !in_reset) begin
      fail($sformatf("%s: STATUS.core_in_reset 0 with the core domain in reset 2 and 3 edges before reg_ack",
                     phase));
    end
    if (sure_high && in_reset) begin
      fail($sformatf("%s: STATUS.core_in_reset 1 with the core domain out of reset 2 and 3 edges before reg_ack",
                     phase));
    end
    if (in_reset && pair != 0) begin
      fail($sformatf("%s: STATUS.core_in_reset 1 read with power_state %0d and fec_path %0d", phase, code, fec));
    end

    // Count reads on edge 3 that show a reset held over edge 2 as 0
    if (after == 3 && !in_reset && port_low_edge[(fall_edges + 2) % 64]) begin
      late_flag_reads++;
    end

    // From the fourth edge after the fall: 0, or a pair held since the fall
    if (after >= FRESH_EDGE && pair != 0 && !held_between(pair, fall_time, ack_time)) begin
      stale_reads++;
      fail($sformatf("%s: STATUS read on edge %0d after core_rst_n fell (%0.1f ns after it rose) shows power_state %0d fec_path %0d, not held since the fall",
                     phase, after, ack_time - rise_time, code, fec));
      return;
    end

    // Held in the last AGE_LIMIT cycles
    if (held_between(pair, ack_time - AGE_LIMIT * BC_PERIOD, ack_time)) begin
      return;
    end

    // State 0 up to edge 10 after core_rst_n rises. From the 11th edge after
    // it rises, 0 too must pass the age rule above.
    if (core_window && (pair == 0 || held_between(pair, -1.0e9, fall_time + MARGIN))) begin
      return;
    end

    // State 0 up to 5 cycles after bc_rst_n rises
    if (bc_window && pair == 0) begin
      return;
    end

    last = last_held(pair, ack_time);
    if (last < -1.0e8) begin
      fail($sformatf("%s: STATUS reads power_state %0d fec_path %0d, which the controller has never held",
                     phase, code, fec));
    end else if (rise_time > fall_time && since_rise <= 4 * CORE_RESET_LIMIT) begin
      fail($sformatf("%s: STATUS read on edge %0d after core_rst_n rose shows power_state %0d fec_path %0d, last held %0.1f bc_clk cycles before reg_ack",
                     phase, since_rise, code, fec, (ack_time - last) / BC_PERIOD));
    end else begin
      fail($sformatf("%s: STATUS reads power_state %0d fec_path %0d, last held %0.1f bc_clk cycles before reg_ack",
                     phase, code, fec, (ack_time - last) / BC_PERIOD));
    end
  endfunction

  // Read STATUS once. A pending core reset claims the request slot in the
  // first bc_clk cycle after its rise: the read waits for it when a read
  // started now would still be busy then.
  bit  rise_pending = 1'b0;
  real first_request_at = 0.0;

  task automatic read_status(input string phase);
    logic [31:0] value;
    int          ack_index;
    real         ack_time;
    bit          first_after_rise;
    bit          dropped;

    first_after_rise = 1'b0;
    if (rise_pending && $realtime + 3.0 * BC_PERIOD > first_request_at - 1.0) begin
      reader_free = $realtime;
      while ($realtime < first_request_at - 1.0) begin
        @(negedge bc_clk);
      end
      rise_pending = 1'b0;
      first_after_rise = port_ready && (core_rst_n === 1'b1) && rise_time < bc_rise &&
                         rise_time > bc_rise - BC_PERIOD;
    end
    access(1'b0, ADDR_STATUS, '0, value, ack_index, ack_time, dropped);
    if (!dropped) begin
      check_status(value, ack_index, ack_time, first_after_rise, phase);
    end
  endtask

  // Core reset, fired in the target power state after a random delay. The
  // fall lands near a bc_clk edge or anywhere in a cycle (in state 6 within
  // 6 core cycles), always away from core_clk edges, so that the rise keeps
  // the same core_clk phase. When an access in flight would block the read
  // in the first cycle after the rise, the fall moves on by whole bc_clk
  // cycles, except in the short state 6. A round may add a second core
  // reset near the first load of the copy after the first one, or a bc
  // reset that overlaps the core reset.
  localparam int ONE_RESET = 0;
  localparam int TWO_RESETS = 1;
  localparam int WITH_BC_RESET = 2;

  localparam int BC_CONTAINS_CORE = 0;
  localparam int CORE_CONTAINS_BC = 1;
  localparam int BC_RELEASED_LAST = 2;
  localparam int CORE_RELEASED_LAST = 3;

  bit    reset_done = 1'b0;
  bit    reset_missed = 1'b0;
  int    reset_state;
  int    reset_length;
  int    last_length;
  real   reset_offset;
  logic  reset_toggle;
  logic  reset_seen;
  string reset_text;
  int    bc_order;
  real   second_offset_low = 1.0e9;
  real   second_offset_high = -1.0e9;
  int    load_checked = 0;
  int    load_off = 0;

  function automatic real next_request_slot(input real rise);
    real edge_after;
    edge_after = bc_rise + BC_PERIOD * $ceil((rise - bc_rise + MARGIN) / BC_PERIOD);
    return edge_after + BC_PERIOD / 2.0;
  endfunction

  function automatic int draw_length();
    int pick;
    pick = $urandom_range(9);
    if (pick < 2) begin
      return 1;
    end else if (pick < 4) begin
      return 2;
    end else if (pick < 6) begin
      return $urandom_range(8, 3);
    end
    return $urandom_range(60, 9);
  endfunction

  // Move a time off the edges of a clock
  function automatic real clear_of_edges(input real moment, input real last_edge, input real period,
                                         input real step);
    real phase;
    phase = moment - last_edge;
    phase = phase - period * $floor(phase / period);
    if (phase < 0.05 || phase > period - 0.05) begin
      return moment + step;
    end
    return moment;
  endfunction

  // Draw a fraction from 0 to 1
  function automatic real fraction();
    return $urandom_range(1000) / 1000.0;
  endfunction

  // Pulse core_rst_n and wait for the domain's release
  task automatic pulse_core_reset(input int length);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    fall_edges = bc_edges;
    load_armed = 1'b0;
    set_domain_reset(1'b1);
    #(length * core_period_seen);
    core_rst_n = 1'b1;
    rise_time = $realtime;
    rise_edges = bc_edges;
    exit_edge = -1;
    nonzero_edge = -1;
    last_length = length;
    @(posedge core_clk);
    @(posedge core_clk);
    set_domain_reset(1'b0);
    release_time = $realtime;
    load_time = -1.0e9;
    load_armed = 1'b1;
  endtask

  // Pulse bc_rst_n; the register file is out of reset two edges after the
  // rise and takes a request from the falling edge after that
  task automatic pulse_bc_reset(input real fall, input real rise);
    bc_pulse_done = 1'b0;
    #(fall - $realtime);
    bc_rst_n = 1'b0;
    bc_fall_time = $realtime;
    bc_cuts++;
    port_ready = 1'b0;
    control_value = '0;
    #(rise - $realtime);
    bc_rst_n = 1'b1;
    bc_rise_time = $realtime;
    bc_ready_edge = bc_edges + 2;
    while (bc_edges < bc_ready_edge) begin
      @(negedge bc_clk);
    end
    port_ready = 1'b1;
    bc_pulse_done = 1'b1;
  endtask

  task automatic core_reset_in_state(input int target, input int delay_limit, input int length, input int kind);
    reset_done = 1'b0;
    reset_missed = 1'b0;
    reset_text = "";
    fork
      begin
        int   waited;
        int   shifts;
        int   second_length;
        real  next_edge;
        real  offset;
        real  fall;
        real  rise;
        real  span;
        real  bc_fall;
        real  bc_rise_at;
        real  bc_length;
        real  load;
        string order_text;

        // Wait for the target state
        waited = 0;
        while (power_state !== 3'(target) && waited < 3000) begin
          @(posedge core_clk);
          waited++;
        end
        if (power_state !== 3'(target)) begin
          reset_missed = 1'b1;
          reset_done = 1'b1;
        end else begin
          repeat ($urandom_range(delay_limit)) @(posedge core_clk);

          // Choose the fall against bc_clk
          case ($urandom_range(3))
            0: offset = 0.02 + $urandom_range(480) / 1000.0;
            1: offset = -(0.02 + $urandom_range(480) / 1000.0);
            2: offset = ($urandom_range(1) ? 1.0 : -1.0) * (0.5 + $urandom_range(9500) / 1000.0);
            default: offset = -1.0 - $urandom_range(78000) / 1000.0;
          endcase
          next_edge = bc_rise + BC_PERIOD;
          while (next_edge + offset < $realtime + 1.0) begin
            next_edge += BC_PERIOD;
          end

          // Stay inside state 6, which lasts 12 core cycles
          if (target == 6 && next_edge + offset > $realtime + 6.0 * core_period_seen) begin
            next_edge = $realtime;
            offset = 0.3 + $urandom_range(5000) / 1000.0 * core_period_seen;
          end

          // Leave time for a bc reset that starts first
          fall = next_edge + offset;
          while (kind == WITH_BC_RESET && fall < $realtime + 300.0) begin
            fall += BC_PERIOD;
          end

          // Keep clear of core_clk edges, moving away from the bc_clk edge
          fall = clear_of_edges(fall, core_rise, core_period_seen, (offset < 0.0) ? -0.1 : 0.1);

          // Leave room for the read in the first cycle after the rise
          shifts = 0;
          rise = fall + length * core_period_seen;
          while (target != 6 && shifts < 4 && next_request_slot(rise) < reader_free - 1.0) begin
            fall += BC_PERIOD;
            rise += BC_PERIOD;
            shifts++;
          end
          first_request_at = next_request_slot(rise);
          rise_pending = 1'b1;

          // Place the bc reset against the core reset, at least one bc_clk
          // cycle long so that a falling edge drops the request in flight
          if (kind == WITH_BC_RESET) begin
            span = length * core_period_seen;
            case (bc_order)
              BC_CONTAINS_CORE: begin
                bc_rise_at = rise + 2.0 + 200.0 * fraction();
                bc_fall = fall - 2.0 - 200.0 * fraction();
                if (bc_rise_at - bc_fall < 85.0) begin
                  bc_fall = bc_rise_at - 85.0 - 20.0 * fraction();
                end
                order_text = "containing it";
              end
              CORE_CONTAINS_BC: begin
                bc_length = 85.0 + (span - 89.0) * fraction();
                bc_fall = fall + 2.0 + (span - 4.0 - bc_length) * fraction();
                bc_rise_at = bc_fall + bc_length;
                order_text = "inside it";
              end
              BC_RELEASED_LAST: begin
                bc_fall = fall + 1.0 + (span - 2.0) * fraction();
                bc_rise_at = rise + 2.0 + 200.0 * fraction();
                if (bc_rise_at - bc_fall < 85.0) begin
                  bc_rise_at = bc_fall + 85.0 + 20.0 * fraction();
                end
                order_text = "falling inside it and rising after it";
              end
              default: begin
                bc_rise_at = fall + 1.0 + (span - 2.0) * fraction();
                bc_fall = fall - 2.0 - 200.0 * fraction();
                if (bc_rise_at - bc_fall < 85.0) begin
                  bc_fall = bc_rise_at - 85.0 - 20.0 * fraction();
                end
                order_text = "falling before it and rising inside it";
              end
            endcase
            bc_fall = clear_of_edges(bc_fall, bc_rise, BC_PERIOD, 0.1);
            bc_rise_at = clear_of_edges(bc_rise_at, bc_rise, BC_PERIOD, 0.1);
            reset_text = $sformatf(", bc reset of %0.1f ns %s, from %0.1f ns to %0.1f ns against its fall",
                                   bc_rise_at - bc_fall, order_text, bc_fall - fall, bc_rise_at - fall);
            fork
              pulse_bc_reset(bc_fall, bc_rise_at);
            join_none
          end

          #(fall - $realtime);
          reset_state = int'(power_state);
          reset_length = length;
          reset_offset = $realtime - (bc_rise + BC_PERIOD * $floor(($realtime - bc_rise) / BC_PERIOD + 0.5));
          reset_toggle = status_toggle;
          reset_seen = status_seen;
          pulse_core_reset(length);

          // Fall again between 2 cycles before and 4 cycles after the first
          // load of the copy, which comes 57 core cycles after the release
          if (kind == TWO_RESETS) begin
            load = release_time + (SETTLE_CYCLES + 1) * core_period_seen;
            offset = (-2.0 + 6.0 * fraction()) * BC_PERIOD;
            fall = clear_of_edges(load + offset, core_rise, core_period_seen, 0.1);
            second_length = draw_length();
            first_request_at = next_request_slot(fall + second_length * core_period_seen);
            rise_pending = 1'b1;
            second_offset_low = (offset < second_offset_low) ? offset : second_offset_low;
            second_offset_high = (offset > second_offset_high) ? offset : second_offset_high;
            #(fall - $realtime);

            // Compare the load seen on the toggle with the one counted
            if (load_time > release_time) begin
              load_checked++;
              if (load_time - load > 0.5 || load - load_time > 0.5) begin
                load_off++;
              end
            end
            reset_text = $sformatf(", again for %0d cycles %0.2f cycles from the first load (toggle rose %s)",
                                   second_length, offset / BC_PERIOD,
                                   (load_time > release_time) ? $sformatf("%0.2f ns from it", load_time - load) : "not yet");
            pulse_core_reset(second_length);
          end

          wait (bc_pulse_done);
          reset_done = 1'b1;
        end
      end
    join_none
  endtask

  // Read STATUS until the controller holds a state or a time has passed
  task automatic read_until_state(input int code, input string phase);
    real started;
    started = $realtime;
    while (power_state !== 3'(code)) begin
      read_status(phase);
      if ($realtime - started > 40000.0) begin
        fail($sformatf("%s: power state %0d not reached, the controller holds %0d", phase, code, power_state));
        break;
      end
    end
  endtask

  task automatic read_cycles(input int cycles, input string phase);
    real stop;
    stop = $realtime + cycles * BC_PERIOD;
    while ($realtime < stop) begin
      read_status(phase);
    end
  endtask

  // Bring the controller towards the target, arm the reset and read through it
  int rounds_exposed = 0;
  int rounds_missed = 0;
  int state_count[8] = '{default: 0};
  int length_count[3] = '{default: 0};
  int kind_rounds[3] = '{default: 0};
  int order_rounds[4] = '{default: 0};
  int exit_rounds = 0;
  int exit_short_rounds = 0;
  int exit_edge_high = -1;
  int nonzero_edge_high = -1;

  task automatic run_round(input int round);
    int    target;
    int    length;
    int    delay_limit;
    int    kind;
    bit    forced;
    string phase;
    real   started;

    // Draw the state, the reset and the kind of round. Short resets are
    // drawn more often where fec_request stays 1 after them.
    target = $urandom_range(6);
    length = draw_length();
    if ((target == 1 || target == 3) && $urandom_range(1) == 1) begin
      length = 1 + $urandom_range(1);
    end
    case ($urandom_range(9))
      6, 7: kind = TWO_RESETS;
      8, 9: kind = WITH_BC_RESET;
      default: kind = ONE_RESET;
    endcase
    bc_order = $urandom_range(3);
    if (kind == WITH_BC_RESET && bc_order == CORE_CONTAINS_BC) begin
      length = $urandom_range(60, 20);
    end
    forced = (target == 5) || ($urandom_range(1) == 1);
    phase = $sformatf("round %0d", round);
    heard = "";
    prune_history($realtime - 60.0 * BC_PERIOD);

    // Set the switch time-out and the traffic, then reach the state before
    // the target
    case (target)
      0: begin
        send_fill = $urandom_range(1);
        write_register(ADDR_CONTROL, 32'h2);
        delay_limit = 300;
      end
      1: begin
        send_fill = $urandom_range(1);
        write_register(ADDR_CONTROL, 32'h2);
        read_until_state(0, phase);
        delay_limit = 50;
      end
      3: begin
        send_fill = $urandom_range(1);
        write_register(ADDR_CONTROL, 32'h3);
        delay_limit = 300;
      end
      default: begin
        send_fill = 1'b0;
        write_register(ADDR_SWITCH_TIMEOUT, forced ? 1 + $urandom_range(1) : 16);
        write_register(ADDR_CONTROL, 32'h3);
        read_until_state(3, phase);

        // Let data blocks replace any fill blocks in flight, which would
        // switch straight to bypass
        if (target == 4 || target == 5) begin
          read_cycles(36, phase);
        end
        delay_limit = (target == 6) ? 0 : (target == 2) ? 60 : 200;
      end
    endcase

    // Arm the reset and make the last request
    core_reset_in_state(target, delay_limit, length, kind);
    if (target == 1) begin
      write_register(ADDR_CONTROL, 32'h3);
    end else if (target != 0 && target != 3) begin
      write_register(ADDR_CONTROL, 32'h2);
      if (!forced) begin
        fork
          begin
            #($urandom_range(3000) * 1.0);
            send_fill = 1'b1;
          end
        join_none
      end
    end

    // Read through the reset and 16 cycles after it
    started = $realtime;
    while (!reset_done) begin
      read_status(phase);
    end
    // Skip a round whose traffic never led to the target state
    if (reset_missed) begin
      rounds_missed++;
      rise_pending = 1'b0;
      $display("status reset: round %0d, power state %0d not reached in 3000 core cycles, no reset", round, target);
      return;
    end
    read_cycles(16, phase);

    // With fec_request at 1 the controller leaves state 0 after the reset,
    // and a read must show it by edge NONZERO_EDGE after core_rst_n rises
    if (kind != WITH_BC_RESET && control_value[0]) begin
      exit_rounds++;
      if (last_length <= 2) begin
        exit_short_rounds++;
      end
      while (nonzero_edge < 0 && bc_edges - rise_edges < NONZERO_EDGE) begin
        read_status(phase);
      end
      if (nonzero_edge < 0 || nonzero_edge > NONZERO_EDGE) begin
        fail($sformatf("%s: no power state other than 0 read by edge %0d after core_rst_n rose, the controller left 0 before edge %0d",
                       phase, NONZERO_EDGE, exit_edge));
      end
      exit_edge_high = (exit_edge > exit_edge_high) ? exit_edge : exit_edge_high;
      reset_text = {reset_text, $sformatf(", state 0 left before edge %0d and read other on edge %0d", exit_edge, nonzero_edge)};
      nonzero_edge_high = (nonzero_edge > nonzero_edge_high) ? nonzero_edge : nonzero_edge_high;
    end

    kind_rounds[kind]++;
    if (kind == WITH_BC_RESET) begin
      order_rounds[bc_order]++;
    end
    state_count[reset_state]++;
    length_count[(reset_length == 1) ? 0 : (reset_length == 2) ? 1 : 2]++;
    // A toggle change still to reach bc_clk after the fall, the reset's own
    // 1 to 0 included, can carry the copy from before the reset
    if (reset_state != 0 && (reset_toggle === 1'b1 || reset_seen === 1'b1)) begin
      rounds_exposed++;
    end
    $display("status reset: round %0d, core reset of %0d cycles in state %0d (aimed at %0d) %0.2f ns from a bc_clk edge, toggle %b seen %b%s: reads%s",
             round, reset_length, reset_state, target, reset_offset, reset_toggle, reset_seen, reset_text, heard);
  endtask

  int  rounds = 300;
  real limit_ns;

  initial begin
    logic [31:0] value;

    void'($value$plusargs("rounds=%d", rounds));
    load_blocks();

    // Resets, released apart
    #1.0;
    repeat (3) @(posedge bc_clk);
    #($urandom_range(5000) / 100.0);
    core_rst_n = 1'b1;
    rise_time = $realtime;
    @(posedge core_clk);
    @(posedge core_clk);
    set_domain_reset(1'b0);
    release_time = $realtime;
    #($urandom_range(5000) / 100.0);
    tx_rst_n = 1'b1;
    #($urandom_range(5000) / 100.0);
    bc_rst_n = 1'b1;
    bc_rise_time = $realtime;
    bc_ready_edge = bc_edges + 2;
    streaming = 1'b1;

    // Wait out the register file's own release and its resynchronized view
    // of the core reset state
    repeat (6) @(negedge bc_clk);
    port_live = 1'b1;
    port_ready = 1'b1;

    // Lock with the domain off
    $display("status reset: waiting for lock");
    repeat (400) begin
      read_status("before lock");
      if (reg_rdata[0] === 1'b1) begin
        break;
      end
    end
    if (reg_rdata[0] !== 1'b1) begin
      fail("the receiver does not lock");
    end

    $display("status reset: %0d rounds with core_clk at %0.4f ns", rounds, CORE_PERIOD);
    for (int round = 0; round < rounds && reported < 30; round++) begin
      run_round(round);
    end

    $display("status reset: core resets in power states 0 to 6: %0d %0d %0d %0d %0d %0d %0d",
             state_count[0], state_count[1], state_count[2], state_count[3], state_count[4], state_count[5],
             state_count[6]);
    $display("status reset: %0d of 1 cycle, %0d of 2, %0d longer; %0d in a state other than 0 with a status toggle change to come",
             length_count[0], length_count[1], length_count[2], rounds_exposed);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("status reset: %6d reads %s", kind_count[kind], kind_name[kind]);
    end
    $display("status reset: %0d rounds with one core reset, %0d with two, %0d with a bc reset",
             kind_rounds[ONE_RESET], kind_rounds[TWO_RESETS], kind_rounds[WITH_BC_RESET]);
    $display("status reset: bc resets containing the core reset %0d, inside it %0d, released after it %0d, before it %0d",
             order_rounds[BC_CONTAINS_CORE], order_rounds[CORE_CONTAINS_BC], order_rounds[BC_RELEASED_LAST],
             order_rounds[CORE_RELEASED_LAST]);
    $display("status reset: second falls from %0.2f to %0.2f cycles after the first load, %0d of %0d loads seen off the counted time",
             second_offset_low / BC_PERIOD, second_offset_high / BC_PERIOD, load_off, load_checked);
    $display("status reset: %0d rounds with fec_request 1 after the reset, %0d of them 1 or 2 cycles; controller left 0 by edge %0d, read by edge %0d",
             exit_rounds, exit_short_rounds, exit_edge_high, nonzero_edge_high);
    $display("status reset: %0d requests dropped by a bc reset", dropped_count);
    $display("status reset: %0d reads on edge 3 after core_rst_n fell, low on edge 2, with core_in_reset 0",
             late_flag_reads);
    $display("status reset: %0d reads with a state not held since the fall", stale_reads);
    $display("status reset: %0d rounds without their target state", rounds_missed);
    if (errors == 0) begin
      $display("PASS: status_reset");
    end else begin
      $display("FAIL: status_reset, %0d errors", errors);
      $fatal(1, "status_reset failed");
    end
    $finish;
  end

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    limit_ns = 2.0e6 + rounds * 1.0e5;
    #(limit_ns);
    $display("FAIL: status_reset timed out");
    $fatal(1, "timeout");
  end

endmodule
