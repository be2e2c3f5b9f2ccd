// STATUS power state around short core resets, at the register file

`timescale 1ns / 1ps

module tb_status_catch;

  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam real BC_PERIOD = 80.0;

  // Edges counted from the first bc_clk edge after core_rst_n falls or
  // rises, as the interface states them
  localparam int FRESH_EDGE = 4;
  localparam int SETTLED_EDGE = 11;
  localparam int AGE_LIMIT = 8;

  // Clocks: bc 80 ns, core near 7.27 ns
  logic bc_clk = 1'b0;
  logic core_clk = 1'b0;

  always #40 bc_clk = !bc_clk;
  always #3.6364 core_clk = !core_clk;

  // Start the resets high and assert them at once, so that every
  // asynchronous reset sees an edge
  logic bc_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic bc_rst_sync_n;
  logic core_rst_sync_n;

  initial begin
    #1;
    bc_rst_n = 1'b0;
    core_rst_n = 1'b0;
  end

  rtmr_reset_sync u_bc_rst (.clk(bc_clk), .rst_n(bc_rst_n), .test_mode(1'b0), .rst_sync_n(bc_rst_sync_n));
  rtmr_reset_sync u_core_rst (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .rst_sync_n(core_rst_sync_n));

  // Power controller: the state that the bench asks for, taken in core_clk
  // and cleared at once by the core reset
  logic [2:0] power_state;
  logic       fec_path;
  logic [2:0] state_wanted = 3'd0;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      power_state <= 3'd0;
    end else begin
      power_state <= state_wanted;
    end
  end

  assign fec_path = (power_state == 3'd3) || (power_state == 3'd4);

  // Register port and the other units' handshakes, answered at once
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_core_toggle;
  logic        cfg_tx_toggle;
  logic        snap_core_toggle;
  logic        snap_tx_toggle;

  rtmr_regs #(
    .P(2)
  ) dut (
    .clk               (bc_clk),
    .rst_n             (bc_rst_sync_n),
    .test_mode         (1'b0),
    .reg_req           (reg_req),
    .reg_write         (1'b0),
    .reg_addr          (ADDR_STATUS),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_fec_request   (),
    .cfg_hop_rewrite   (),
    .cfg_lag           (),
    .cfg_switch_timeout(),
    .cfg_core_toggle   (cfg_core_toggle),
    .cfg_core_ack      (cfg_core_toggle),
    .cfg_core_reload   (1'b0),
    .cfg_tx_toggle     (cfg_tx_toggle),
    .cfg_tx_ack        (cfg_tx_toggle),
    .cfg_tx_reload     (1'b0),
    .core_rst_state_n  (core_rst_sync_n),
    .tx_rst_state_n    (1'b1),
    .snap_core_toggle  (snap_core_toggle),
    .snap_core_ack     (snap_core_toggle),
    .snap_core_counts  ('0),
    .snap_tx_toggle    (snap_tx_toggle),
    .snap_tx_ack       (snap_tx_toggle),
    .snap_tx_counts    ('0),
    .core_clk          (core_clk),
    .status_locked     (1'b0),
    .status_fec_path   (fec_path),
    .status_power_state(power_state),
    .bist_req          (),
    .bist_busy         (3'd0),
    .bist_done         (10'd0),
    .bist_fail         (10'd0),
    .local_data        (),
    .local_push        (),
    .local_end         (),
    .local_level       (9'd0),
    .local_open_len    (6'd0),
    .stat_bc_forwarded (1'b0),
    .stat_bc_crc_error (1'b0),
    .stat_bc_drop      (1'b0),
    .stat_local_sent   (1'b0),
    .stat_local_drop   (1'b0)
  );

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL: %s (at %0.1f ns)", text, $realtime);
  endfunction

  // State history, as the register file's inputs see it
  real change_time [$];
  int  change_state [$];

  initial begin
    change_time.push_back(0.0);
    change_state.push_back(0);
  end

  always @(power_state) begin
    change_time.push_back($realtime);
    change_state.push_back(int'(power_state));
  end

  // Whether the controller held a state at some time from one moment to another
  function automatic bit held_between(input int code, input real from, input real to);
    for (int index = change_time.size() - 1; index >= 0; index--) begin
      if (change_time[index] <= to && change_state[index] == code) return 1'b1;
      if (change_time[index] <= from) return 1'b0;
    end
    return 1'b0;
  endfunction

  // Count bc_clk edges, and the edges of the last core reset
  int  edges = 0;
  int  fall_edge = -1000;
  int  rise_edge = -1000;
  real fall_time = -1.0e9;

  always @(posedge bc_clk) edges++;

  // Read STATUS back to back, every third edge, and check each read
  int  reads = 0;
  int  reads_fresh = 0;
  int  reads_on_fresh_edge = 0;
  int  reads_settled = 0;
  bit  reading = 1'b0;

  // Check one read, acknowledged on the edge of this index at this time
  task automatic check_read(input logic [31:0] value, input int edge_index, input real when);
    int code;
    int after_fall;
    int after_rise;

    code = int'(value[4:2]);
    after_fall = edge_index - fall_edge;
    after_rise = edge_index - rise_edge;
    reads++;
    if ($isunknown(value[4:1])) begin
      fail($sformatf("STATUS reads 0x%08h with unknown bits", value));
      return;
    end
    if (value[1] != (code == 3 || code == 4) || code == 7) begin
      fail($sformatf("STATUS reads power_state %0d with fec_path %0d", code, value[1]));
    end

    // From the fourth edge after the fall: 0, or a state held since the fall
    if (after_fall >= FRESH_EDGE) begin
      reads_fresh++;
      if (after_fall == FRESH_EDGE) reads_on_fresh_edge++;
      if (code != 0 && !held_between(code, fall_time, when)) begin
        fail($sformatf("STATUS read on edge %0d after core_rst_n fell shows power_state %0d, held before the fall",
                       after_fall, code));
      end
    end

    // From the eleventh edge after the rise: a state held in the last 8 cycles
    if (after_rise >= SETTLED_EDGE) begin
      reads_settled++;
      if (!held_between(code, when - AGE_LIMIT * BC_PERIOD, when)) begin
        fail($sformatf("STATUS read on edge %0d after core_rst_n rose shows power_state %0d, not held in the last %0d cycles",
                       after_rise, code, AGE_LIMIT));
      end
    end
  endtask

  initial begin
    forever begin
      int   waited;
      logic [31:0] value;
      @(negedge bc_clk);
      if (!reading) continue;
      reg_req = 1'b1;
      waited = 0;
      @(posedge bc_clk);
      #1;
      while (!reg_ack && waited < 20) begin
        @(posedge bc_clk);
        #1;
        waited++;
      end
      if (!reg_ack) fail("no reg_ack for a STATUS read");
      value = reg_rdata;
      check_read(value, edges, $realtime - 1.0);

      // Drop the request in the cycle after reg_ack and keep it low for one
      @(posedge bc_clk);
      #1;
      reg_req = 1'b0;
      @(negedge bc_clk);
    end
  end

  // One trial: a core reset of length cycles at phase ns after a bc_clk
  // edge in a state other than 0, reads from the edge given, and the
  // controller leaving 0 some cycles after the rise
  localparam real CORE_CYCLE = 7.2728;

  task automatic run_trial(input int state_before, input real phase, input int length, input int first_read,
                           input int leave_after);

    // Settle in the state before. The edge count moves on the same edge, so
    // read it just after.
    state_wanted = 3'(state_before);
    repeat (20) @(posedge bc_clk);
    #0.05;

    // Reads from edge first_read after the fall
    fall_edge = edges;
    fork
      begin
        while (edges < fall_edge + first_read - 1) begin
          @(posedge bc_clk);
          #0.05;
        end
        reading = 1'b1;
      end
    join_none

    // Core reset, with the controller cleared at once
    #(phase);
    fall_time = $realtime;
    rise_edge = 1 << 30;
    core_rst_n = 1'b0;
    state_wanted = 3'd0;
    #(length * CORE_CYCLE);
    core_rst_n = 1'b1;
    rise_edge = edges;

    // Leave 0 as the FEC-on sequence would, then turn FEC on
    repeat (leave_after) @(posedge bc_clk);
    state_wanted = 3'd1;
    repeat (3) @(posedge bc_clk);
    state_wanted = 3'd3;
    while (edges - rise_edge < SETTLED_EDGE + 12) begin
      @(posedge bc_clk);
      #0.05;
    end
    reading = 1'b0;
  endtask

  int trials = 3000;

  initial begin
    void'($value$plusargs("trials=%d", trials));
    repeat (4) @(posedge bc_clk);
    bc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge bc_clk);

    $display("status catch: %0d trials", trials);
    for (int trial = 0; trial < trials; trial++) begin
      int length;
      length = ($urandom_range(3) == 0) ? $urandom_range(80, 1) : $urandom_range(10, 1);
      run_trial($urandom_range(6, 1), $urandom_range(7900, 10) / 100.0, length, $urandom_range(3, 1),
                $urandom_range(14, 0));
      if (trial % 500 == 499) $display("status catch: %0d trials, %0d reads, %0d errors", trial + 1, reads, errors);
    end
    repeat (4) @(posedge bc_clk);

    $display("status catch: %0d reads, %0d from edge %0d after a fall, %0d on it, %0d from edge %0d after a rise",
             reads, reads_fresh, FRESH_EDGE, reads_on_fresh_edge, reads_settled, SETTLED_EDGE);
    if (errors == 0) begin
      $display("PASS: status_catch");
    end else begin
      $display("FAIL: status_catch, %0d errors", errors);
      $fatal(1, "status_catch failed");
    end
    $finish;
  end

  initial begin
    #(1.0e6 + 1.0e4 * trials);
    $display("FAIL: status_catch timed out");
    $fatal(1, "timeout");
  end

endmodule
