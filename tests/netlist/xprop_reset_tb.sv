// Control outputs after reset from an unknown start, on a netlist

`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real TX_OFFSET = 2.3;
  localparam real BC_PERIOD = 80.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real SUPPLY_RAMP = 1000.0;
  localparam logic [31:0] ID_VALUE = 32'h524D_5452;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_4D53;

  // Ports of the block
  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        bc_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        tx_rst_n = 1'b1;
  logic        bc_rst_n = 1'b1;
  logic        trst_n = 1'b1;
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // End a run that hangs
  initial begin
    #(200000.0);
    fail("watchdog: the run did not end within 200 us");
    $display("BENCH FAIL: %0d errors", errors);
    $error("watchdog");
    $finish;
  end

  // Clocks, tx_clk at the period of core_clk with its own phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(TX_OFFSET);
    forever #(CORE_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  always #(BC_PERIOD / 2.0) bc_clk = ~bc_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Model the supply switch
  initial begin
    forever begin
      wait (fec_pwr_en === 1'b1);
      #(SUPPLY_RAMP);
      if (fec_pwr_en === 1'b1) begin
        supply_on = 1'b1;
      end
      wait (fec_pwr_en !== 1'b1);
      supply_on = 1'b0;
    end
  end

  // Resets left out on request
  bit skip_core;
  bit skip_tx;
  bit skip_bc;
  bit skip_trst;

  // Judge a control output from the second active edge of its clock after
  // the resets are asserted at 1 ns, to the end of the run
  int  core_edges = 0;
  int  tx_edges = 0;
  int  bc_edges = 0;
  int  tck_edges = 0;
  wire core_judged = (core_edges >= 2);
  wire tx_judged = (tx_edges >= 2);
  wire bc_judged = (bc_edges >= 2);
  wire tck_judged = (tck_edges >= 2);

  always @(posedge core_clk) core_edges++;
  always @(posedge tx_clk) tx_edges++;
  always @(posedge bc_clk) bc_edges++;
  always @(negedge tck) tck_edges++;

  // Count unknown control outputs per port
  int unknown [6];
  string port_name [6] = '{"tx_valid", "bc_tx_valid", "bc_tx_last", "reg_ack", "fec_pwr_en", "tdo"};
  real first_known [6];

  task automatic note_unknown(input int port, input logic value);
    if ($isunknown(value)) begin
      unknown[port]++;
      if (unknown[port] == 1) begin
        fail($sformatf("%s is unknown", port_name[port]));
      end
    end
  endtask

  always @(tx_judged or tx_valid) begin
    if (tx_judged) begin
      note_unknown(0, tx_valid);
    end
  end

  always @(bc_judged or bc_tx_valid or bc_tx_last or reg_ack) begin
    if (bc_judged) begin
      note_unknown(1, bc_tx_valid);
      note_unknown(2, bc_tx_last);
      note_unknown(3, reg_ack);
    end
  end

  always @(core_judged or fec_pwr_en) begin
    if (core_judged) begin
      note_unknown(4, fec_pwr_en);
    end
  end

  always @(tck_judged or tdo) begin
    if (tck_judged) begin
      note_unknown(5, tdo);
    end
  end

  // Note when each control output first becomes known
  initial begin
    foreach (first_known[port]) begin
      first_known[port] = -1.0;
    end
  end

  wire [5:0] control = {tdo, fec_pwr_en, reg_ack, bc_tx_last, bc_tx_valid, tx_valid};

  always @(control) begin
    for (int port = 0; port < 6; port++) begin
      if (first_known[port] < 0 && !$isunknown(control[port])) begin
        first_known[port] = $realtime;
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

  // Step the TAP, reading tdo on the rising edge
  task automatic jtag_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Read the 32-bit data register selected after a TAP reset
  task automatic jtag_read_idcode(output logic [31:0] value);
    logic bit_out;
    for (int step = 0; step < 5; step++) begin
      jtag_step(1'b1, 1'b0, bit_out);
    end
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      jtag_step(index == 31, 1'b0, bit_out);
      value[index] = bit_out;
    end
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
  endtask

  // Assert one reset alone for a while, then release it
  task automatic pulse_reset(input string name);
    $display("%0.1f ns: %s asserted alone", $realtime, name);
    case (name)
      "core_rst_n": if (!skip_core) core_rst_n = 1'b0;
      "tx_rst_n":   if (!skip_tx) tx_rst_n = 1'b0;
      "bc_rst_n":   if (!skip_bc) bc_rst_n = 1'b0;
      default:      if (!skip_trst) trst_n = 1'b0;
    endcase
    repeat (6) @(negedge bc_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(negedge bc_clk);
  endtask

  initial begin
    string skipped;
    logic [31:0] value;
    int unknown_at_start;
    if ($value$plusargs("skip_reset=%s", skipped)) begin
      skip_core = (skipped == "core_rst_n");
      skip_tx = (skipped == "tx_rst_n");
      skip_bc = (skipped == "bc_rst_n");
      skip_trst = (skipped == "trst_n");
      $display("Leaving %s unapplied", skipped);
    end

    // Start unknown, then assert every reset with the clocks running
    #0.5;
    unknown_at_start = $isunknown(tx_valid) + $isunknown(bc_tx_valid) + $isunknown(bc_tx_last) +
                       $isunknown(reg_ack) + $isunknown(fec_pwr_en) + $isunknown(tdo);
    $display("%0d of 6 control outputs unknown at the start", unknown_at_start);
    if (unknown_at_start == 0) begin
      fail("the run does not start unknown");
    end
    #0.5;
    core_rst_n = skip_core;
    tx_rst_n = skip_tx;
    bc_rst_n = skip_bc;
    trst_n = skip_trst;
    $display("%0.1f ns: every reset asserted", $realtime);
    #(10 * BC_PERIOD);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    trst_n = 1'b1;
    $display("%0.1f ns: every reset released", $realtime);
    repeat (20) @(negedge bc_clk);

    // Use the register port, the TAP and the supply request
    reg_access(1'b0, 12'h000, '0, value);
    $display("%0.1f ns: ID reads 0x%08h", $realtime, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    jtag_read_idcode(value);
    $display("%0.1f ns: IDCODE 0x%08h", $realtime, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE 0x%08h", value));
    end
    reg_access(1'b1, 12'h002, 32'h0000_0003, value);
    for (int cycles = 0; cycles < 500 && supply_on !== 1'b1; cycles++) begin
      @(negedge bc_clk);
    end
    repeat (40) @(negedge bc_clk);
    reg_access(1'b0, 12'h010, '0, value);
    $display("%0.1f ns: STATUS 0x%08h, fec_pwr_en %b", $realtime, value, fec_pwr_en);
    if (fec_pwr_en !== 1'b1) begin
      fail("fec_pwr_en did not rise after fec_request");
    end

    // Reset each domain alone
    pulse_reset("core_rst_n");
    pulse_reset("tx_rst_n");
    pulse_reset("bc_rst_n");
    pulse_reset("trst_n");
    repeat (40) @(negedge bc_clk);

    foreach (port_name[port]) begin
      $display("  %s: known from %0.1f ns, unknown %0d times after reset", port_name[port], first_known[port],
               unknown[port]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
