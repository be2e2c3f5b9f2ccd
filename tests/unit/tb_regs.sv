// Register file, configuration transfer and snapshot unit testbench

`timescale 1ns / 1ps

module tb_regs;

  import rtmr_pkg::*;

  // Register map and reset values
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_PARAMS         = 12'h001;
  localparam logic [11:0] ADDR_CONTROL        = 12'h002;
  localparam logic [11:0] ADDR_LATENCY        = 12'h003;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT       = 12'h011;
  localparam logic [11:0] ADDR_LOCAL_DATA     = 12'h038;
  localparam logic [11:0] ADDR_LOCAL_END      = 12'h039;
  localparam logic [11:0] ADDR_LOCAL_STATUS   = 12'h03A;
  localparam logic [11:0] ADDR_BIST_CONTROL   = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS    = 12'h041;
  localparam logic [31:0] ID_VALUE = 32'h524D_5452;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(FEC_DELAY), 8'h02};
  localparam logic [9:0] CORE_DEFAULT = {8'd16, 1'b1, 1'b0};
  localparam logic [5:0] TX_DEFAULT = 6'd12;

  // Clocks: bc 80 ns, core and tx near 7.27 ns and apart
  logic bc_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;

  always #40 bc_clk = !bc_clk;
  logic core_clk_run = 1'b1;

  always #3.636 core_clk = !core_clk && core_clk_run;
  always #3.651 tx_clk = !tx_clk;

  // Start the resets high and assert them at once, so that every
  // asynchronous reset sees an edge
  logic bc_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;

  initial begin
    #1;
    bc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
  end
  logic bc_rst_sync_n;
  logic core_rst_sync_n;
  logic tx_rst_sync_n;

  rtmr_reset_sync u_bc_rst (.clk(bc_clk), .rst_n(bc_rst_n), .test_mode(1'b0), .rst_sync_n(bc_rst_sync_n));
  rtmr_reset_sync u_core_rst (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .rst_sync_n(core_rst_sync_n));
  rtmr_reset_sync u_tx_rst (.clk(tx_clk), .rst_n(tx_rst_n), .test_mode(1'b0), .rst_sync_n(tx_rst_sync_n));

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Unit connections
  logic        cfg_fec_request;
  logic        cfg_hop_rewrite;
  logic [5:0]  cfg_lag;
  logic [7:0]  cfg_switch_timeout;
  logic        cfg_core_toggle;
  logic        cfg_core_ack;
  logic        cfg_core_reload;
  logic        cfg_tx_toggle;
  logic        cfg_tx_ack;
  logic        cfg_tx_reload;
  logic [9:0]  core_cfg;
  logic        core_cfg_loaded;
  logic [5:0]  tx_cfg;
  logic        tx_cfg_loaded;
  logic        snap_core_toggle;
  logic        snap_core_ack;
  logic [16*7-1:0] snap_core_counts;
  logic        snap_tx_toggle;
  logic        snap_tx_ack;
  logic [16*2-1:0] snap_tx_counts;
  logic [7*6-1:0] core_increment = '0;
  logic [2*6-1:0] tx_increment = '0;
  logic        status_locked = 1'b0;
  logic        status_fec_path = 1'b0;
  logic [2:0]  status_power_state = 3'd0;
  logic        bist_req;
  logic [2:0]  bist_busy = 3'd0;
  logic [9:0]  bist_done = 10'd0;
  logic [9:0]  bist_fail = 10'd0;
  logic [15:0] local_data;
  logic        local_push;
  logic        local_end;
  logic [8:0]  local_level = 9'd0;
  logic [5:0]  local_open_len = 6'd0;
  logic [4:0]  bc_event = 5'd0;

  rtmr_regs #(
    .P(2)
  ) dut (
    .clk               (bc_clk),
    .rst_n             (bc_rst_sync_n),
    .test_mode         (1'b0),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_fec_request   (cfg_fec_request),
    .cfg_hop_rewrite   (cfg_hop_rewrite),
    .cfg_lag           (cfg_lag),
    .cfg_switch_timeout(cfg_switch_timeout),
    .cfg_core_toggle   (cfg_core_toggle),
    .cfg_core_ack      (cfg_core_ack),
    .cfg_core_reload   (cfg_core_reload),
    .cfg_tx_toggle     (cfg_tx_toggle),
    .cfg_tx_ack        (cfg_tx_ack),
    .cfg_tx_reload     (cfg_tx_reload),
    .core_rst_state_n  (core_rst_sync_n),
    .tx_rst_state_n    (tx_rst_sync_n),
    .snap_core_toggle  (snap_core_toggle),
    .snap_core_ack     (snap_core_ack),
    .snap_core_counts  (snap_core_counts),
    .snap_tx_toggle    (snap_tx_toggle),
    .snap_tx_ack       (snap_tx_ack),
    .snap_tx_counts    (snap_tx_counts),
    .core_clk          (core_clk),
    .status_locked     (status_locked),
    .status_fec_path   (status_fec_path),
    .status_power_state(status_power_state),
    .bist_req          (bist_req),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .local_data        (local_data),
    .local_push        (local_push),
    .local_end         (local_end),
    .local_level       (local_level),
    .local_open_len    (local_open_len),
    .stat_bc_forwarded (bc_event[0]),
    .stat_bc_crc_error (bc_event[1]),
    .stat_bc_drop      (bc_event[2]),
    .stat_local_sent   (bc_event[3]),
    .stat_local_drop   (bc_event[4])
  );

  rtmr_cfg_sink #(
    .WIDTH      (10),
    .RESET_VALUE(CORE_DEFAULT)
  ) u_core_cfg (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .hold_data  ({cfg_switch_timeout, cfg_hop_rewrite, cfg_fec_request}),
    .hold_toggle(cfg_core_toggle),
    .ack_toggle (cfg_core_ack),
    .reload     (cfg_core_reload),
    .data       (core_cfg),
    .loaded     (core_cfg_loaded)
  );

  rtmr_cfg_sink #(
    .WIDTH      (6),
    .RESET_VALUE(TX_DEFAULT)
  ) u_tx_cfg (
    .clk        (tx_clk),
    .rst_n      (tx_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .hold_data  (cfg_lag),
    .hold_toggle(cfg_tx_toggle),
    .ack_toggle (cfg_tx_ack),
    .reload     (cfg_tx_reload),
    .data       (tx_cfg),
    .loaded     (tx_cfg_loaded)
  );

  rtmr_stat_snap #(
    .COUNTERS(7)
  ) u_core_stat (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .test_mode  (1'b0),
    .increment  (core_increment),
    .snap_toggle(snap_core_toggle),
    .ack_toggle (snap_core_ack),
    .snapshot   (snap_core_counts)
  );

  rtmr_stat_snap #(
    .COUNTERS(2)
  ) u_tx_stat (
    .clk        (tx_clk),
    .rst_n      (tx_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .test_mode  (1'b0),
    .increment  (tx_increment),
    .snap_toggle(snap_tx_toggle),
    .ack_toggle (snap_tx_ack),
    .snapshot   (snap_tx_counts)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL: %s (at %0t)", text, $time);
    errors = errors + 1;
  endtask

  // Check the port protocol: one acknowledge per request, none in reset
  int acks_this_request = 0;
  int local_pushes = 0;
  int local_ends = 0;
  logic [15:0] last_local_data;

  // Registers take their reset values at the first edge when a two-state
  // simulation starts in reset, so the checks begin after it
  logic started = 1'b0;

  always @(posedge bc_clk) begin
    started <= 1'b1;
  end

  always @(posedge bc_clk) begin
    if (started && reg_ack) begin
      if (!bc_rst_sync_n) fail("reg_ack in reset");
      if (!reg_req) fail("reg_ack without a request");
      acks_this_request = acks_this_request + 1;
      if (acks_this_request > 1) fail("second reg_ack for one request");
    end
    if (started && local_push) begin
      local_pushes = local_pushes + 1;
      last_local_data = local_data;
    end
    if (started && local_end) local_ends = local_ends + 1;
  end

  // The BIST request is one cycle from a flop, in the cycle of its reg_ack
  int bist_pulses = 0;
  int bist_high_cycles = 0;
  logic bist_req_last = 1'b0;

  always @(posedge bc_clk) begin
    if (started && bc_rst_sync_n) begin
      if (bist_req === 1'b1) begin
        bist_high_cycles = bist_high_cycles + 1;
        if (!bist_req_last) bist_pulses = bist_pulses + 1;
        if (reg_ack !== 1'b1) fail("bist_req high outside the reg_ack cycle of its write");
      end
      bist_req_last = bist_req;
    end
  end

  always @(bist_req) begin
    if (started && bc_rst_sync_n && bc_clk !== 1'b1) fail("bist_req changed away from a rising edge of bc_clk");
  end

  task automatic expect_bist_pulses(input int pulses, input string name);
    repeat (2) @(posedge bc_clk);
    if (bist_pulses != pulses || bist_high_cycles != pulses) begin
      fail($sformatf("%s: bist_req rose %0d times and was high %0d cycles, expected %0d one-cycle pulses",
                     name, bist_pulses, bist_high_cycles, pulses));
    end else begin
      $display("regs: %s: %0d one-cycle BIST requests", name, pulses);
    end
    bist_pulses = 0;
    bist_high_cycles = 0;
  endtask

  // One access by the protocol; returns the cycles waited for reg_ack
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int waited);
    @(negedge bc_clk);
    acks_this_request = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    @(posedge bc_clk);
    #1;
    while (!reg_ack && waited < 2000) begin
      @(posedge bc_clk);
      #1;
      waited = waited + 1;
    end
    rdata = reg_rdata;
    if (!reg_ack) fail($sformatf("no reg_ack for address 0x%03h", addr));

    // Drop the request in the cycle after reg_ack and keep it low for a cycle
    @(posedge bc_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(negedge bc_clk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int waited;
    access(1'b1, addr, wdata, unused, waited);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int waited;
    access(1'b0, addr, 32'd0, value, waited);
    if (value !== expected) begin
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h", name, addr, value, expected));
    end
  endtask

  // Wait for the configuration to settle in both destinations
  task automatic settle();
    repeat (20) @(posedge bc_clk);
  endtask

  task automatic expect_config(input logic [9:0] core_expected, input logic [5:0] tx_expected, input string when);
    if (core_cfg !== core_expected || !core_cfg_loaded) begin
      fail($sformatf("%s: core configuration 0x%03h loaded %b, expected 0x%03h", when, core_cfg, core_cfg_loaded, core_expected));
    end
    if (tx_cfg !== tx_expected || !tx_cfg_loaded) begin
      fail($sformatf("%s: tx configuration %0d loaded %b, expected %0d", when, tx_cfg, tx_cfg_loaded, tx_expected));
    end
  endtask

  // Count known increments in the core and tx domains
  logic [15:0] core_model [7];
  logic [15:0] tx_model [2];
  logic core_counting = 1'b0;
  logic tx_counting = 1'b0;
  logic core_sparse = 1'b0;
  logic tx_sparse = 1'b0;
  int core_step = 0;
  int tx_step = 0;

  always @(negedge core_clk) begin
    if (!core_rst_sync_n) begin
      for (int index = 0; index < 7; index++) core_model[index] = 16'd0;
    end
    if (core_counting) begin
      for (int index = 0; index < 7; index++) begin
        core_increment[index*6 +: 6] = 6'((core_step * (index + 3)) % 64);
      end
      core_step = core_step + 1;
    end else if (core_sparse) begin
      core_increment = '0;
      if (core_step % 9 == 0) begin
        core_increment[((core_step / 9) % 7)*6 +: 6] = 6'(1 + (core_step / 9) % 5);
      end
      core_step = core_step + 1;
    end else begin
      core_increment = '0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      for (int index = 0; index < 7; index++) begin
        core_model[index] = core_model[index] + 16'(core_increment[index*6 +: 6]);
      end
    end
  end

  always @(negedge tx_clk) begin
    if (!tx_rst_sync_n) begin
      for (int index = 0; index < 2; index++) tx_model[index] = 16'd0;
    end
    if (tx_counting) begin
      tx_increment = {6'(tx_step % 2), 6'd63};
      tx_step = tx_step + 1;
    end else if (tx_sparse) begin
      tx_increment = '0;
      if (tx_step % 11 == 0) begin
        tx_increment[((tx_step / 11) % 2)*6 +: 6] = 6'd1;
      end
      tx_step = tx_step + 1;
    end else begin
      tx_increment = '0;
    end
  end

  always @(posedge tx_clk) begin
    if (tx_rst_sync_n) begin
      for (int index = 0; index < 2; index++) begin
        tx_model[index] = tx_model[index] + 16'(tx_increment[index*6 +: 6]);
      end
    end
  end

  // Edges of the gated clocks in the counters and configuration sinks,
  // with the cycles that carry an event. Watching starts and stops only
  // while no event or transfer is under way.
  logic gate_watch = 1'b0;
  int core_event_cycles = 0;
  int tx_event_cycles = 0;
  int core_count_edges = 0;
  int tx_count_edges = 0;
  int core_snapshot_edges = 0;
  int tx_snapshot_edges = 0;
  int core_capture_edges = 0;
  int tx_capture_edges = 0;

  task automatic clear_edges();
    core_event_cycles = 0;
    tx_event_cycles = 0;
    core_count_edges = 0;
    tx_count_edges = 0;
    core_snapshot_edges = 0;
    tx_snapshot_edges = 0;
    core_capture_edges = 0;
    tx_capture_edges = 0;
  endtask

  always @(posedge core_clk) begin
    core_event_cycles += (gate_watch && core_rst_sync_n && core_increment != '0);
  end

  always @(posedge tx_clk) begin
    tx_event_cycles += (gate_watch && tx_rst_sync_n && tx_increment != '0);
  end

  always @(posedge u_core_stat.count_clk) core_count_edges += gate_watch;
  always @(posedge u_tx_stat.count_clk) tx_count_edges += gate_watch;
  always @(posedge u_core_stat.snapshot_clk) core_snapshot_edges += gate_watch;
  always @(posedge u_tx_stat.snapshot_clk) tx_snapshot_edges += gate_watch;
  always @(posedge core_clk) core_capture_edges += (gate_watch && u_core_cfg.capture);
  always @(posedge tx_clk) tx_capture_edges += (gate_watch && u_tx_cfg.capture);

  // Back-channel events, counted in the testbench too
  logic [15:0] bc_model [5];

  task automatic bc_events(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge bc_clk);
      bc_event = 5'(cycle % 32);
      for (int index = 0; index < 5; index++) begin
        if (bc_event[index]) bc_model[index] = bc_model[index] + 16'd1;
      end
    end
    @(negedge bc_clk);
    bc_event = 5'd0;
  endtask

  task automatic check_counters(input string when);
    for (int index = 0; index < 7; index++) begin
      expect_read(12'h020 + 12'(index), {16'd0, core_model[index]}, $sformatf("%s: core counter %0d", when, index));
    end
    expect_read(12'h028, {16'd0, tx_model[0]}, $sformatf("%s: SLIPS", when));
    expect_read(12'h029, {16'd0, tx_model[1]}, $sformatf("%s: SENT_BLOCKS", when));
    for (int index = 0; index < 5; index++) begin
      expect_read(12'h030 + 12'(index), {16'd0, bc_model[index]}, $sformatf("%s: bc counter %0d", when, index));
    end
  endtask

  // Read one snapshot register while a domain is held in reset, and show
  // that reg_ack waits for the release
  task automatic held_access(input logic core_domain, input logic write, input logic [11:0] addr, input string name);
    logic [31:0] value;
    int waited;
    time released;
    fork
      begin
        access(write, addr, 32'd0, value, waited);
      end
      begin
        repeat (30) @(posedge bc_clk);
        released = $time;
        if (core_domain) core_rst_n = 1'b1;
        else tx_rst_n = 1'b1;
      end
    join
    $display("regs: %s during reset: reg_ack after %0d cycles", name, waited);
    if (waited < 30) fail($sformatf("%s acknowledged while its domain was in reset", name));
  endtask

  logic [31:0] value;
  int waited;

  initial begin
    for (int index = 0; index < 5; index++) bc_model[index] = 16'd0;
    $display("regs: reset all domains");
    repeat (5) @(negedge bc_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    settle();

    // Reset values and constants
    $display("regs: reset values");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_PARAMS, PARAMS_VALUE, "PARAMS");
    expect_read(ADDR_CONTROL, 32'h2, "CONTROL");
    expect_read(ADDR_LATENCY, 32'd12, "LATENCY");
    expect_read(ADDR_SWITCH_TIMEOUT, 32'd16, "SWITCH_TIMEOUT");
    expect_read(ADDR_STATUS, 32'h0, "STATUS");
    expect_read(ADDR_SNAPSHOT, 32'h0, "SNAPSHOT");
    expect_read(ADDR_LOCAL_STATUS, 32'h0, "LOCAL_STATUS");
    expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS");
    check_counters("after reset");
    expect_config(CORE_DEFAULT, TX_DEFAULT, "after reset");

    // Undefined addresses read 0, and writes to them and to RO registers are ignored
    $display("regs: undefined addresses and read-only registers");
    expect_read(12'h005, 32'h0, "undefined 0x005");
    expect_read(12'h027, 32'h0, "undefined 0x027");
    expect_read(12'h035, 32'h0, "undefined 0x035");
    expect_read(12'h042, 32'h0, "undefined 0x042");
    expect_read(12'hFFF, 32'h0, "undefined 0xFFF");
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_PARAMS, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(12'h020, 32'hFFFF);
    write_reg(12'h030, 32'hFFFF);
    write_reg(12'h7FF, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after write");
    expect_read(ADDR_PARAMS, PARAMS_VALUE, "PARAMS after write");
    expect_read(12'h020, 32'h0, "DATA_BLOCKS after write");
    expect_read(12'h030, 32'h0, "BC_FORWARDED after write");
    expect_read(ADDR_CONTROL, 32'h2, "CONTROL after stray writes");

    // Configuration writes, clamps and transfer
    $display("regs: configuration writes and transfer");
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFD);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL");
    write_reg(ADDR_LATENCY, 32'(LAG_MIN - 1));
    expect_read(ADDR_LATENCY, 32'(LAG_MIN), "LATENCY written below its range");
    write_reg(ADDR_LATENCY, 32'(LAG_MAX + 1));
    expect_read(ADDR_LATENCY, 32'(LAG_MAX), "LATENCY written above its range");
    write_reg(ADDR_LATENCY, 32'hFFFF_FFC0 | 32'(LAG_MIN + 1));
    expect_read(ADDR_LATENCY, 32'(LAG_MIN + 1), "LATENCY with high bits set");
    write_reg(ADDR_LATENCY, 32'd20);
    expect_read(ADDR_LATENCY, 32'd20, "LATENCY written 20");
    write_reg(ADDR_SWITCH_TIMEOUT, 32'd0);
    expect_read(ADDR_SWITCH_TIMEOUT, 32'd1, "SWITCH_TIMEOUT written 0");
    write_reg(ADDR_SWITCH_TIMEOUT, 32'h1FF);
    expect_read(ADDR_SWITCH_TIMEOUT, 32'hFF, "SWITCH_TIMEOUT written 0x1FF");
    write_reg(ADDR_SWITCH_TIMEOUT, 32'd5);
    settle();
    expect_config({8'd5, 1'b0, 1'b1}, 6'd20, "after writes");

    // Back-to-back writes: the latest value wins
    write_reg(ADDR_CONTROL, 32'h3);
    write_reg(ADDR_CONTROL, 32'h2);
    write_reg(ADDR_CONTROL, 32'h1);
    settle();
    expect_config({8'd5, 1'b0, 1'b1}, 6'd20, "after three quick writes");

    // An isolated write loads the copy in its own destination once
    clear_edges();
    gate_watch = 1'b1;
    write_reg(ADDR_LATENCY, 32'd15);
    settle();
    gate_watch = 1'b0;
    expect_config({8'd5, 1'b0, 1'b1}, 6'd15, "after one LATENCY write");
    $display("regs: one LATENCY write loaded the core copy %0d and the tx copy %0d times",
             core_capture_edges, tx_capture_edges);
    if (core_capture_edges != 0 || tx_capture_edges != 1) begin
      fail("configuration copies loaded other than once by their own transfer");
    end
    write_reg(ADDR_LATENCY, 32'd20);
    settle();

    // Live status, synchronized
    $display("regs: status");
    status_locked = 1'b1;
    status_power_state = 3'd5;
    bist_busy = 3'b010;
    settle();
    expect_read(ADDR_STATUS, 32'h115, "STATUS locked, state 5, BIST busy");
    status_locked = 1'b0;
    status_fec_path = 1'b1;
    status_power_state = 3'd2;
    bist_busy = 3'b000;
    settle();
    expect_read(ADDR_STATUS, 32'h00A, "STATUS FEC path, state 2");
    status_fec_path = 1'b0;
    status_power_state = 3'd0;

    // Local reply words and status
    $display("regs: local replies");
    write_reg(ADDR_LOCAL_DATA, 32'hABCD_1234);
    write_reg(ADDR_LOCAL_END, 32'h0);
    if (local_pushes != 1 || last_local_data !== 16'h1234) fail("LOCAL_DATA gave no single push of 0x1234");
    if (local_ends != 1) fail("LOCAL_END gave no single pulse");
    local_level = 9'd256;
    local_open_len = 6'd63;
    expect_read(ADDR_LOCAL_STATUS, {17'd0, 6'd63, 9'd256}, "LOCAL_STATUS");
    expect_read(ADDR_LOCAL_DATA, 32'h0, "LOCAL_DATA read");
    if (local_pushes != 1 || local_ends != 1) fail("a read of LOCAL_DATA pushed a word");

    // BIST start and status
    $display("regs: BIST control and status");
    bist_pulses = 0;
    bist_high_cycles = 0;
    write_reg(ADDR_BIST_CONTROL, 32'h0);
    write_reg(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
    expect_read(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL read");
    expect_bist_pulses(0, "BIST_CONTROL written with bit 0 clear, and read");
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    expect_bist_pulses(1, "BIST_CONTROL written 1");
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    write_reg(ADDR_BIST_CONTROL, 32'h8000_0003);
    if (bist_req !== 1'b0) fail("bist_req still high after two writes");
    expect_bist_pulses(2, "BIST_CONTROL written 1 twice");
    bist_fail = 10'b11_0000_0101;
    bist_done = 10'b00_1111_0001;
    settle();
    expect_read(ADDR_BIST_STATUS, {6'd0, 10'b00_0000_0001, 6'd0, 10'b00_1111_0001}, "BIST_STATUS, fail qualified by done");
    bist_done = 10'h3FF;
    settle();
    expect_read(ADDR_BIST_STATUS, {6'd0, 10'b11_0000_0101, 6'd0, 10'h3FF}, "BIST_STATUS, all done");

    // Counter snapshots
    $display("regs: counter snapshots");
    core_counting = 1'b1;
    tx_counting = 1'b1;
    bc_events(300);
    repeat (300) @(posedge bc_clk);
    core_counting = 1'b0;
    tx_counting = 1'b0;
    settle();
    write_reg(ADDR_SNAPSHOT, 32'h0);
    check_counters("first snapshot");
    $display("regs: SLIPS counted %0d increments of 63, so it wrapped", tx_step);
    if (tx_step * 63 < 65536) fail("the SLIPS counter was not driven past its wrap");

    // Counting goes on, but reads keep the snapshot until the next one
    begin
      logic [15:0] saved_core [7];
      logic [15:0] saved_tx [2];
      logic [15:0] saved_bc [5];
      saved_core = core_model;
      saved_tx = tx_model;
      saved_bc = bc_model;
      core_counting = 1'b1;
      tx_counting = 1'b1;
      bc_events(40);
      core_counting = 1'b0;
      tx_counting = 1'b0;
      settle();
      for (int index = 0; index < 7; index++) begin
        expect_read(12'h020 + 12'(index), {16'd0, saved_core[index]}, "core counter between snapshots");
      end
      expect_read(12'h029, {16'd0, saved_tx[1]}, "SENT_BLOCKS between snapshots");
      expect_read(12'h032, {16'd0, saved_bc[2]}, "BC_DROPS between snapshots");
    end
    settle();
    write_reg(ADDR_SNAPSHOT, 32'h0);
    check_counters("second snapshot");

    // Sparse events: each counter clock runs only in cycles with an event,
    // and each snapshot clock once a snapshot
    $display("regs: sparse events");
    clear_edges();
    gate_watch = 1'b1;
    for (int round = 0; round < 3; round++) begin
      core_sparse = 1'b1;
      tx_sparse = 1'b1;
      repeat (40) @(posedge bc_clk);
      core_sparse = 1'b0;
      tx_sparse = 1'b0;
      settle();
      write_reg(ADDR_SNAPSHOT, 32'h0);
      check_counters($sformatf("sparse events, round %0d", round));
    end
    gate_watch = 1'b0;
    $display("regs: counter clocks ran %0d and %0d times for %0d and %0d cycles with events, snapshot clocks %0d and %0d times",
             core_count_edges, tx_count_edges, core_event_cycles, tx_event_cycles,
             core_snapshot_edges, tx_snapshot_edges);
    if (core_event_cycles < 100 || tx_event_cycles < 100) begin
      fail("too few sparse events");
    end
    if (core_count_edges != core_event_cycles || tx_count_edges != tx_event_cycles) begin
      fail("a counter clock ran in a cycle without an event, or missed one");
    end
    if (core_snapshot_edges != 3 || tx_snapshot_edges != 3) begin
      fail("a snapshot clock ran other than once a snapshot");
    end

    // Snapshot reads wait for the copy; status shows it busy meanwhile
    core_counting = 1'b1;
    write_reg(ADDR_SNAPSHOT, 32'h0);
    core_counting = 1'b0;
    settle();
    write_reg(ADDR_SNAPSHOT, 32'h0);
    check_counters("snapshot while counting stopped");

    // With core_clk stopped the snapshot stays busy, and its reads wait
    $display("regs: snapshot busy while core_clk is stopped");
    @(negedge core_clk);
    core_clk_run = 1'b0;
    write_reg(ADDR_SNAPSHOT, 32'h0);
    expect_read(ADDR_STATUS, 32'h080, "STATUS with a snapshot in flight");
    fork
      begin
        access(1'b0, 12'h020, 32'd0, value, waited);
      end
      begin
        repeat (20) @(posedge bc_clk);
        core_clk_run = 1'b1;
      end
    join
    $display("regs: read of DATA_BLOCKS during the snapshot: reg_ack after %0d cycles", waited);
    if (waited < 20) fail("snapshot register read while its copy was in flight");
    if (value !== {16'd0, core_model[0]}) fail("DATA_BLOCKS wrong after a delayed snapshot");
    expect_read(ADDR_STATUS, 32'h000, "STATUS after the snapshot");

    // Held acknowledge while a domain is in reset
    $display("regs: accesses held while a domain is in reset");
    core_rst_n = 1'b0;
    settle();
    expect_read(ADDR_STATUS, 32'h020, "STATUS with core in reset");
    expect_read(12'h028, {16'd0, tx_model[0]}, "SLIPS with only core in reset");
    held_access(1'b1, 1'b0, 12'h021, "read of FILL_BLOCKS");
    settle();
    expect_read(12'h021, 32'h0, "FILL_BLOCKS after a core reset");
    core_rst_n = 1'b0;
    settle();
    held_access(1'b1, 1'b1, ADDR_SNAPSHOT, "SNAPSHOT with core in reset");
    tx_rst_n = 1'b0;
    settle();
    expect_read(ADDR_STATUS, 32'h040, "STATUS with tx in reset");
    held_access(1'b0, 1'b0, 12'h029, "read of SENT_BLOCKS");
    tx_rst_n = 1'b0;
    settle();
    held_access(1'b0, 1'b1, ADDR_SNAPSHOT, "SNAPSHOT with tx in reset");
    settle();
    write_reg(ADDR_SNAPSHOT, 32'h0);
    check_counters("after domain resets");

    // A destination reset reloads the programmed configuration
    $display("regs: reload after a destination reset");
    write_reg(ADDR_CONTROL, 32'h1);
    write_reg(ADDR_LATENCY, 32'd17);
    write_reg(ADDR_SWITCH_TIMEOUT, 32'd77);
    settle();
    expect_config({8'd77, 1'b0, 1'b1}, 6'd17, "before destination resets");
    core_rst_n = 1'b0;
    repeat (3) @(posedge bc_clk);
    if (core_cfg !== CORE_DEFAULT || core_cfg_loaded) fail("core configuration not at reset values in reset");
    write_reg(ADDR_SWITCH_TIMEOUT, 32'd78);
    core_rst_n = 1'b1;
    settle();
    expect_config({8'd78, 1'b0, 1'b1}, 6'd17, "after a core reset with a write during it");
    tx_rst_n = 1'b0;
    repeat (3) @(posedge bc_clk);
    tx_rst_n = 1'b1;
    settle();
    expect_config({8'd78, 1'b0, 1'b1}, 6'd17, "after a tx reset");

    // Reset both destinations at once in mid-transfer
    write_reg(ADDR_LATENCY, 32'd9);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    write_reg(ADDR_CONTROL, 32'h0);
    repeat (4) @(posedge bc_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    settle();
    expect_config({8'd78, 1'b0, 1'b0}, 6'd9, "after both destinations reset");

    // A bc reset alone puts the defaults back, after one or two writes
    $display("regs: bc reset alone");
    for (int writes = 1; writes <= 2; writes++) begin
      write_reg(ADDR_CONTROL, 32'h1);
      if (writes == 2) write_reg(ADDR_LATENCY, 32'd18);
      settle();
      bc_rst_n = 1'b0;
      repeat (3) @(posedge bc_clk);
      if (reg_ack) fail("reg_ack in bc reset");
      bc_rst_n = 1'b1;

      // An access in the first cycle after the reset ends
      @(posedge bc_clk);
      while (!bc_rst_sync_n) @(posedge bc_clk);
      expect_read(ADDR_CONTROL, 32'h2, $sformatf("CONTROL right after bc reset, %0d writes", writes));
      settle();
      expect_config(CORE_DEFAULT, TX_DEFAULT, $sformatf("after bc reset with %0d earlier writes", writes));
      expect_read(ADDR_LATENCY, 32'd12, "LATENCY after bc reset");
    end

    // The destinations keep their values through a bc reset, then take the defaults
    write_reg(ADDR_LATENCY, 32'd19);
    settle();
    bc_rst_n = 1'b0;
    repeat (2) @(posedge bc_clk);
    if (tx_cfg !== 6'd19) fail("tx configuration changed while bc was in reset");
    bc_rst_n = 1'b1;
    settle();
    expect_config(CORE_DEFAULT, TX_DEFAULT, "after a bc reset alone");

    if (errors == 0) begin
      $display("PASS: regs");
    end else begin
      $display("FAIL: regs, %0d errors", errors);
      $fatal(1, "regs failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: regs timed out");
    $fatal(1, "timeout");
  end

endmodule
