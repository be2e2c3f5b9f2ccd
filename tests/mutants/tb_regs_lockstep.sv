// Register file and core receiver beside a changed copy

`timescale 1ns / 1ps

module tb_regs_lockstep;

  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam real BC_PERIOD = 80.0;

  // bc_clk starts at 0, so its rising edges fall on odd multiples of 40 ns
  logic bc_clk = 1'b0;

  always #40 bc_clk = !bc_clk;

  // core_clk runs from an origin that each case moves, and can be stopped
  real  core_period = 7.2727;
  real  core_origin = 0.0;
  bit   core_run = 1'b1;
  logic core_clk = 1'b0;

  initial begin
    if ($value$plusargs("core_period_ns=%f", core_period)) begin
      $display("lockstep: core_clk period %.4f ns", core_period);
    end
    forever begin
      real passed;
      real delay;
      passed = $realtime - core_origin;
      delay = core_origin + core_period * ($floor(passed / core_period) + 1.0) - $realtime;

      // Skip an edge that rounding to the time step put at the present
      if (delay < 0.01) delay = delay + core_period;
      #(delay);
      if (core_run) begin
        core_clk = 1'b1;
        #(core_period / 2.0);
        core_clk = 1'b0;
      end
    end
  end

  // Common inputs. The resets start high, so that every case asserts them
  // with an edge that the asynchronous resets see
  logic        bc_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // Outputs of the RTL (dut) and of the copy (changed)
  logic        reg_ack [2];
  logic [31:0] reg_rdata [2];
  logic [9:0]  core_cfg [2];
  logic        core_cfg_loaded [2];
  logic [5:0]  cfg_lag [2];
  logic        cfg_tx_toggle [2];
  logic        snap_core_toggle [2];
  logic        snap_tx_toggle [2];
  logic        bist_req [2];
  logic [15:0] local_data [2];
  logic        local_push [2];
  logic        local_end [2];

  // The transmit and snapshot handshakes are answered at once
  regs_core_cfg dut (
    .bc_clk            (bc_clk),
    .bc_rst_n          (bc_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack[0]),
    .reg_rdata         (reg_rdata[0]),
    .core_cfg          (core_cfg[0]),
    .core_cfg_loaded   (core_cfg_loaded[0]),
    .cfg_lag           (cfg_lag[0]),
    .cfg_tx_toggle     (cfg_tx_toggle[0]),
    .cfg_tx_ack        (cfg_tx_toggle[0]),
    .cfg_tx_reload     (1'b0),
    .tx_rst_state_n    (1'b1),
    .snap_core_toggle  (snap_core_toggle[0]),
    .snap_core_ack     (snap_core_toggle[0]),
    .snap_core_counts  ('0),
    .snap_tx_toggle    (snap_tx_toggle[0]),
    .snap_tx_ack       (snap_tx_toggle[0]),
    .snap_tx_counts    ('0),
    .status_locked     (1'b1),
    .status_fec_path   (1'b0),
    .status_power_state(3'd2),
    .bist_req          (bist_req[0]),
    .bist_busy         (3'd0),
    .bist_done         (10'd0),
    .bist_fail         (10'd0),
    .local_data        (local_data[0]),
    .local_push        (local_push[0]),
    .local_end         (local_end[0]),
    .local_level       (9'd0),
    .local_open_len    (6'd0),
    .stat_bc_forwarded (1'b0),
    .stat_bc_crc_error (1'b0),
    .stat_bc_drop      (1'b0),
    .stat_local_sent   (1'b0),
    .stat_local_drop   (1'b0)
  );

  regs_core_cfg_changed changed (
    .bc_clk            (bc_clk),
    .bc_rst_n          (bc_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack[1]),
    .reg_rdata         (reg_rdata[1]),
    .core_cfg          (core_cfg[1]),
    .core_cfg_loaded   (core_cfg_loaded[1]),
    .cfg_lag           (cfg_lag[1]),
    .cfg_tx_toggle     (cfg_tx_toggle[1]),
    .cfg_tx_ack        (cfg_tx_toggle[1]),
    .cfg_tx_reload     (1'b0),
    .tx_rst_state_n    (1'b1),
    .snap_core_toggle  (snap_core_toggle[1]),
    .snap_core_ack     (snap_core_toggle[1]),
    .snap_core_counts  ('0),
    .snap_tx_toggle    (snap_tx_toggle[1]),
    .snap_tx_ack       (snap_tx_toggle[1]),
    .snap_tx_counts    ('0),
    .status_locked     (1'b1),
    .status_fec_path   (1'b0),
    .status_power_state(3'd2),
    .bist_req          (bist_req[1]),
    .bist_busy         (3'd0),
    .bist_done         (10'd0),
    .bist_fail         (10'd0),
    .local_data        (local_data[1]),
    .local_push        (local_push[1]),
    .local_end         (local_end[1]),
    .local_level       (9'd0),
    .local_open_len    (6'd0),
    .stat_bc_forwarded (1'b0),
    .stat_bc_crc_error (1'b0),
    .stat_bc_drop      (1'b0),
    .stat_local_sent   (1'b0),
    .stat_local_drop   (1'b0)
  );

  // Compare every port of the unit, and those of the register file inside
  // it, on both falling edges, where every output is settled
  int    case_index = 0;
  int    compared = 0;
  bit    differed = 1'b0;
  int    cases_differing = 0;
  string case_name;
  string fields;

  task automatic compare(input string name, input logic [31:0] rtl, input logic [31:0] copy);
    if (rtl !== copy) fields = {fields, $sformatf(" %s %h/%h", name, rtl, copy)};
  endtask

  always @(negedge bc_clk or negedge core_clk) begin
    fields = "";
    compare("reg_ack", reg_ack[0], reg_ack[1]);
    compare("reg_rdata", reg_rdata[0], reg_rdata[1]);
    compare("core_cfg", core_cfg[0], core_cfg[1]);
    compare("core_cfg_loaded", core_cfg_loaded[0], core_cfg_loaded[1]);
    compare("cfg_lag", cfg_lag[0], cfg_lag[1]);
    compare("cfg_tx_toggle", cfg_tx_toggle[0], cfg_tx_toggle[1]);
    compare("snap_core_toggle", snap_core_toggle[0], snap_core_toggle[1]);
    compare("snap_tx_toggle", snap_tx_toggle[0], snap_tx_toggle[1]);
    compare("bist_req", bist_req[0], bist_req[1]);
    compare("local_data", local_data[0], local_data[1]);
    compare("local_push", local_push[0], local_push[1]);
    compare("local_end", local_end[0], local_end[1]);
    compare("cfg_core_toggle", dut.cfg_core_toggle, changed.cfg_core_toggle);
    compare("cfg_fec_request", dut.cfg_fec_request, changed.cfg_fec_request);
    compare("cfg_hop_rewrite", dut.cfg_hop_rewrite, changed.cfg_hop_rewrite);
    compare("cfg_switch_timeout", dut.cfg_switch_timeout, changed.cfg_switch_timeout);
    compare("cfg_core_ack", dut.cfg_core_ack, changed.cfg_core_ack);
    compare("cfg_core_reload", dut.cfg_core_reload, changed.cfg_core_reload);
    compared = compared + 1;
    if (fields != "" && !differed) begin
      differed = 1'b1;
      if (cases_differing < 5) begin
        $display("lockstep: case %0d (%s) differs at %.1f ns, RTL/copy:%s", case_index, case_name,
                 $realtime, fields);
      end
    end
  end

  // One register access by the protocol, served by the RTL's reg_ack
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    @(negedge bc_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    @(posedge bc_clk);
    #1;
    while (!reg_ack[0] && waited < 40) begin
      @(posedge bc_clk);
      #1;
      waited = waited + 1;
    end
    @(posedge bc_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // One case: both resets, an optional earlier transfer, a CONTROL write
  // taken gap bc_clk cycles before the cycle of the bc reset (none if gap
  // is negative), the bc reset at start ns into that cycle for width ns, a
  // core reset placed by overlap, then reads and a write after it
  task automatic run_case(input int parity, input int gap, input real start, input real width,
                          input int overlap, input real phase, input bit stop_core);
    real base;
    real fall;
    real rise;

    differed = 1'b0;
    case_name = $sformatf("transfers %0d, gap %0d, start %.1f ns, width %.1f ns, core reset %0d, phase %.2f ns",
                          parity, gap, start, width, overlap, phase);

    // Both resets, with core_clk moved to its phase
    @(negedge bc_clk);
    bc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_origin = $realtime + phase;
    repeat (3) @(posedge bc_clk);
    #3;
    bc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge bc_clk);
    if (parity == 1) begin
      access(1'b1, ADDR_CONTROL, 32'h3);
      repeat (8) @(posedge bc_clk);
    end
    @(posedge bc_clk);
    base = $realtime;
    fall = base + (gap + 2) * BC_PERIOD + start;
    rise = fall + width;

    // Write, bc reset and core reset as three processes
    fork
      begin
        if (gap >= 0) begin
          wait_until(base + 2.0 * BC_PERIOD - 40.0 - 1.0);
          reg_req = 1'b1;
          reg_write = 1'b1;
          reg_addr = ADDR_CONTROL;
          reg_wdata = {30'd0, case_index[0], 1'b1};
          wait_until(base + 2.0 * BC_PERIOD + 1.0);
          reg_req = 1'b0;
          reg_write = 1'b0;
        end
      end
      begin
        wait_until(fall);
        bc_rst_n = 1'b0;
        if (stop_core) core_run = 1'b0;
        wait_until(rise);
        bc_rst_n = 1'b1;
        if (stop_core) begin
          #(3 * BC_PERIOD);
          core_run = 1'b1;
        end
      end
      begin
        case (overlap)
          1: begin
            wait_until(fall);
            core_rst_n = 1'b0;
            wait_until(rise);
            core_rst_n = 1'b1;
          end
          2: begin
            wait_until(fall - 1.5 * BC_PERIOD);
            core_rst_n = 1'b0;
            wait_until(fall + width / 2.0);
            core_rst_n = 1'b1;
          end
          3: begin
            wait_until(fall + width / 2.0);
            core_rst_n = 1'b0;
            wait_until(rise + 2.5 * BC_PERIOD);
            core_rst_n = 1'b1;
          end
          default: begin
          end
        endcase
      end
    join

    // Let the reload run, then read and write through the port
    repeat (24) @(posedge bc_clk);
    access(1'b0, ADDR_CONTROL, 32'd0);
    access(1'b0, ADDR_STATUS, 32'd0);
    access(1'b1, ADDR_CONTROL, 32'h2);
    repeat (12) @(posedge bc_clk);
    if (differed) cases_differing = cases_differing + 1;
    case_index = case_index + 1;
  endtask

  // Sweep every combination
  int  gaps [11] = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10};
  real widths [13] = '{0.5, 1.0, 3.0, 7.0, 15.0, 30.0, 60.0, 79.0, 81.0, 100.0, 160.0, 250.0, 500.0};
  int  phases = 4;
  bit  stop_core = 1'b0;
  bit  expect_difference = 1'b0;

  initial begin
    void'($value$plusargs("phases=%d", phases));
    stop_core = $test$plusargs("stop_core");
    expect_difference = $test$plusargs("expect_difference");
    if (stop_core) $display("lockstep: core_clk stopped across every bc reset");
    $display("lockstep: %0d gaps, %0d widths, 40 starts, 4 core resets, 2 parities, %0d core_clk phases",
             $size(gaps), $size(widths), phases);

    for (int parity = 0; parity < 2; parity++) begin
      for (int gap_index = 0; gap_index < $size(gaps); gap_index++) begin
        for (int width_index = 0; width_index < $size(widths); width_index++) begin
          for (int overlap = 0; overlap < 4; overlap++) begin
            for (int start_index = 0; start_index < 40; start_index++) begin
              for (int phase_index = 0; phase_index < phases; phase_index++) begin
                run_case(parity, gaps[gap_index], 2.0 * start_index + 0.25, widths[width_index], overlap,
                         core_period * (phase_index + 0.5) / phases, stop_core);
              end
            end
          end
        end
        $display("lockstep: %0d cases run, %0d with a difference", case_index, cases_differing);
      end
    end

    $display("lockstep: %0d cases, %0d comparisons, %0d cases with a difference", case_index, compared,
             cases_differing);
    if ((cases_differing > 0) != expect_difference) begin
      $display("FAIL: lockstep: %s", expect_difference ? "no difference where one was expected"
                                                       : "the copy differs from the RTL");
      $fatal(1, "lockstep failed");
    end
    $display("PASS: lockstep");
    $finish;
  end

endmodule
