// Scan shift testbench on a netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real BC_PERIOD = 80.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real SUPPLY_RAMP = 1000.0;

  // Ports of the block
  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        bc_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        bc_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [15:0] bc_rx_data = '0;
  logic        bc_rx_valid = 1'b0;
  logic        bc_rx_last = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic        supply_on = 1'b0;
  wire  [63:0] tx_data;
  wire         tx_valid;
  wire  [15:0] bc_tx_data;
  wire         bc_tx_valid;
  wire         bc_tx_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         fec_pwr_en;
  wire         tdo;
  wire  [31:0] scan_out;

  rtmr dut (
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
    .bc_rx_data (bc_rx_data),
    .bc_rx_valid(bc_rx_valid),
    .bc_rx_last (bc_rx_last),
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
    .fec_pwr_ok (supply_on),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chains, watched pins and clamp inputs, traced from the netlist
  `include "scan_chains.svh"

  int errors = 0;
  bit domain_on;
  bit shifting = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // End a run that hangs
  initial begin
    #(500000.0);
    fail("watchdog: the run did not end within 500 us");
    $display("BENCH FAIL: %0d errors", errors);
    $error("watchdog");
    $finish;
  end

  // Functional clocks, stopped low for the shift
  bit functional_clocks = 1'b1;

  always begin
    if (functional_clocks) begin
      #(CORE_PERIOD / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end else begin
      #1;
    end
  end

  always begin
    if (functional_clocks) begin
      #(CORE_PERIOD / 2.0 + 1.1) tx_clk = 1'b1;
      #(CORE_PERIOD / 2.0 - 1.1) tx_clk = 1'b0;
    end else begin
      #1;
    end
  end

  always begin
    if (functional_clocks) begin
      #(BC_PERIOD / 2.0) bc_clk = 1'b1;
      #(BC_PERIOD / 2.0) bc_clk = 1'b0;
    end else begin
      #1;
    end
  end

  always begin
    if (functional_clocks) begin
      #(TCK_PERIOD / 2.0) tck = 1'b1;
      #(TCK_PERIOD / 2.0) tck = 1'b0;
    end else begin
      #1;
    end
  end

  // Model the supply switch. The FEC outputs are unknown while the rail is down.
  initial begin
    force_fec_outputs();
    forever begin
      wait (fec_pwr_en === 1'b1);
      #(SUPPLY_RAMP);
      if (fec_pwr_en === 1'b1 && domain_on) begin
        supply_on = 1'b1;
        release_fec_outputs();
        $display("%0.1f ns: VDD_FEC up", $realtime);
      end
      wait (fec_pwr_en !== 1'b1);
      if (supply_on) begin
        supply_on = 1'b0;
        force_fec_outputs();
        $display("%0.1f ns: VDD_FEC down", $realtime);
      end
    end
  end

  // Register port access, driven on the falling edge of bc_clk
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge bc_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge bc_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%03h", addr));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge bc_clk);
  endtask

  // Wait for the power controller's state through STATUS
  task automatic wait_power_state(input int wanted, input real timeout_ns);
    logic [31:0] status;
    real started;
    started = $realtime;
    do begin
      repeat (8) @(negedge bc_clk);
      reg_access(1'b0, 12'h010, '0, status);
    end while (status[4:2] !== 3'(wanted) && $realtime - started < timeout_ns);
    $display("%0.1f ns: STATUS 0x%08h, power state %0d, fec_path %b, fec_pwr_en %b",
             $realtime, status, status[4:2], status[1], fec_pwr_en);
    if (status[4:2] !== 3'(wanted)) begin
      fail($sformatf("power state %0d, expected %0d", status[4:2], wanted));
    end
  endtask

  // Pattern per chain, 0011 0101 and then a 16-bit LFSR seeded by the chain
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (index < 8) begin
          pattern[chain][index] = 8'b0011_0101 >> (7 - index);
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Watch the supply request, FEC reset and clamp enable
  logic                              held_pwr_en;
  logic [$bits(fec_reset_pins)-1:0]  held_reset;
  logic [$bits(clamp_pass_pins)-1:0] held_pass;
  int                                pwr_en_changes = 0;
  int                                reset_changes = 0;
  int                                pass_changes = 0;

  always @(fec_pwr_en) begin
    if (shifting && fec_pwr_en !== held_pwr_en && pwr_en_changes++ == 0) begin
      fail($sformatf("fec_pwr_en changed to %b during shifting", fec_pwr_en));
    end
  end

  always @(fec_reset_pins) begin
    if (shifting && fec_reset_pins !== held_reset && reset_changes++ == 0) begin
      fail($sformatf("the FEC reset changed during shifting, now asserted at %0d nets",
                     $bits(fec_reset_pins) - $countones(fec_reset_pins)));
    end
  end

  always @(clamp_pass_pins) begin
    if (shifting && clamp_pass_pins !== held_pass && pass_changes++ == 0) begin
      fail($sformatf("the clamp enable changed during shifting, now passing at %0d nets",
                     $countones(clamp_pass_pins)));
    end
  end

  // Compare one chain's output with the pattern that went in
  int mismatches [CHAINS];
  int checked [CHAINS];

  task automatic check_chain(input int chain, input int step);
    logic expected;
    int offset;
    offset = step - CHAIN_LENGTH[chain];
    if (CHAIN_FEC[chain] && !domain_on) begin
      expected = 1'b0;
    end else if (offset >= 0 && offset < PATTERN_BITS) begin
      expected = pattern[chain][offset] ^ CHAIN_INVERTED[chain];
    end else begin
      return;
    end
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3) begin
        fail($sformatf("chain %0d shift %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected));
      end
    end
  endtask

  initial begin
    logic [31:0] read_data;
    string domain_name;
    int steps;
    int longest;
    if (!$value$plusargs("domain=%s", domain_name)) begin
      domain_name = "on";
    end
    domain_on = (domain_name == "on");
    $display("Scan shift with the FEC domain %s: %0d chains", domain_on ? "on" : "off", CHAINS);

    // Reset every domain, then release
    #(10 * BC_PERIOD);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(negedge bc_clk);

    // Bring the FEC domain up through the register port, or leave it off
    if (domain_on) begin
      reg_access(1'b1, 12'h002, 32'h0000_0003, read_data);
      wait_power_state(3, 200000.0);
    end else begin
      wait_power_state(0, 20000.0);
    end

    // Stop the clocks low, enter test mode and enable the chains
    functional_clocks = 1'b0;
    #(2 * BC_PERIOD);
    test_mode = 1'b1;
    #100;
    scan_en = 1'b1;
    #100;
    held_pwr_en = fec_pwr_en;
    held_reset = fec_reset_pins;
    held_pass = clamp_pass_pins;
    $display("%0.1f ns: shifting with fec_pwr_en %b, FEC reset released at %0d of %0d nets, clamps passing at %0d of %0d",
             $realtime, fec_pwr_en, $countones(fec_reset_pins), $bits(fec_reset_pins),
             $countones(clamp_pass_pins), $bits(clamp_pass_pins));
    if (fec_pwr_en !== domain_on) begin
      fail($sformatf("fec_pwr_en is %b", fec_pwr_en));
    end
    if (held_reset !== '1) begin
      fail("the FEC reset is not released under test_mode");
    end
    if (held_pass !== (domain_on ? '1 : '0)) begin
      fail($sformatf("the clamps pass at %0d of %0d enable nets, expected %s", $countones(held_pass),
                     $bits(held_pass), domain_on ? "all" : "none"));
    end
    shifting = 1'b1;

    // Shift at 40 ns. Each chain is read and driven 10 ns before its active edge.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    steps = PATTERN_BITS + longest + 1;
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!CHAIN_FALLING[chain]) begin
          check_chain(chain, step);
          scan_in[chain] = (step < PATTERN_BITS) ? pattern[chain][step] : 1'b0;
        end
      end
      #10;
      {core_clk, tx_clk, bc_clk, tck} = 4'b1111;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_FALLING[chain]) begin
          check_chain(chain, step);
          scan_in[chain] = (step < PATTERN_BITS) ? pattern[chain][step] : 1'b0;
        end
      end
      #10;
      {core_clk, tx_clk, bc_clk, tck} = 4'b0000;
      #10;
      if (step % 200 == 0) begin
        $display("%0.1f ns: shift %0d of %0d", $realtime, step, steps);
      end
    end
    shifting = 1'b0;
    scan_en = 1'b0;
    $display("Changes during shifting: fec_pwr_en %0d, FEC reset %0d, clamp enable %0d", pwr_en_changes,
             reset_changes, pass_changes);

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_FEC[chain] && !domain_on) begin
        $display("chain %2d: %3d flops, FEC, clamped: %0d of %0d outputs 0", chain, CHAIN_LENGTH[chain],
                 checked[chain] - mismatches[chain], checked[chain]);
      end else begin
        $display("chain %2d: %3d flops, %s: %0d of %0d pattern bits out after exactly %0d shifts", chain,
                 CHAIN_LENGTH[chain], CHAIN_FEC[chain] ? "FEC" : "always-on",
                 checked[chain] - mismatches[chain], checked[chain], CHAIN_LENGTH[chain]);
      end
      if (checked[chain] == 0) begin
        fail($sformatf("chain %0d was not checked", chain));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
