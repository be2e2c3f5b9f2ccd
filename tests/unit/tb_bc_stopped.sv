// bc reset with a stopped core_clk or tx_clk
`timescale 1ns/1ps

module tb_bc_stopped;

  localparam real CORE_PERIOD = 7.2727;
  localparam real TX_PERIOD = 7.2727;
  localparam real BC_PERIOD = 80.0;
  localparam int  BLOCK = 120;

  localparam logic [11:0] ADDR_CONTROL        = 12'h002;
  localparam logic [11:0] ADDR_LATENCY        = 12'h003;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT       = 12'h011;
  localparam logic [11:0] ADDR_DATA_BLOCKS    = 12'h020;
  localparam logic [11:0] ADDR_LOST_BLOCKS    = 12'h026;
  localparam logic [11:0] ADDR_SLIPS          = 12'h028;
  localparam logic [11:0] ADDR_SENT_BLOCKS    = 12'h029;

  // Reset, programmed and later register values, each off the others
  localparam logic [1:0] CONTROL_RESET = 2'b10;
  localparam logic [7:0] TIMEOUT_RESET = 8'd16;
  localparam logic [5:0] LAG_RESET = 6'd12;
  localparam logic [1:0] CONTROL_PROGRAMMED = 2'b01;
  localparam logic [7:0] TIMEOUT_PROGRAMMED = 8'd5;
  localparam logic [5:0] LAG_PROGRAMMED = 6'd9;
  localparam logic [1:0] CONTROL_IN_FLIGHT = 2'b11;
  localparam logic [7:0] TIMEOUT_AFTER = 8'd7;
  localparam logic [5:0] LAG_AFTER = 6'd15;

  // Rounds. The sweep puts the bc reset's fall at PHASES points of the
  // bc_clk cycle and the stopped domain's last edge from two periods before
  // the fall to six after it. The other kinds add an access in the first
  // cycle after the reset, a write or SNAPSHOT that meets the restart, or
  // one still in flight when the clock stops. Each kind runs with either
  // domain stopped and the configuration acknowledge at 0 and at 1.
  localparam int PHASES = 16;
  localparam int LAST_EDGES = 8;
  localparam int FIRST_LAST_EDGE = -2;
  localparam int ACCESS_KINDS = 5;
  localparam int ACCESS_PHASES = 4;
  localparam int MEET_OFFSETS = 8;
  localparam int FLIGHT_PHASES = 4;
  localparam int EARLY_OFFSETS = 8;

  localparam int SWEEP = 0;
  localparam int FIRST_ACCESS = 1;
  localparam int MEET = 2;
  localparam int IN_FLIGHT = 3;
  localparam int EARLY = 4;

  localparam int SWEEP_ROUNDS = 2 * 2 * PHASES * LAST_EDGES;
  localparam int ACCESS_ROUNDS = 2 * 2 * ACCESS_KINDS * ACCESS_PHASES;
  localparam int MEET_ROUNDS = 2 * 2 * 2 * MEET_OFFSETS;
  localparam int FLIGHT_ROUNDS = 2 * 2 * 2 * FLIGHT_PHASES;
  localparam int ALL_ROUNDS = SWEEP_ROUNDS + ACCESS_ROUNDS + MEET_ROUNDS + FLIGHT_ROUNDS;

  // Then, unless +no_early_restart, rounds that write in the first cycle
  // after the reset and run the clock again before the first transfer
  // starts, from just after bc_rst_n rises to past edge 5
  localparam int EARLY_ROUNDS = 2 * 2 * EARLY_OFFSETS;

  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_STATUS = 2;
  localparam int ACCESS_COUNTER = 3;
  localparam int ACCESS_SNAPSHOT = 4;

  // Take the rounds in steps of ORDER_STEP, so that a short run still
  // meets every kind
  localparam int ORDER_STEP = 101;

  // Edges of bc_clk after bc_rst_n rises, the first edge after the rise
  // being edge 1. The register file leaves reset on edge 2 and takes both
  // domains as in reset until edge 4, so it serves a bc register on edge 3,
  // and a counter or SNAPSHOT, and the first transfer of each configuration
  // handshake, on edge 5.
  localparam int REGISTER_ACK_EDGE = 3;
  localparam int COUNTER_ACK_EDGE = 5;
  localparam int IN_RESET_LAST_EDGE = 4;
  localparam int START_EDGE = 5;

  // STATUS may read 0 up to SHOWN_CYCLES after bc_rst_n rises. Otherwise it
  // shows a pair held in the last AGE_LIMIT cycles that core_clk ran.
  localparam int SHOWN_CYCLES = 5;
  localparam int AGE_LIMIT = 8;

  // Destination edges after its clock runs again by which it holds the
  // registers' values, and by which a SNAPSHOT still to be captured is
  // captured: two synchronizer stages and the capture, and for a snapshot
  // the stage that keeps the toggle one cycle behind the bc reset state
  localparam int CONFIG_EDGES = 3;
  localparam int CAPTURE_EDGES = 4;

  // A destination whose clock stopped after bc_rst_n fell has taken in part
  // of the reset. When it runs again its synchronizer of the source reset
  // still shows the reset for an edge or two, so it acknowledges the first
  // transfer without its data and asks for a reload. It then holds the
  // registers' values only after the reload has crossed to bc_clk and back,
  // allowed for here in bc_clk cycles after the restart unless
  // +no_reload_allowance is given.
  localparam int RELOAD_CYCLES = 8;

  // bc_clk cycles from reg_ack or the first transfer to the capture while
  // the destination runs, and from a capture until the register file has
  // seen it
  localparam int TRANSFER_CYCLES = 12;
  localparam int RETURN_CYCLES = 4;
  localparam int ACCESS_LIMIT = 60;

  localparam real MARGIN = 0.001;
  localparam real NEVER = 1.0e18;

  // Domains and failure groups
  localparam int CORE = 0;
  localparam int TX = 1;
  localparam int CONFIGURATION = 0;
  localparam int SNAPSHOT = 1;
  localparam int STATUS = 2;
  localparam int GROUPS = 8;
  localparam int PORT_GROUP = 6;
  localparam int BENCH_GROUP = 7;

  string kind_name[5] = '{"sweep", "first access", "meets the restart", "in flight at the stop", "early restart"};
  string access_name[ACCESS_KINDS] = '{"configuration write", "configuration read", "STATUS", "counter read", "SNAPSHOT"};
  string clock_name[2] = '{"core_clk", "tx_clk"};
  string short_name[2] = '{"core", "tx"};
  string meet_name[2] = '{"configuration write", "SNAPSHOT"};
  string group_name[GROUPS] = '{
    "core_clk configuration", "core_clk snapshot", "core_clk STATUS",
    "tx_clk configuration", "tx_clk snapshot", "tx_clk STATUS",
    "register port", "bench"
  };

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

  // Handshake registers, by name in the RTL and by the flattened register
  // outputs in a netlist
`ifdef NETLIST
  `include "bc_stopped_probes.svh"
`else
  `define POWER_STATE dut.u_power_ctrl.state
  `define FEC_PATH dut.u_power_ctrl.path_fec
  `define STATUS_TOGGLE dut.u_regs.status_toggle
  `define STATUS_SEEN dut.u_regs.status_seen
  `define CORE_TOGGLE dut.u_regs.cfg_core_toggle
  `define CORE_ACK dut.u_core_cfg.ack_toggle
  `define CORE_IN_FLIGHT dut.u_regs.core_in_flight
  `define CORE_DATA dut.u_core_cfg.data
  `define TX_TOGGLE dut.u_regs.cfg_tx_toggle
  `define TX_ACK dut.u_tx_cfg.ack_toggle
  `define TX_IN_FLIGHT dut.u_regs.tx_in_flight
  `define TX_DATA dut.u_tx_cfg.data
  `define SNAP_CORE_TOGGLE dut.u_regs.snap_core_toggle
  `define SNAP_CORE_ACK dut.u_core_stat.ack_toggle
  `define SNAP_TX_TOGGLE dut.u_regs.snap_tx_toggle
  `define SNAP_TX_ACK dut.u_tx_stat.ack_toggle
  `define CORE_COUNT dut.u_core_stat.count[31:0]
  `define CORE_SHOT dut.u_core_stat.snapshot[31:0]
  `define TX_COUNT dut.u_tx_stat.count[31:0]
  `define TX_SHOT dut.u_tx_stat.snapshot[31:0]
`endif

  wire [2:0]  power_state = `POWER_STATE;
  wire        path_fec = `FEC_PATH;
  wire        status_toggle = `STATUS_TOGGLE;
  wire        status_seen = `STATUS_SEEN;
  wire [1:0]  cfg_toggle = {`TX_TOGGLE, `CORE_TOGGLE};
  wire [1:0]  cfg_ack = {`TX_ACK, `CORE_ACK};
  wire [1:0]  in_flight = {`TX_IN_FLIGHT, `CORE_IN_FLIGHT};
  wire [9:0]  core_cfg_data = `CORE_DATA;
  wire [5:0]  tx_cfg_data = `TX_DATA;
  wire [1:0]  snap_toggle = {`SNAP_TX_TOGGLE, `SNAP_CORE_TOGGLE};
  wire [1:0]  snap_ack = {`SNAP_TX_ACK, `SNAP_CORE_ACK};
  wire [31:0] core_count = `CORE_COUNT;
  wire [31:0] core_shot = `CORE_SHOT;
  wire [31:0] tx_count = `TX_COUNT;
  wire [31:0] tx_shot = `TX_SHOT;

  function automatic logic [9:0] destination_data(input int domain);
    return (domain == CORE) ? core_cfg_data : {4'd0, tx_cfg_data};
  endfunction

  function automatic logic [31:0] count_of(input int domain);
    return (domain == CORE) ? core_count : tx_count;
  endfunction

  function automatic logic [31:0] shot_of(input int domain);
    return (domain == CORE) ? core_shot : tx_shot;
  endfunction

  // The round's stopped domain and kind
  int round_domain = CORE;
  int round_kind;
  bit round_parity;
  int round_phase;
  int round_last_edge;
  int round_access;
  bit round_snapshot;
  int round_offset;

  // Failures by group, a few lines of each
  int errors[GROUPS] = '{default: 0};
  int failed_rounds[GROUPS] = '{default: 0};
  bit round_failed[GROUPS] = '{default: 1'b0};
  string round_text = "";

  function automatic void fail(input int group, input string text);
    errors[group]++;
    if (!round_failed[group]) begin
      round_failed[group] = 1'b1;
      failed_rounds[group]++;
    end
    if (errors[group] <= 3) begin
      $display("FAIL: %s: %s%s (at %0.1f ns)", group_name[group], text, round_text, $realtime);
    end
  endfunction

  // The round's bc reset, with edges counted from its rise
  real bc_fall_time = -1.0e9;
  real bc_rise_time = -1.0e9;
  int  rise_edges = -1000;

  // Clocks. core_clk and tx_clk can be stopped low after an edge and run
  // again from another, and a round can move their phase by stretching one
  // low phase so that an edge lands on a given time
  real align_at[2] = '{-1.0, -1.0};
  real stop_after[2] = '{-1.0, -1.0};
  real restart_at[2] = '{-1.0, -1.0};
  bit  stopped[2] = '{1'b0, 1'b0};
  real last_rise[2] = '{0.0, 0.0};
  real stop_from[2] = '{-1.0e9, -1.0e9};
  real stop_until[2] = '{-1.0e9, -1.0e9};
  int  edges[2] = '{0, 0};

  function automatic string still_stopped(input int domain);
    if (stopped[domain]) begin
      return {", ", clock_name[domain], " still stopped"};
    end
    return "";
  endfunction

  function automatic real period_of(input int domain);
    return (domain == CORE) ? CORE_PERIOD : TX_PERIOD;
  endfunction

  task automatic drive_clock(input int domain, input logic value);
    if (domain == CORE) begin
      core_clk = value;
    end else begin
      tx_clk = value;
    end
  endtask

  task automatic run_clock(input int domain, input real first);
    real period;
    real next;
    real lead;
    period = period_of(domain);
    next = first;
    forever begin
      #(next - $realtime);
      if (stopped[domain]) begin
        stopped[domain] = 1'b0;
        stop_until[domain] = $realtime;
        clock_restarted(domain);
      end
      drive_clock(domain, 1'b1);
      last_rise[domain] = $realtime;
      edges[domain]++;
      #(period / 2.0);
      drive_clock(domain, 1'b0);
      next = $realtime + period / 2.0;
      if (align_at[domain] > next) begin
        lead = align_at[domain] - next;
        next += lead - period * $floor(lead / period);
      end
      align_at[domain] = -1.0;
      if (stop_after[domain] >= 0.0 && next > stop_after[domain] + MARGIN) begin
        stopped[domain] = 1'b1;
        stop_from[domain] = last_rise[domain];
        stop_until[domain] = NEVER;
        stop_after[domain] = -1.0;
        wait (restart_at[domain] > 0.0);
        next = (restart_at[domain] > $realtime) ? restart_at[domain] : $realtime;
        restart_at[domain] = -1.0;
      end
    end
  endtask

  real tx_phase;
  real bc_phase;

  initial begin
    tx_phase = 0.1 + $urandom_range(7000) / 1000.0;
    bc_phase = 0.1 + $urandom_range(79000) / 1000.0;
    fork
      run_clock(CORE, CORE_PERIOD / 2.0);
      run_clock(TX, tx_phase);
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

  real bc_rise = 0.0;
  int  bc_edges = 0;

  always @(posedge bc_clk) begin
    bc_rise = $realtime;
    bc_edges++;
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
    $display("bc stopped: %0d data blocks and a fill block from %s", data_words.size() / BLOCK, folder);
  endtask

  // Receive stream: two data blocks and two fill blocks in turn, so that
  // every counter domain counts often and a switch to bypass ends quickly
  int  word_index = 0;
  int  data_index = 0;
  int  block_count = 0;
  bit  block_is_fill = 1'b0;
  bit  streaming = 1'b0;

  always @(negedge core_clk) begin
    if (streaming) begin
      if (word_index == 0) begin
        block_is_fill = block_count[1];
        block_count++;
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
  // unknown. A pair that lasts no time is never taken as held.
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
      pair_until[last] = $realtime;
      pair_from.push_back($realtime);
      pair_until.push_back(NEVER);
      pair_code.push_back(code);
    end
  end

  task automatic prune_history(input real oldest);
    while (pair_code.size() > 1 && pair_until[0] < oldest) begin
      void'(pair_from.pop_front());
      void'(pair_until.pop_front());
      void'(pair_code.pop_front());
    end
  endtask

  function automatic bit held_between(input int code, input real from, input real to);
    for (int index = pair_code.size() - 1; index >= 0; index--) begin
      if (pair_code[index] == code && pair_until[index] - pair_from[index] > MARGIN &&
          pair_until[index] > from + MARGIN && pair_from[index] < to - MARGIN) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Start the age window of a STATUS read AGE_LIMIT cycles back, plus the
  // time that core_clk stood still in them
  function automatic real window_start(input real moment);
    real start;
    real stop_end;
    start = moment - AGE_LIMIT * BC_PERIOD;
    stop_end = (stop_until[CORE] < moment) ? stop_until[CORE] : moment;
    if (stop_end > start && stop_from[CORE] < moment) begin
      start -= stop_end - ((stop_from[CORE] > start) ? stop_from[CORE] : start);
    end
    return start;
  endfunction

  // Register model, and what each destination must hold from its due time:
  // the registers' value, or the one before the last write until old_until
  logic [1:0] reg_control = CONTROL_RESET;
  logic [7:0] reg_timeout = TIMEOUT_RESET;
  logic [5:0] reg_lag = LAG_RESET;
  logic [9:0] cfg_expect[2];
  logic [9:0] cfg_old[2];
  real        cfg_old_until[2] = '{-1.0, -1.0};
  bit         cfg_old_at_restart[2] = '{1'b0, 1'b0};
  real        cfg_due[2] = '{NEVER, NEVER};
  bit         cfg_due_at_restart[2] = '{1'b0, 1'b0};
  bit         cfg_reported[2] = '{1'b0, 1'b0};
  int         settle_from[2] = '{-1, -1};
  int         settle_worst[2] = '{0, 0};
  int         settle_count[2][16];
  bit         settle_late[2] = '{1'b0, 1'b0};
  int         reload_worst[2] = '{0, 0};
  int         reload_best[2] = '{1000, 1000};
  int         reload_rounds[2] = '{0, 0};
  bit         reload_allowance = 1'b1;
  int         due_edge[2] = '{0, 0};
  string      due_reason[2] = '{"", ""};

  function automatic logic [9:0] register_value(input int domain);
    return (domain == CORE) ? {reg_timeout, reg_control[1], reg_control[0]} : {4'd0, reg_lag};
  endfunction

  function automatic string config_text(input int domain, input logic [9:0] value);
    if (domain == CORE) begin
      return $sformatf("fec_request %b hop_rewrite %b switch time-out %0d", value[0], value[1], value[9:2]);
    end
    return $sformatf("lag %0d", value[5:0]);
  endfunction

  // Watch the destination's configuration
  task automatic watch_config(input int domain);
    logic [9:0] data;
    data = destination_data(domain);
    if (settle_from[domain] >= 0 && data === cfg_expect[domain]) begin
      int settled;
      settled = edges[domain] - settle_from[domain];
      if (settle_late[domain]) begin
        reload_worst[domain] = (settled > reload_worst[domain]) ? settled : reload_worst[domain];
        reload_best[domain] = (settled < reload_best[domain]) ? settled : reload_best[domain];
      end else begin
        settle_count[domain][(settled > 15) ? 15 : settled]++;
        settle_worst[domain] = (settled > settle_worst[domain]) ? settled : settle_worst[domain];
      end
      settle_from[domain] = -1;
    end
    if ($realtime >= cfg_due[domain] && data !== cfg_expect[domain] &&
        !(data === cfg_old[domain] && $realtime < cfg_old_until[domain]) && !cfg_reported[domain]) begin
      cfg_reported[domain] = 1'b1;
      fail(domain * 3 + CONFIGURATION,
           $sformatf("the destination holds %s, the registers %s, %0d edges after %s",
                     config_text(domain, data), config_text(domain, cfg_expect[domain]),
                     edges[domain] - due_edge[domain], due_reason[domain]));
    end
  endtask

  // Snapshot bookkeeping
  logic [31:0] known_shot[2];
  logic [31:0] last_shot[2];
  logic        last_ack[2];
  logic [31:0] count_before[2];
  bit          capture_due[2] = '{1'b0, 1'b0};
  real         capture_deadline[2] = '{NEVER, NEVER};
  real         last_capture[2] = '{-1.0e9, -1.0e9};
  int          capture_from[2] = '{-1, -1};
  int          capture_worst[2] = '{0, 0};
  int          captures[2] = '{0, 0};
  logic [15:0] learned[7];
  bit          learned_valid[7] = '{default: 1'b0};

  task automatic watch_snapshot(input int domain);
    logic [31:0] shot;
    logic        ack;
    bit          changed;
    shot = shot_of(domain);
    ack = snap_ack[domain];
    changed = (shot !== last_shot[domain]);
    if (changed && !capture_due[domain] && !$isunknown(last_shot[domain])) begin
      fail(domain * 3 + SNAPSHOT,
           $sformatf("the snapshot changed from %0d, %0d to %0d, %0d with no SNAPSHOT to capture",
                     last_shot[domain][15:0], last_shot[domain][31:16], shot[15:0], shot[31:16]));
      known_shot[domain] = shot;
    end
    if (capture_due[domain] && (changed || ack !== last_ack[domain])) begin
      if (!changed && count_before[domain] !== shot) begin
        fail(domain * 3 + SNAPSHOT,
             $sformatf("SNAPSHOT taken without a capture, counters at %0d, %0d, snapshot %0d, %0d",
                       count_before[domain][15:0], count_before[domain][31:16], shot[15:0], shot[31:16]));
      end
      capture_due[domain] = 1'b0;
      capture_deadline[domain] = NEVER;
      known_shot[domain] = shot;
      last_capture[domain] = $realtime;
      captures[domain]++;
      if (domain == CORE) begin
        learned_valid = '{default: 1'b0};
      end
      if (capture_from[domain] >= 0) begin
        if (edges[domain] - capture_from[domain] > capture_worst[domain]) begin
          capture_worst[domain] = edges[domain] - capture_from[domain];
        end
        capture_from[domain] = -1;
      end
    end
    if (capture_due[domain] && $realtime > capture_deadline[domain]) begin
      fail(domain * 3 + SNAPSHOT, "SNAPSHOT not captured in time");
      capture_due[domain] = 1'b0;
      capture_deadline[domain] = NEVER;
    end
    last_shot[domain] = shot;
    last_ack[domain] = ack;
    count_before[domain] = count_of(domain);
  endtask

  bit watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching) begin
      watch_config(CORE);
      watch_snapshot(CORE);
    end
  end

  always @(negedge tx_clk) begin
    if (watching) begin
      watch_config(TX);
      watch_snapshot(TX);
    end
  end

  // Set the deadlines of a restart
  function automatic void clock_restarted(input int domain);
    real period;
    period = period_of(domain);
    if (cfg_due_at_restart[domain]) begin
      settle_late[domain] = stop_from[domain] > bc_fall_time;
      if (settle_late[domain] && reload_allowance) begin
        cfg_due[domain] = $realtime + RELOAD_CYCLES * BC_PERIOD;
        due_reason[domain] = "the restart, through the reload";
      end else begin
        cfg_due[domain] = $realtime + (CONFIG_EDGES - 0.75) * period;
        due_reason[domain] = "the restart";
      end
      if (settle_late[domain]) begin
        reload_rounds[domain]++;
      end
      cfg_due_at_restart[domain] = 1'b0;
      due_edge[domain] = edges[domain];
      settle_from[domain] = (round_kind == MEET) ? -1 : edges[domain];
    end
    if (cfg_old_at_restart[domain]) begin
      cfg_old_until[domain] = $realtime + TRANSFER_CYCLES * BC_PERIOD;
      cfg_old_at_restart[domain] = 1'b0;
    end
    if (capture_due[domain]) begin
      capture_deadline[domain] = $realtime + (CAPTURE_EDGES - 0.25) * period;
      capture_from[domain] = edges[domain];
    end
  endfunction

  // Register access, one reg_ack per request
  int  ack_count = 0;
  int  ack_expected = 0;
  bit  port_live = 1'b0;
  real ack_time = 0.0;
  int  ack_state = 0;

  always @(negedge bc_clk) begin
    if (port_live && $isunknown(reg_ack)) begin
      fail(PORT_GROUP, "reg_ack is unknown");
    end else if (port_live && reg_ack === 1'b1) begin
      ack_count++;
      if (bc_rst_n !== 1'b1) begin
        fail(PORT_GROUP, "reg_ack while bc_rst_n is low");
      end
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value, output int ack_edge);
    int cycles;
    if (ack_count != ack_expected) begin
      fail(PORT_GROUP, $sformatf("%0d reg_ack without a request", ack_count - ack_expected));
      ack_expected = ack_count;
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    forever begin
      @(negedge bc_clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (cycles > ACCESS_LIMIT) begin
        fail(PORT_GROUP, $sformatf("no reg_ack for 0x%03h", addr));
        break;
      end
    end
    ack_edge = bc_edges;
    ack_time = bc_rise;
    ack_state = int'(power_state);
    value = reg_rdata;
    ack_expected++;
    @(negedge bc_clk);
    reg_req = 1'b0;
    @(negedge bc_clk);
    if (ack_count != ack_expected) begin
      fail(PORT_GROUP, $sformatf("%0d reg_ack for one request to 0x%03h", 1 + ack_count - ack_expected, addr));
      ack_expected = ack_count;
    end
  endtask

  function automatic int edge_after_rise(input int ack_edge);
    return ack_edge - rise_edges;
  endfunction

  // Domain of a counter address
  function automatic int counter_domain(input logic [11:0] addr);
    if (addr >= ADDR_DATA_BLOCKS && addr <= ADDR_LOST_BLOCKS) begin
      return CORE;
    end
    if (addr == ADDR_SLIPS || addr == ADDR_SENT_BLOCKS) begin
      return TX;
    end
    return -1;
  endfunction

  // Read a counter and check its timing and value. It may wait only while
  // its domain has a capture on the way or just back.
  int reads_stopped[2] = '{0, 0};

  task automatic read_counter(input logic [11:0] addr, input bit first_after_reset);
    logic [31:0] value;
    int          ack_edge;
    int          domain;
    int          expected_edge;
    logic [15:0] expected;
    bit          may_wait;
    bit          was_stopped;
    int          index;

    domain = counter_domain(addr);
    may_wait = capture_due[domain] || $realtime - last_capture[domain] < RETURN_CYCLES * BC_PERIOD;
    was_stopped = stopped[domain];
    expected_edge = first_after_reset ? COUNTER_ACK_EDGE : bc_edges + 1 - rise_edges;
    access(1'b0, addr, '0, value, ack_edge);
    if (was_stopped && stopped[domain]) begin
      reads_stopped[domain]++;
    end
    if (!may_wait && edge_after_rise(ack_edge) != expected_edge) begin
      fail(domain * 3 + SNAPSHOT,
           $sformatf("read of 0x%03h acknowledged on edge %0d after bc_rst_n rose, not %0d, with no SNAPSHOT to capture%s",
                     addr, edge_after_rise(ack_edge), expected_edge, still_stopped(domain)));
    end
    if (capture_due[domain]) begin
      fail(domain * 3 + SNAPSHOT, $sformatf("read of 0x%03h served with a SNAPSHOT still to be captured", addr));
    end
    if (domain == CORE && addr - ADDR_DATA_BLOCKS >= 2) begin
      index = addr - ADDR_DATA_BLOCKS;
      if (!learned_valid[index]) begin
        learned[index] = value[15:0];
        learned_valid[index] = 1'b1;
      end
      expected = learned[index];
    end else begin
      index = (domain == CORE) ? addr - ADDR_DATA_BLOCKS : addr - ADDR_SLIPS;
      expected = known_shot[domain][index * 16 +: 16];
    end
    if (value !== {16'd0, expected}) begin
      fail(domain * 3 + SNAPSHOT,
           $sformatf("0x%03h reads %0d, the last SNAPSHOT gave %0d", addr, value, expected));
    end
  endtask

  // Read a configuration register against the model
  task automatic read_config(input logic [11:0] addr, input bit first_after_reset);
    logic [31:0] value;
    logic [31:0] expected;
    int          ack_edge;
    access(1'b0, addr, '0, value, ack_edge);
    case (addr)
      ADDR_CONTROL: expected = {30'd0, reg_control};
      ADDR_LATENCY: expected = {26'd0, reg_lag};
      default: expected = {24'd0, reg_timeout};
    endcase
    if (value !== expected) begin
      fail(PORT_GROUP, $sformatf("0x%03h reads 0x%08h, the register holds 0x%08h", addr, value, expected));
    end
    if (first_after_reset && edge_after_rise(ack_edge) != REGISTER_ACK_EDGE) begin
      fail(PORT_GROUP, $sformatf("read of 0x%03h in the first cycle acknowledged on edge %0d after bc_rst_n rose",
                                 addr, edge_after_rise(ack_edge)));
    end
  endtask

  // Read STATUS and check its fields
  int status_reads = 0;
  int status_reads_stopped = 0;

  task automatic read_status(input bit first_after_reset);
    logic [31:0] value;
    int          ack_edge;
    int          after;
    int          code;
    int          pair;
    bit          fec;
    bit          due_at_request;
    bit          due_at_ack;
    bit          quiet;
    bit          was_stopped;
    int          blamed;

    due_at_request = capture_due[CORE] || capture_due[TX];
    was_stopped = stopped[CORE];
    access(1'b0, ADDR_STATUS, '0, value, ack_edge);
    after = edge_after_rise(ack_edge);
    status_reads++;
    if (was_stopped && stopped[CORE]) begin
      status_reads_stopped++;
    end
    if (first_after_reset && after != REGISTER_ACK_EDGE) begin
      fail(PORT_GROUP, $sformatf("STATUS read in the first cycle acknowledged on edge %0d after bc_rst_n rose", after));
    end
    if ($isunknown(value[8:1])) begin
      fail(CORE * 3 + STATUS, $sformatf("STATUS reads 0x%08h with unknown bits", value));
      return;
    end

    // Check the reset flags
    for (int domain = CORE; domain <= TX; domain++) begin
      if (after >= REGISTER_ACK_EDGE && after <= IN_RESET_LAST_EDGE && value[5 + domain] !== 1'b1) begin
        fail(domain * 3 + STATUS, $sformatf("%s_in_reset 0 on edge %0d after bc_rst_n rose",
                                            short_name[domain], after));
      end
      if (after > IN_RESET_LAST_EDGE && value[5 + domain] !== 1'b0) begin
        fail(domain * 3 + STATUS, $sformatf("%s_in_reset 1 on edge %0d after bc_rst_n rose",
                                            short_name[domain], after));
      end
    end

    // Check snapshot_busy
    if (after > IN_RESET_LAST_EDGE) begin
      due_at_ack = capture_due[CORE] || capture_due[TX];
      quiet = !due_at_request && !due_at_ack && ack_time - last_capture[CORE] > RETURN_CYCLES * BC_PERIOD &&
              ack_time - last_capture[TX] > RETURN_CYCLES * BC_PERIOD;
      if (due_at_request && due_at_ack && value[7] !== 1'b1) begin
        fail((capture_due[CORE] ? CORE : TX) * 3 + STATUS, "snapshot_busy 0 with a SNAPSHOT still to be captured");
      end
      if (quiet && value[7] !== 1'b0) begin
        blamed = (snap_toggle[TX] !== snap_ack[TX]) ? TX : (snap_toggle[CORE] !== snap_ack[CORE]) ? CORE : round_domain;
        fail(blamed * 3 + STATUS, "snapshot_busy 1 with no SNAPSHOT to capture");
      end
    end

    // Check the power state and FEC path
    code = int'(value[4:2]);
    fec = value[1];
    pair = int'({value[1], value[4:2]});
    if (code == 7 || fec != (code == 3 || code == 4)) begin
      fail(CORE * 3 + STATUS, $sformatf("power_state %0d with fec_path %0d, bits of two states", code, fec));
    end else if (pair == 0 && ack_time <= bc_rise_time + SHOWN_CYCLES * BC_PERIOD) begin
      return;
    end else if (!held_between(pair, window_start(ack_time), ack_time)) begin
      fail(CORE * 3 + STATUS,
           $sformatf("power_state %0d fec_path %0d on edge %0d after bc_rst_n rose, not held lately; the controller held %0d at reg_ack%s",
                     code, fec, after, ack_state, still_stopped(CORE)));
    end
  endtask

  // Writes take effect in the model on the edge that gives their reg_ack,
  // because a destination can capture before the host sees reg_ack
  localparam int NO_WRITE = 0;
  localparam int CONFIG_WRITE = 1;
  localparam int SNAPSHOT_WRITE = 2;

  int          pending_kind = NO_WRITE;
  logic [11:0] pending_addr;
  logic [31:0] pending_data;

  always @(posedge bc_clk) begin
    #0.05;
    if (reg_ack === 1'b1 && pending_kind == CONFIG_WRITE) begin
      take_config_write(pending_addr, pending_data);
    end else if (reg_ack === 1'b1 && pending_kind == SNAPSHOT_WRITE) begin
      take_snapshot_write();
    end
    if (reg_ack === 1'b1) begin
      pending_kind = NO_WRITE;
    end
  end

  // Apply a configuration write. The value before it stays acceptable for
  // the transfer's time, counted from the restart for a stopped destination.
  function automatic void take_config_write(input logic [11:0] addr, input logic [31:0] data);
    int domain;
    domain = (addr == ADDR_LATENCY) ? TX : CORE;
    cfg_old[domain] = cfg_expect[domain];
    case (addr)
      ADDR_CONTROL: reg_control = data[1:0];
      ADDR_LATENCY: reg_lag = (data[5:0] < 6'd8) ? 6'd8 : (data[5:0] > 6'd20) ? 6'd20 : data[5:0];
      default: reg_timeout = (data[7:0] == 8'd0) ? 8'd1 : data[7:0];
    endcase
    cfg_expect[domain] = register_value(domain);
    if (stopped[domain]) begin
      cfg_old_until[domain] = NEVER;
      cfg_old_at_restart[domain] = 1'b1;
    end else begin
      cfg_old_until[domain] = $realtime + TRANSFER_CYCLES * BC_PERIOD;
    end
  endfunction

  // Mark a capture due in both domains
  function automatic void take_snapshot_write();
    for (int domain = CORE; domain <= TX; domain++) begin
      capture_due[domain] = 1'b1;
      if (stopped[domain]) begin
        capture_deadline[domain] = NEVER;
      end else begin
        capture_deadline[domain] = $realtime + CAPTURE_EDGES * period_of(domain) + BC_PERIOD;
      end
    end
  endfunction

  task automatic write_config(input logic [11:0] addr, input logic [31:0] data, input bit first_after_reset);
    logic [31:0] unused;
    int          ack_edge;
    pending_kind = CONFIG_WRITE;
    pending_addr = addr;
    pending_data = data;
    access(1'b1, addr, data, unused, ack_edge);
    if (first_after_reset && edge_after_rise(ack_edge) != REGISTER_ACK_EDGE) begin
      fail(PORT_GROUP, $sformatf("write of 0x%03h in the first cycle acknowledged on edge %0d after bc_rst_n rose",
                                 addr, edge_after_rise(ack_edge)));
    end
  endtask

  task automatic write_snapshot(input bit first_after_reset);
    logic [31:0] unused;
    int          ack_edge;
    bit          busy_before;
    int          expected_edge;
    busy_before = capture_due[CORE] || capture_due[TX] ||
                  $realtime - last_capture[CORE] < RETURN_CYCLES * BC_PERIOD ||
                  $realtime - last_capture[TX] < RETURN_CYCLES * BC_PERIOD;
    expected_edge = first_after_reset ? COUNTER_ACK_EDGE : bc_edges + 1 - rise_edges;
    pending_kind = SNAPSHOT_WRITE;
    access(1'b1, ADDR_SNAPSHOT, '0, unused, ack_edge);
    if (!busy_before && edge_after_rise(ack_edge) != expected_edge) begin
      fail(round_domain * 3 + SNAPSHOT,
           $sformatf("SNAPSHOT acknowledged on edge %0d after bc_rst_n rose, not %0d, with no capture on the way",
                     edge_after_rise(ack_edge), expected_edge));
    end
  endtask

  // Wait for quiet handshakes
  task automatic wait_quiet(input int limit, input string what);
    int steady;
    steady = 0;
    for (int cycle = 0; cycle < limit && steady < 4; cycle++) begin
      @(negedge bc_clk);
      if (in_flight === 2'b00 && cfg_toggle === cfg_ack && !capture_due[CORE] && !capture_due[TX]) begin
        steady++;
      end else begin
        steady = 0;
      end
    end
    if (steady < 4) begin
      fail(BENCH_GROUP, $sformatf("handshakes not quiet %s: in flight %b, toggles %b, acknowledges %b",
                                  what, in_flight, cfg_toggle, cfg_ack));
    end
  endtask

  task automatic wait_transfer(input int domain, input string what);
    int cycle;
    for (cycle = 0; cycle < TRANSFER_CYCLES + 4; cycle++) begin
      @(negedge bc_clk);
      if (in_flight[domain] === 1'b0 && cfg_toggle[domain] === cfg_ack[domain] &&
          destination_data(domain) === cfg_expect[domain]) begin
        break;
      end
    end
    if (cycle == TRANSFER_CYCLES + 4) begin
      fail(domain * 3 + CONFIGURATION, $sformatf("%s not in effect in the destination", what));
    end
  endtask

  task automatic wait_captures();
    for (int cycle = 0; cycle < 40 && (capture_due[CORE] || capture_due[TX]); cycle++) begin
      @(negedge bc_clk);
    end
    repeat (RETURN_CYCLES) @(negedge bc_clk);
  endtask

  function automatic void decode(input int index);
    int rest;
    round_kind = SWEEP;
    rest = index;
    if (rest >= SWEEP_ROUNDS) begin
      rest -= SWEEP_ROUNDS;
      round_kind = FIRST_ACCESS;
      if (rest >= ACCESS_ROUNDS) begin
        rest -= ACCESS_ROUNDS;
        round_kind = MEET;
        if (rest >= MEET_ROUNDS) begin
          rest -= MEET_ROUNDS;
          round_kind = IN_FLIGHT;
          if (rest >= FLIGHT_ROUNDS) begin
            rest -= FLIGHT_ROUNDS;
            round_kind = EARLY;
          end
        end
      end
    end
    round_domain = rest % 2;
    round_parity = (rest / 2) % 2;
    rest /= 4;
    round_access = 0;
    round_snapshot = 1'b0;
    round_offset = 0;
    case (round_kind)
      SWEEP: begin
        round_phase = rest % PHASES;
        round_last_edge = rest / PHASES;
      end
      FIRST_ACCESS: begin
        round_access = rest % ACCESS_KINDS;
        round_phase = ((rest / ACCESS_KINDS) * (PHASES / ACCESS_PHASES) + round_access * 3) % PHASES;
        round_last_edge = (round_access + rest / ACCESS_KINDS) % LAST_EDGES;
      end
      MEET: begin
        round_snapshot = rest % 2;
        round_offset = rest / 2;
        round_phase = (round_offset * 2 + round_snapshot) % PHASES;
        round_last_edge = round_offset % LAST_EDGES;
      end
      IN_FLIGHT: begin
        round_snapshot = rest % 2;
        round_phase = (rest / 2) * (PHASES / FLIGHT_PHASES) + 1;
        round_last_edge = 0;
      end
      default: begin
        round_offset = rest;
        round_access = ACCESS_WRITE;
        round_phase = (rest * 2) % PHASES;
        round_last_edge = rest % 2;
      end
    endcase
  endfunction

  // Draw a fraction from 0 to 1
  function automatic real fraction();
    return $urandom_range(1000) / 1000.0;
  endfunction

  // Move a time off the edges of bc_clk
  function automatic real clear_of_bc(input real moment);
    real phase;
    phase = moment - bc_rise;
    phase = phase - BC_PERIOD * $floor(phase / BC_PERIOD);
    if (phase < 0.5) begin
      return moment + 0.5;
    end
    if (phase > BC_PERIOD - 0.5) begin
      return moment + 1.0;
    end
    return moment;
  endfunction

  // First time at or after a moment that lies the phase's offset after a
  // bc_clk edge
  function automatic real on_phase(input real moment, input int phase);
    real offset;
    offset = (phase + 0.5) * BC_PERIOD / PHASES;
    return bc_rise + offset + BC_PERIOD * $ceil((moment - bc_rise - offset) / BC_PERIOD);
  endfunction

  // Tallies
  int round_count[5] = '{default: 0};
  int ack_at_reset[2][2];
  int snap_at_reset[2][2];
  int status_at_stop[2] = '{0, 0};
  int phase_count[PHASES];
  int edge_count[LAST_EDGES];
  int visible[2] = '{0, 0};
  int access_count[ACCESS_KINDS];
  int lost_state = 0;

  // Bring the configuration and the snapshot toggle to the round's values.
  // Each write and SNAPSHOT is counted as one transfer, and the count is
  // checked against the toggles.
  task automatic prepare(input bit ack_target, input bit snap_target);
    logic start_ack;
    int   transfers;
    int   waited;

    wait_quiet(40, "before the round");
    start_ack = cfg_ack[round_domain];
    transfers = 0;
    write_config(ADDR_CONTROL, {30'd0, CONTROL_PROGRAMMED}, 1'b0);
    wait_transfer(CORE, "CONTROL write");
    write_config(ADDR_SWITCH_TIMEOUT, {24'd0, TIMEOUT_PROGRAMMED}, 1'b0);
    wait_transfer(CORE, "SWITCH_TIMEOUT write");
    write_config(ADDR_LATENCY, {26'd0, LAG_PROGRAMMED}, 1'b0);
    wait_transfer(TX, "LATENCY write");
    transfers = (round_domain == CORE) ? 2 : 1;
    if ((start_ack ^ transfers[0]) != ack_target) begin
      write_config((round_domain == CORE) ? ADDR_SWITCH_TIMEOUT : ADDR_LATENCY,
                   (round_domain == CORE) ? {24'd0, TIMEOUT_PROGRAMMED} : {26'd0, LAG_PROGRAMMED}, 1'b0);
      wait_transfer(round_domain, "repeated write");
      transfers++;
    end
    if (cfg_ack[round_domain] !== (start_ack ^ transfers[0]) || cfg_toggle[round_domain] !== cfg_ack[round_domain]) begin
      fail(BENCH_GROUP, $sformatf("%s acknowledge %b and toggle %b after %0d transfers from %b",
                                  clock_name[round_domain], cfg_ack[round_domain], cfg_toggle[round_domain],
                                  transfers, start_ack));
    end

    // One SNAPSHOT flips the toggle when it is off the target
    if (snap_toggle[round_domain] !== snap_target) begin
      write_snapshot(1'b0);
      wait_captures();
    end
    if (snap_toggle[round_domain] !== snap_target || snap_ack[round_domain] !== snap_target) begin
      fail(BENCH_GROUP, $sformatf("%s snapshot toggle %b and acknowledge %b, counted %b",
                                  clock_name[round_domain], snap_toggle[round_domain], snap_ack[round_domain],
                                  snap_target));
    end

    // Hold FEC mode well past the age window, so that STATUS has one state to show
    if (round_domain == CORE) begin
      waited = 0;
      while (power_state !== 3'd3 && waited < 2000) begin
        @(negedge bc_clk);
        waited++;
      end
      if (power_state !== 3'd3) begin
        lost_state++;
      end
      repeat (AGE_LIMIT + 2) @(negedge bc_clk);
    end

    // Let the counters move on from the last capture, so that a capture at
    // the restart would show
    waited = 0;
    while (count_of(round_domain) === known_shot[round_domain] && waited < 80) begin
      @(negedge bc_clk);
      waited++;
    end
  endtask

  // Run one round
  task automatic run_round(input int index);
    real period;
    real fall;
    real rise;
    real last;
    real lead;
    real restart;
    real start_edge_time;
    bit  status_target;
    bit  snap_target;
    int  other;
    logic [11:0] first_counter;
    logic [11:0] second_counter;

    decode(index);
    for (int group = 0; group < GROUPS; group++) begin
      round_failed[group] = 1'b0;
    end
    other = 1 - round_domain;
    period = period_of(round_domain);
    snap_target = round_parity ^ round_last_edge[0];
    status_target = !(round_parity ^ round_phase[1]);
    round_text = $sformatf(" [round %0d: %s, %s stopped, acknowledge %b, snapshot toggle %b, phase %0d",
                           index, kind_name[round_kind], clock_name[round_domain], round_parity, snap_target,
                           round_phase);
    if (round_kind != IN_FLIGHT) begin
      round_text = {round_text, $sformatf(", last edge %0d", FIRST_LAST_EDGE + round_last_edge)};
    end
    if (round_kind == FIRST_ACCESS) begin
      round_text = {round_text, ", ", access_name[round_access]};
    end else if (round_kind == MEET || round_kind == IN_FLIGHT) begin
      round_text = {round_text, ", ", meet_name[round_snapshot]};
    end else if (round_kind == EARLY) begin
      round_text = {round_text, $sformatf(", write in the first cycle, restart %0.1f cycles after the rise",
                                          0.3 + 0.6 * round_offset)};
    end
    round_text = {round_text, "]"};
    prune_history($realtime - 40.0 * BC_PERIOD);

    prepare(round_parity, snap_target);

    // Place the stop: after a change of the STATUS toggle to the target for
    // core_clk, or right after an access still in flight
    if (round_kind == IN_FLIGHT) begin
      @(negedge bc_clk);
      last = bc_rise + BC_PERIOD + (0.1 + 2.8 * fraction()) * period;
      align_at[round_domain] = last;
      stop_after[round_domain] = last;
      if (round_snapshot) begin
        write_snapshot(1'b0);
      end else if (round_domain == CORE) begin
        write_config(ADDR_CONTROL, {30'd0, CONTROL_IN_FLIGHT}, 1'b0);
      end else begin
        write_config(ADDR_LATENCY, {26'd0, LAG_AFTER}, 1'b0);
      end
      fall = on_phase($realtime + 1.0, round_phase);
    end else begin
      if (round_domain == CORE) begin
        for (int change = 0; change < 3; change++) begin
          @(status_toggle);
          if (status_toggle === status_target) begin
            break;
          end
        end
      end
      lead = (FIRST_LAST_EDGE + round_last_edge + 0.05 + 0.9 * fraction()) * period;
      fall = $realtime + 3.0 * period - lead;
      if (fall < $realtime + 1.0) begin
        fall = $realtime + 1.0;
      end
      fall = on_phase(fall, round_phase);
      last = fall + lead;
      align_at[round_domain] = last;
      stop_after[round_domain] = last;
    end
    rise = clear_of_bc(fall + (1.6 + 2.0 * fraction()) * BC_PERIOD);

    // Reset the bc domain
    #(fall - $realtime);
    bc_rst_n = 1'b0;
    bc_fall_time = $realtime;
    reg_control = CONTROL_RESET;
    reg_timeout = TIMEOUT_RESET;
    reg_lag = LAG_RESET;
    for (int domain = CORE; domain <= TX; domain++) begin
      cfg_expect[domain] = register_value(domain);
      cfg_old[domain] = cfg_expect[domain];
      cfg_old_until[domain] = -1.0;
      cfg_old_at_restart[domain] = 1'b0;
      cfg_due[domain] = NEVER;
      cfg_reported[domain] = 1'b0;
    end
    cfg_due_at_restart[round_domain] = 1'b1;
    ack_at_reset[round_domain][cfg_ack[round_domain] === 1'b1]++;
    snap_at_reset[round_domain][snap_ack[round_domain] === 1'b1]++;
    wait (stopped[round_domain]);
    if (round_domain == CORE) begin
      status_at_stop[status_toggle === 1'b1]++;
    end
    if (count_of(round_domain) !== shot_of(round_domain)) begin
      visible[round_domain]++;
    end
    #(rise - $realtime);
    bc_rst_n = 1'b1;
    bc_rise_time = $realtime;
    rise_edges = bc_edges;
    cfg_due[other] = bc_rise_time + (START_EDGE + TRANSFER_CYCLES) * BC_PERIOD;
    due_edge[other] = edges[other];
    due_reason[other] = "bc_rst_n rose";

    // Run the clock again before the first transfer starts, and hold the
    // destination to the running domain's bound
    if (round_kind == EARLY) begin
      cfg_due_at_restart[round_domain] = 1'b0;
      cfg_due[round_domain] = cfg_due[other];
      due_edge[round_domain] = edges[round_domain];
      due_reason[round_domain] = "bc_rst_n rose";
      restart_at[round_domain] = clear_of_bc(bc_rise_time + (0.3 + 0.6 * round_offset) * BC_PERIOD);
    end

    // Run the clock again once the first transfer has started, or around
    // the write or SNAPSHOT that meets the restart
    fork
      if (round_kind != EARLY) begin
        while (bc_edges < rise_edges + START_EDGE) begin
          @(negedge bc_clk);
        end
        start_edge_time = bc_rise;
        if (in_flight[round_domain] !== 1'b1) begin
          fail(round_domain * 3 + CONFIGURATION, $sformatf("no transfer in flight after edge %0d", START_EDGE));
        end
        if (round_kind == MEET) begin
          restart = start_edge_time + BC_PERIOD + (-1.2 + 0.45 * round_offset + 0.1 * fraction()) * BC_PERIOD;
        end else if (fraction() < 0.5) begin
          restart = start_edge_time + (0.3 + 2.2 * fraction()) * BC_PERIOD;
        end else begin
          restart = start_edge_time + (2.5 + 5.5 * fraction()) * BC_PERIOD;
        end
        restart = clear_of_bc(restart);
        if (restart < $realtime + 0.5) begin
          restart = $realtime + 0.5;
        end
        restart_at[round_domain] = restart;
      end
    join_none

    // Make the first access in the first cycle after the rise
    if (round_kind == FIRST_ACCESS || round_kind == EARLY) begin
      access_count[round_access]++;
      #0.1;
      case (round_access)
        ACCESS_WRITE: begin
          if (round_domain == CORE) begin
            write_config(ADDR_SWITCH_TIMEOUT, {24'd0, TIMEOUT_AFTER}, 1'b1);
          end else begin
            write_config(ADDR_LATENCY, {26'd0, LAG_AFTER}, 1'b1);
          end
        end
        ACCESS_READ: read_config((round_domain == CORE) ? ADDR_CONTROL : ADDR_LATENCY, 1'b1);
        ACCESS_STATUS: read_status(1'b1);
        ACCESS_COUNTER: read_counter((round_domain == CORE) ? ADDR_DATA_BLOCKS + 12'(index % 7) :
                                     ADDR_SLIPS + 12'(index % 2), 1'b1);
        default: write_snapshot(1'b1);
      endcase
    end
    while (bc_edges < rise_edges + START_EDGE) begin
      @(negedge bc_clk);
    end

    // Write to meet the restart
    if (round_kind == MEET) begin
      if (round_snapshot) begin
        write_snapshot(1'b0);
      end else if (round_domain == CORE) begin
        write_config(ADDR_CONTROL, {30'd0, CONTROL_PROGRAMMED}, 1'b0);
      end else begin
        write_config(ADDR_LATENCY, {26'd0, LAG_AFTER}, 1'b0);
      end
    end

    // Read while the clock may still be stopped
    first_counter = (round_domain == CORE) ? ADDR_DATA_BLOCKS + 12'(index % 2) : ADDR_SLIPS + 12'(index % 2);
    second_counter = first_counter ^ 12'h001;
    read_status(1'b0);
    read_counter(first_counter, 1'b0);
    read_config(ADDR_CONTROL, 1'b0);
    read_config(ADDR_LATENCY, 1'b0);
    read_config(ADDR_SWITCH_TIMEOUT, 1'b0);
    read_counter(second_counter, 1'b0);

    // Read again once a capture could have come back
    wait (!stopped[round_domain]);
    #((CAPTURE_EDGES + 2) * period + RETURN_CYCLES * BC_PERIOD);
    @(negedge bc_clk);
    read_counter(first_counter, 1'b0);
    read_counter(second_counter, 1'b0);
    read_status(1'b0);
    read_counter((other == CORE) ? ADDR_DATA_BLOCKS : ADDR_SLIPS, 1'b0);
    read_counter((other == CORE) ? ADDR_DATA_BLOCKS + 12'd1 : ADDR_SENT_BLOCKS, 1'b0);
    while ($realtime < cfg_due[CORE] + 2.0 * BC_PERIOD || $realtime < cfg_due[TX] + 2.0 * BC_PERIOD) begin
      @(negedge bc_clk);
    end
    read_status(1'b0);

    round_count[round_kind]++;
    phase_count[round_phase]++;
    if (round_kind != IN_FLIGHT) begin
      edge_count[round_last_edge]++;
    end
    round_text = "";
  endtask

  int          rounds = 0;
  bit          early_restart = 1'b0;
  logic [31:0] unused_word;
  int          dummy_edge;

  initial begin
    int    total;
    int    index;
    int    errors_seen;
    string text;

    void'($value$plusargs("rounds=%d", rounds));
    reload_allowance = !$test$plusargs("no_reload_allowance");
    early_restart = !$test$plusargs("no_early_restart");
    total = (rounds > 0 && rounds < ALL_ROUNDS) ? rounds : ALL_ROUNDS;
    load_blocks();
    for (int domain = CORE; domain <= TX; domain++) begin
      cfg_expect[domain] = register_value(domain);
      cfg_old[domain] = cfg_expect[domain];
      for (int settled = 0; settled < 16; settled++) begin
        settle_count[domain][settled] = 0;
      end
      ack_at_reset[domain] = '{0, 0};
      snap_at_reset[domain] = '{0, 0};
    end
    phase_count = '{default: 0};
    edge_count = '{default: 0};
    access_count = '{default: 0};

    // Resets, released apart
    #1.0;
    repeat (3) @(posedge bc_clk);
    #($urandom_range(5000) / 100.0);
    core_rst_n = 1'b1;
    #($urandom_range(5000) / 100.0);
    tx_rst_n = 1'b1;
    #($urandom_range(5000) / 100.0);
    bc_rst_n = 1'b1;
    bc_rise_time = $realtime;
    rise_edges = bc_edges;
    streaming = 1'b1;
    repeat (8) @(negedge bc_clk);
    port_live = 1'b1;

    // Lock, and take a first snapshot
    $display("bc stopped: waiting for lock");
    repeat (200) begin
      access(1'b0, ADDR_STATUS, '0, unused_word, dummy_edge);
      if (unused_word[0] === 1'b1) begin
        break;
      end
    end
    if (unused_word[0] !== 1'b1) begin
      fail(BENCH_GROUP, "the receiver does not lock");
    end
    for (int domain = CORE; domain <= TX; domain++) begin
      last_shot[domain] = shot_of(domain);
      last_ack[domain] = snap_ack[domain];
      known_shot[domain] = shot_of(domain);
      count_before[domain] = count_of(domain);
    end
    watching = 1'b1;
    write_snapshot(1'b0);
    wait_captures();

    $display("bc stopped: %0d of %0d rounds", total, ALL_ROUNDS);
    if (early_restart) begin
      $display("bc stopped: then %0d rounds with an early restart", EARLY_ROUNDS);
    end
    for (int count = 0; count < total + (early_restart ? EARLY_ROUNDS : 0); count++) begin
      index = (count < total) ? (count * ORDER_STEP) % ALL_ROUNDS : ALL_ROUNDS + count - total;
      run_round(index);
      if ((count + 1) % 64 == 0 || count + 1 == total || count + 1 == total + EARLY_ROUNDS) begin
        errors_seen = 0;
        for (int group = 0; group < GROUPS; group++) begin
          errors_seen += errors[group];
        end
        $display("bc stopped: %0d rounds done, %0d errors", count + 1, errors_seen);
      end
    end

    // Tallies
    $display("bc stopped: rounds by kind: sweep %0d, first access %0d, meeting the restart %0d, in flight at the stop %0d, early restart %0d",
             round_count[SWEEP], round_count[FIRST_ACCESS], round_count[MEET], round_count[IN_FLIGHT], round_count[EARLY]);
    for (int domain = CORE; domain <= TX; domain++) begin
      $display("bc stopped: %s stopped: configuration acknowledge 0/1 at the reset %0d/%0d, snapshot acknowledge 0/1 %0d/%0d, %0d with the counters off their snapshot",
               clock_name[domain], ack_at_reset[domain][0], ack_at_reset[domain][1], snap_at_reset[domain][0],
               snap_at_reset[domain][1], visible[domain]);
      text = "";
      for (int settled = 0; settled < 16; settled++) begin
        text = {text, $sformatf(" %0d", settle_count[domain][settled])};
      end
      $display("bc stopped: %s: configuration in effect by edge %0d after the restart (bound %0d) where the clock stopped before bc_rst_n fell, rounds by edge 0 to 15:%s",
               clock_name[domain], settle_worst[domain], CONFIG_EDGES, text);
      $display("bc stopped: %s: configuration in effect through the reload on edges %0d to %0d after the restart (bound %0d cycles) in %0d rounds where the clock stopped after bc_rst_n fell",
               clock_name[domain], reload_best[domain], reload_worst[domain], RELOAD_CYCLES, reload_rounds[domain]);
      $display("bc stopped: %s: %0d captures, at the latest on edge %0d after a restart (bound %0d), %0d counter reads with the clock stopped",
               clock_name[domain], captures[domain], capture_worst[domain], CAPTURE_EDGES, reads_stopped[domain]);
    end
    $display("bc stopped: STATUS toggle 0/1 at the core_clk stop %0d/%0d, %0d STATUS reads, %0d with core_clk stopped, %0d rounds without FEC mode",
             status_at_stop[0], status_at_stop[1], status_reads, status_reads_stopped, lost_state);
    text = "";
    for (int phase = 0; phase < PHASES; phase++) begin
      text = {text, $sformatf(" %0d", phase_count[phase])};
    end
    $display("bc stopped: rounds by phase of the bc reset:%s", text);
    text = "";
    for (int position = 0; position < LAST_EDGES; position++) begin
      text = {text, $sformatf(" %0d", edge_count[position])};
    end
    $display("bc stopped: rounds by the period of the last edge, %0d to %0d from the fall:%s",
             FIRST_LAST_EDGE, FIRST_LAST_EDGE + LAST_EDGES - 1, text);
    text = "";
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      text = {text, $sformatf(", %s %0d", access_name[kind], access_count[kind])};
    end
    $display("bc stopped: first accesses%s", text);
    total = 0;
    for (int group = 0; group < GROUPS; group++) begin
      total += errors[group];
      if (errors[group] > 0) begin
        $display("FAIL: %s, %0d errors in %0d rounds", group_name[group], errors[group], failed_rounds[group]);
      end
    end
    if (total == 0) begin
      $display("PASS: bc_stopped");
    end else begin
      $display("FAIL: bc_stopped, %0d errors", total);
      $fatal(1, "bc_stopped failed");
    end
    $finish;
  end

  initial begin
    real limit_ns;
    void'($value$plusargs("rounds=%d", rounds));
    limit_ns = 1.0e6 + ((rounds > 0 && rounds < ALL_ROUNDS) ? rounds : ALL_ROUNDS) * 6.0e4 + EARLY_ROUNDS * 6.0e4;
    #(limit_ns);
    $display("FAIL: bc_stopped timed out");
    $fatal(1, "timeout");
  end

endmodule
