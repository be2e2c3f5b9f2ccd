// Memory BIST unit testbench

`timescale 1ns / 1ps

module tb_mbist;

  localparam int MACROS = 2;
  localparam int ACCESSES_PER_PORT = 256 + 4 * 512 + 256;
  localparam int FAULT_ADDR = 37;
  localparam int FAULT_BIT = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic start = 1'b0;
  logic busy;
  logic done;
  logic [MACROS-1:0] fail;
  logic port_b;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic [15:0] bist_din;
  logic [MACROS*16-1:0] bist_dout;
  logic [MACROS*16-1:0] a_dout;
  logic [MACROS*16-1:0] b_dout;
  logic a_bist_en;
  logic b_bist_en;

  int errors = 0;

  always #5 clk = !clk;

  rtmr_mbist #(
    .MACROS   (MACROS),
    .TWO_PORTS(1)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (busy),
    .done     (done),
    .fail     (fail),
    .port_b   (port_b),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout)
  );

  // Route the controller to the tested port of each macro
  assign a_bist_en = bist_en && !port_b;
  assign b_bist_en = bist_en && port_b;
  assign bist_dout = port_b ? b_dout : a_dout;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ram
    rtmr_sram_2p u_ram (
      .a_clk      (clk),
      .a_men      (1'b0),
      .a_wen      (1'b0),
      .a_ren      (1'b0),
      .a_addr     (8'd0),
      .a_din      (16'd0),
      .a_dout     (a_dout[macro*16 +: 16]),
      .a_bist_en  (a_bist_en),
      .a_bist_men (bist_men),
      .a_bist_wen (bist_wen),
      .a_bist_ren (bist_ren),
      .a_bist_addr(bist_addr),
      .a_bist_din (bist_din),
      .b_clk      (clk),
      .b_men      (1'b0),
      .b_wen      (1'b0),
      .b_ren      (1'b0),
      .b_addr     (8'd0),
      .b_din      (16'd0),
      .b_dout     (b_dout[macro*16 +: 16]),
      .b_bist_en  (b_bist_en),
      .b_bist_men (bist_men),
      .b_bist_wen (bist_wen),
      .b_bist_ren (bist_ren),
      .b_bist_addr(bist_addr),
      .b_bist_din (bist_din)
    );
  end

  // One-port controller on a third macro, started with the first
  logic        single_busy;
  logic        single_done;
  logic        single_fail;
  logic        single_port_b;
  logic        single_en;
  logic        single_men;
  logic        single_wen;
  logic        single_ren;
  logic [7:0]  single_addr;
  logic [15:0] single_din;
  logic [15:0] single_dout;
  int          single_accesses = 0;

  rtmr_mbist #(
    .MACROS   (1),
    .TWO_PORTS(0)
  ) dut_single (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (single_busy),
    .done     (single_done),
    .fail     (single_fail),
    .port_b   (single_port_b),
    .bist_en  (single_en),
    .bist_men (single_men),
    .bist_wen (single_wen),
    .bist_ren (single_ren),
    .bist_addr(single_addr),
    .bist_din (single_din),
    .bist_dout(single_dout)
  );

  rtmr_sram_2p u_single_ram (
    .a_clk      (clk),
    .a_men      (1'b0),
    .a_wen      (1'b0),
    .a_ren      (1'b0),
    .a_addr     (8'd0),
    .a_din      (16'd0),
    .a_dout     (single_dout),
    .a_bist_en  (single_en),
    .a_bist_men (single_men),
    .a_bist_wen (single_wen),
    .a_bist_ren (single_ren),
    .a_bist_addr(single_addr),
    .a_bist_din (single_din),
    .b_clk      (clk),
    .b_men      (1'b0),
    .b_wen      (1'b0),
    .b_ren      (1'b0),
    .b_addr     (8'd0),
    .b_din      (16'd0),
    .b_dout     (),
    .b_bist_en  (1'b0),
    .b_bist_men (1'b0),
    .b_bist_wen (1'b0),
    .b_bist_ren (1'b0),
    .b_bist_addr(8'd0),
    .b_bist_din (16'd0)
  );

  always @(posedge clk) begin
    if (rst_n && single_en && single_men) single_accesses <= single_accesses + 1;
    if (rst_n && single_port_b) begin
      $display("FAIL: one-port controller selected port B at %0t", $time);
      errors <= errors + 1;
    end
  end

  // Check the datasheet rule: no access on the edge before, at and after
  // the first edge that samples a new BIST_EN, per port
  logic [2:0] a_en_history = '0;
  logic [2:0] b_en_history = '0;
  logic [2:0] a_access_history = '0;
  logic [2:0] b_access_history = '0;
  int a_reads = 0;
  int a_writes = 0;
  int b_reads = 0;
  int b_writes = 0;

  always @(posedge clk) begin
    a_en_history <= {a_en_history[1:0], a_bist_en};
    b_en_history <= {b_en_history[1:0], b_bist_en};
    a_access_history <= {a_access_history[1:0], a_bist_en && bist_men};
    b_access_history <= {b_access_history[1:0], b_bist_en && bist_men};
    if (a_bist_en && bist_men && bist_ren) a_reads <= a_reads + 1;
    if (a_bist_en && bist_men && bist_wen) a_writes <= a_writes + 1;
    if (b_bist_en && bist_men && bist_ren) b_reads <= b_reads + 1;
    if (b_bist_en && bist_men && bist_wen) b_writes <= b_writes + 1;
    if (bist_men && bist_wen && bist_ren) begin
      $display("FAIL: write-through issued at %0t", $time);
      errors <= errors + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (a_en_history[1] != a_en_history[2] && (a_access_history != 3'b000)) begin
        $display("FAIL: port A access next to a BIST_EN change at %0t", $time);
        errors = errors + 1;
      end
      if (b_en_history[1] != b_en_history[2] && (b_access_history != 3'b000)) begin
        $display("FAIL: port B access next to a BIST_EN change at %0t", $time);
        errors = errors + 1;
      end
      if (a_bist_en && b_bist_en) begin
        $display("FAIL: both ports in BIST at %0t", $time);
        errors = errors + 1;
      end
    end
  end

  // Count cycles with busy but no BIST_EN
  int busy_lead = 0;

  always @(posedge clk) begin
    if (busy && !bist_en) begin
      busy_lead <= busy_lead + 1;
    end
    if (bist_en && !busy) begin
      $display("FAIL: bist_en without busy at %0t", $time);
      errors <= errors + 1;
    end
  end

  // Hold a faulty cell at its stuck value. The model writes its array on
  // the rising edge, so restoring the bit on every edge of the clock acts
  // like a stuck cell for each read.
  logic stuck_one = 1'b0;
  logic stuck_zero = 1'b0;

  always @(clk) begin
    if (stuck_one) begin
      g_ram[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDR][FAULT_BIT] = 1'b1;
    end
    if (stuck_zero) begin
      g_ram[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200][0] = 1'b0;
    end
  end

  // Flip one bit of word 0 once, just before the last element reads it.
  // That element reads on every cycle, so only the read register of that
  // cycle holds the bad word.
  logic flip_a = 1'b0;
  logic flip_b = 1'b0;

  always @(negedge clk) begin
    if (flip_a && a_reads + a_writes == ACCESSES_PER_PORT - 256) begin
      g_ram[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][9] ^= 1'b1;
      flip_a = 1'b0;
    end
    if (flip_b && b_reads + b_writes == ACCESSES_PER_PORT - 256) begin
      g_ram[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][12] ^= 1'b1;
      flip_b = 1'b0;
    end
  end

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run_and_check(input string name, input logic [MACROS-1:0] expected_fail);
    int cycles;
    a_reads = 0;
    a_writes = 0;
    single_accesses = 0;
    b_reads = 0;
    b_writes = 0;
    busy_lead = 0;
    pulse_start();
    if (!busy || done) begin
      $display("FAIL: %s: busy %b done %b after start", name, busy, done);
      errors = errors + 1;
    end

    // Start pulses while busy are ignored
    repeat (100) @(negedge clk);
    pulse_start();
    cycles = 0;
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    $display("%s: done after about %0d cycles, fail %b, port A %0d reads %0d writes, port B %0d reads %0d writes",
             name, cycles + 102, fail, a_reads, a_writes, b_reads, b_writes);
    if (!done || busy) begin
      $display("FAIL: %s: no done", name);
      errors = errors + 1;
    end
    if (fail !== expected_fail) begin
      $display("FAIL: %s: fail %b, expected %b", name, fail, expected_fail);
      errors = errors + 1;
    end
    if (a_reads != ACCESSES_PER_PORT / 2 || a_writes != ACCESSES_PER_PORT / 2 ||
        b_reads != ACCESSES_PER_PORT / 2 || b_writes != ACCESSES_PER_PORT / 2) begin
      $display("FAIL: %s: access counts differ from March C- (%0d reads and %0d writes a port)",
               name, ACCESSES_PER_PORT / 2, ACCESSES_PER_PORT / 2);
      errors = errors + 1;
    end

    // The one-port controller tests port A alone, in half the time
    if (!single_done || single_busy || single_fail !== 1'b0 || single_accesses != ACCESSES_PER_PORT) begin
      $display("FAIL: %s: one-port controller done %b fail %b after %0d accesses", name, single_done, single_fail, single_accesses);
      errors = errors + 1;
    end

    // Busy leads bist_en by two cycles, trails it by one, and stays up for
    // the three cycles between the ports
    if (busy_lead != 6) begin
      $display("FAIL: %s: busy without bist_en for %0d cycles, expected 6", name, busy_lead);
      errors = errors + 1;
    end

    // Results stay static after done
    repeat (20) @(negedge clk);
    if (!done || fail !== expected_fail || bist_en || bist_men) begin
      $display("FAIL: %s: results not held after done", name);
      errors = errors + 1;
    end
  endtask

  initial begin
    $display("mbist: two macros, March C- on port A then port B");
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (busy || done || fail != '0 || bist_en) begin
      $display("FAIL: outputs not idle after reset");
      errors = errors + 1;
    end

    run_and_check("good macros", 2'b00);

    // Stick one bit of macro 1 at 1
    $display("mbist: bit %0d of word %0d in macro 1 stuck at 1", FAULT_BIT, FAULT_ADDR);
    stuck_one = 1'b1;
    run_and_check("stuck-at-1 in macro 1", 2'b10);
    stuck_one = 1'b0;

    // Stick one bit of macro 0 at 0
    $display("mbist: bit 0 of word 200 in macro 0 stuck at 0");
    stuck_zero = 1'b1;
    run_and_check("stuck-at-0 in macro 0", 2'b01);
    stuck_zero = 1'b0;

    // Flip one bit before the last element of each port
    $display("mbist: bit 9 of word 0 in macro 0 flipped before the last element of port A");
    flip_a = 1'b1;
    run_and_check("flip before port A's last element", 2'b01);
    $display("mbist: bit 12 of word 0 in macro 1 flipped before the last element of port B");
    flip_b = 1'b1;
    run_and_check("flip before port B's last element", 2'b10);

    // A clean rerun clears the results
    run_and_check("rerun without faults", 2'b00);

    if (errors == 0) begin
      $display("PASS: mbist");
    end else begin
      $display("FAIL: mbist, %0d errors", errors);
      $fatal(1, "mbist failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: mbist timed out");
    $fatal(1, "timeout");
  end

endmodule
