// Transmit-buffer BIST across tx resets
`timescale 1ns/1ps

module tb_txbuf_bist;
  import rtmr_pkg::*;

`ifdef CORE_PERIOD_NS
  localparam real CORE_PERIOD = `CORE_PERIOD_NS;
`else
  localparam real CORE_PERIOD = 6.4;
`endif
  localparam real BC_PERIOD = 80.0;
  localparam int  MARCH_CYCLES = 5132;
  localparam int  PORT_CYCLES = 2566;

  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS  = 12'h041;
  localparam int          STATUS_BIST_BUSY  = 8;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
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
  logic        tck = 1'b0;
  logic        tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtmr #(
    .P(2)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_data    (64'd0),
    .rx_valid   (1'b0),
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
    .fec_pwr_ok (1'b0),
    .tck        (tck),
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
    if (errors <= 30) begin
      $display("FAIL: %s (at %0.1f us)", text, $realtime / 1000.0);
    end
  endfunction

  // Start the clocks at random phases
  initial begin
    real tx_phase;
    real bc_phase;
    tx_phase = 0.1 + $urandom_range(6000) / 1000.0;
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

  // Probes that time the tx resets against the two port runs
  wire a_busy = dut.u_txbuf.a_busy;
  wire b_busy = dut.u_txbuf.b_busy;
  wire sequence_running = dut.u_txbuf.bist_running;

  // Check that the two ports never run together
  bit overlap = 1'b0;

  always @(posedge tx_clk) begin
    if (a_busy === 1'b1 && b_busy === 1'b1 && !overlap) begin
      fail("port B BIST starts while port A's is busy");
    end
    overlap <= (a_busy === 1'b1 && b_busy === 1'b1);
  end

  // Register access: request until reg_ack, dropped in the cycle after it
  real ack_time;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles;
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
      if (cycles > 40) begin
        fail($sformatf("no reg_ack for 0x%03h", addr));
        break;
      end
    end
    ack_time = $realtime;
    value = reg_rdata;
    @(negedge bc_clk);
    reg_req = 1'b0;
    @(negedge bc_clk);
  endtask

  // Pulse tx_rst_n for five tx_clk cycles
  task automatic tx_reset(input string label);
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (5) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    $display("txbuf_bist: %s, tx reset of 5 cycles at %0.1f us", label, $realtime / 1000.0);
  endtask

  // Write BIST_CONTROL and return the time of its reg_ack
  task automatic start_bist(input string label, output real started);
    logic [31:0] unused;
    access(1'b1, ADDR_BIST_CONTROL, 32'h1, unused);
    started = ack_time;
    $display("txbuf_bist: %s, BIST_CONTROL written at %0.1f us", label, started / 1000.0);
  endtask

  // Read BIST_STATUS until STATUS.bist_busy has fallen and 20 us more have
  // passed. Return the last BIST_STATUS and the time at which its
  // transmit-buffer done bits first read 0xF after reading anything else
  // (negative if never), since the done bits of the last run stay until
  // port B starts.
  task automatic follow(input string label, input real since, output logic [31:0] last,
                        output real done_at);
    logic [31:0] status;
    logic [31:0] value;
    real idle_at;
    bit  cleared;
    done_at = -1.0;
    idle_at = -1.0;
    cleared = 1'b0;
    forever begin
      access(1'b0, ADDR_BIST_STATUS, '0, value);
      last = value;
      if (value[7:4] != 4'hF) begin
        cleared = 1'b1;
      end else if (cleared && done_at < 0.0) begin
        done_at = ack_time;
      end
      access(1'b0, ADDR_STATUS, '0, status);
      if (status[STATUS_BIST_BUSY] === 1'b0 && idle_at < 0.0) begin
        idle_at = $realtime;
      end
      if (idle_at >= 0.0 && $realtime > idle_at + 20000.0) begin
        break;
      end
      if ($realtime > since + 1.0e6) begin
        fail($sformatf("%s: STATUS.bist_busy still 1 after 1 ms", label));
        break;
      end
    end
    $display("txbuf_bist: %s, BIST_STATUS 0x%08h, bist_busy low at %0.1f us", label, last,
             idle_at / 1000.0);
  endtask

  // Check a run that must end with the transmit buffer tested and passing,
  // port B done a March C- on both ports after the start
  task automatic expect_pass(input string label, input real started, input logic [31:0] last,
                             input real done_at);
    real cycles;
    if (last[7:4] !== 4'hF || last[23:20] !== 4'h0) begin
      fail($sformatf("%s: transmit-buffer done 0x%h, fail 0x%h, expected done 0xF and fail 0", label,
                     last[7:4], last[23:20]));
    end
    if (last[9:8] !== 2'b11 || last[25:24] !== 2'b00) begin
      fail($sformatf("%s: queue done %b, fail %b", label, last[9:8], last[25:24]));
    end
    if (done_at < 0.0) begin
      fail($sformatf("%s: transmit-buffer done bits did not fall and rise again", label));
      return;
    end
    cycles = (done_at - started) / CORE_PERIOD;
    $display("txbuf_bist: %s, transmit-buffer done after %0.0f cycles", label, cycles);
    if (cycles < MARCH_CYCLES || cycles > MARCH_CYCLES + 3000.0 / CORE_PERIOD) begin
      fail($sformatf("%s: transmit-buffer done after %0.0f cycles, port A then port B takes %0d", label,
                     cycles, MARCH_CYCLES));
    end
  endtask

  initial begin
    logic [31:0] last;
    logic [31:0] value;
    real started;
    real done_at;
    real reset_at;

    // Release the resets apart, FEC domain off
    #1.0;
    repeat (3) @(posedge bc_clk);
    #($urandom_range(5000) / 100.0);
    core_rst_n = 1'b1;
    #($urandom_range(5000) / 100.0);
    tx_rst_n = 1'b1;
    #($urandom_range(5000) / 100.0);
    bc_rst_n = 1'b1;
    repeat (20) @(negedge bc_clk);

    // Run once with no reset
    start_bist("normal run", started);
    follow("normal run", started, last, done_at);
    expect_pass("normal run", started, last, done_at);

    // Reset tx 1,000 cycles into port B's run
    fork
      start_bist("tx reset in port B", started);
      @(posedge b_busy);
    join
    repeat (1000) @(posedge tx_clk);
    if (b_busy !== 1'b1) begin
      fail("tx reset in port B: port B is not running 1,000 cycles after its start");
    end
    tx_reset("tx reset in port B");
    reset_at = $realtime;
    follow("tx reset in port B", started, last, done_at);
    if (done_at >= 0.0) begin
      fail($sformatf("tx reset in port B: transmit-buffer done bits read 0xF %0.1f us (%0.0f tx cycles) after the reset, port B started again",
                     (done_at - reset_at) / 1000.0, (done_at - reset_at) / CORE_PERIOD));
    end
    if (last[7:4] !== 4'h0 || last[23:20] !== 4'h0) begin
      fail($sformatf("tx reset in port B: transmit-buffer done 0x%h, fail 0x%h at the end, expected 0",
                     last[7:4], last[23:20]));
    end

    // Run normally after it
    start_bist("run after the port B reset", started);
    follow("run after the port B reset", started, last, done_at);
    expect_pass("run after the port B reset", started, last, done_at);

    // Reset tx between runs, which clears the done bits until the next start
    tx_reset("tx reset between runs");
    repeat (2 * PORT_CYCLES) @(posedge tx_clk);
    access(1'b0, ADDR_BIST_STATUS, '0, value);
    if (value[7:4] !== 4'h0 || value[23:20] !== 4'h0) begin
      fail($sformatf("tx reset between runs: transmit-buffer done 0x%h, fail 0x%h, expected 0",
                     value[7:4], value[23:20]));
    end
    if (b_busy !== 1'b0) begin
      fail("tx reset between runs: port B BIST started with no request");
    end

    // Reset tx 1,000 cycles into port A's run, port B still runs after it
    fork
      start_bist("tx reset in port A", started);
      @(posedge a_busy);
    join
    repeat (1000) @(posedge core_clk);
    tx_reset("tx reset in port A");
    follow("tx reset in port A", started, last, done_at);
    expect_pass("tx reset in port A", started, last, done_at);

    // Release a tx reset as the next run's sequence starts, while port A's
    // done is still 1 from the last run
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    fork
      start_bist("tx reset released in the lead-in", started);
      begin
        @(posedge sequence_running);
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
        $display("txbuf_bist: tx reset released at %0.1f us", $realtime / 1000.0);
      end
    join
    follow("tx reset released in the lead-in", started, last, done_at);
    expect_pass("tx reset released in the lead-in", started, last, done_at);

    if (errors == 0) begin
      $display("PASS: txbuf_bist");
    end else begin
      $display("FAIL: txbuf_bist, %0d errors", errors);
      $fatal(1, "txbuf_bist failed");
    end
    $finish;
  end

  initial begin
    #8ms;
    $display("FAIL: txbuf_bist timed out");
    $fatal(1, "timeout");
  end

endmodule
