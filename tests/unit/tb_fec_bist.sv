// Delay buffer BIST testbench

`timescale 1ns / 1ps

module tb_fec_bist;

  import rtmr_pkg::*;

  parameter int P = 2;

  // March C- schedule, in rising edges after the edge that takes the start
  // pulse. The macro takes access k of a port at FIRST_ACCESS + k, and the
  // compare of a read sets fail COMPARE_DELAY edges after the macro took it.
  localparam int FIRST_ACCESS = 5;
  localparam int PORT_CYCLES = 2566;
  localparam int DONE_EDGE = 2 * PORT_CYCLES;
  localparam int COMPARE_DELAY = 2;
  localparam int ELEMENT_START [6] = '{0, 256, 768, 1280, 1792, 2304};

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       bist_start = 1'b0;
  logic [63:0] out_word;
  logic       out_valid;
  logic       stat_valid;
  logic [5:0] stat_corrected;
  logic [2:0] stat_uncorrectable;
  logic       bist_done;
  logic [3:0] bist_fail;

  always #5 clk = !clk;

  rtmr_fec #(
    .P(P)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .in_word           (64'd0),
    .in_valid          (1'b0),
    .in_first          (1'b0),
    .cfg_hop_rewrite   (1'b1),
    .bist_start        (bist_start),
    .out_word          (out_word),
    .out_valid         (out_valid),
    .stat_valid        (stat_valid),
    .stat_corrected    (stat_corrected),
    .stat_uncorrectable(stat_uncorrectable),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // Rising edges, counted from the start of the simulation
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Each macro's BIST port enables, as the macro sees them
  logic [3:0] a_bist_en;
  logic [3:0] b_bist_en;

  assign a_bist_en = {dut.u_lane3.u_delay.u_ram.u_macro.A_BIST_EN, dut.u_lane2.u_delay.u_ram.u_macro.A_BIST_EN,
                      dut.u_lane1.u_delay.u_ram.u_macro.A_BIST_EN, dut.u_lane0.u_delay.u_ram.u_macro.A_BIST_EN};
  assign b_bist_en = {dut.u_lane3.u_delay.u_ram.u_macro.B_BIST_EN, dut.u_lane2.u_delay.u_ram.u_macro.B_BIST_EN,
                      dut.u_lane1.u_delay.u_ram.u_macro.B_BIST_EN, dut.u_lane0.u_delay.u_ram.u_macro.B_BIST_EN};

  // Re-encode branch clock edges of all four lanes
  int reencode_edges = 0;

  always @(posedge dut.u_lane0.reencode_clk) reencode_edges++;
  always @(posedge dut.u_lane1.reencode_clk) reencode_edges++;
  always @(posedge dut.u_lane2.reencode_clk) reencode_edges++;
  always @(posedge dut.u_lane3.reencode_clk) reencode_edges++;

  // Stuck cell: the model writes its array on the rising edge, so putting
  // the bit back on both edges makes every read of the word see it. The
  // cell is stuck only while the chosen port is under test, which shows
  // that port's read path alone.
  logic       cell_on = 1'b0;
  int         cell_lane;
  logic       cell_port_b;
  int         cell_addr;
  int         cell_bit;
  logic       cell_value;

  always @(clk) begin
    if (cell_on && (cell_port_b ? b_bist_en[cell_lane] : a_bist_en[cell_lane])) begin
      case (cell_lane)
        0: dut.u_lane0.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[cell_addr][cell_bit] = cell_value;
        1: dut.u_lane1.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[cell_addr][cell_bit] = cell_value;
        2: dut.u_lane2.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[cell_addr][cell_bit] = cell_value;
        default: dut.u_lane3.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[cell_addr][cell_bit] = cell_value;
      endcase
    end
  end

  // Flip one bit of a word once, from a testbench process
  task automatic flip_cell(int lane, int addr, int bit_index);
    case (lane)
      0: dut.u_lane0.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr][bit_index] ^= 1'b1;
      1: dut.u_lane1.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr][bit_index] ^= 1'b1;
      2: dut.u_lane2.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr][bit_index] ^= 1'b1;
      default: dut.u_lane3.u_delay.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr][bit_index] ^= 1'b1;
    endcase
  endtask

  // Stuck output pin: one bit of A_DOUT or B_DOUT forced, a bit of its own for each pin
  task automatic force_pin(int lane, logic port_b, logic value);
    case ({lane[1:0], port_b})
      3'b000: if (value) force dut.u_lane0.u_delay.u_ram.u_macro.A_DOUT[1] = 1'b1;
              else force dut.u_lane0.u_delay.u_ram.u_macro.A_DOUT[1] = 1'b0;
      3'b001: if (value) force dut.u_lane0.u_delay.u_ram.u_macro.B_DOUT[14] = 1'b1;
              else force dut.u_lane0.u_delay.u_ram.u_macro.B_DOUT[14] = 1'b0;
      3'b010: if (value) force dut.u_lane1.u_delay.u_ram.u_macro.A_DOUT[6] = 1'b1;
              else force dut.u_lane1.u_delay.u_ram.u_macro.A_DOUT[6] = 1'b0;
      3'b011: if (value) force dut.u_lane1.u_delay.u_ram.u_macro.B_DOUT[9] = 1'b1;
              else force dut.u_lane1.u_delay.u_ram.u_macro.B_DOUT[9] = 1'b0;
      3'b100: if (value) force dut.u_lane2.u_delay.u_ram.u_macro.A_DOUT[10] = 1'b1;
              else force dut.u_lane2.u_delay.u_ram.u_macro.A_DOUT[10] = 1'b0;
      3'b101: if (value) force dut.u_lane2.u_delay.u_ram.u_macro.B_DOUT[0] = 1'b1;
              else force dut.u_lane2.u_delay.u_ram.u_macro.B_DOUT[0] = 1'b0;
      3'b110: if (value) force dut.u_lane3.u_delay.u_ram.u_macro.A_DOUT[15] = 1'b1;
              else force dut.u_lane3.u_delay.u_ram.u_macro.A_DOUT[15] = 1'b0;
      default: if (value) force dut.u_lane3.u_delay.u_ram.u_macro.B_DOUT[7] = 1'b1;
               else force dut.u_lane3.u_delay.u_ram.u_macro.B_DOUT[7] = 1'b0;
    endcase
  endtask

  task automatic release_pins();
    release dut.u_lane0.u_delay.u_ram.u_macro.A_DOUT[1];
    release dut.u_lane0.u_delay.u_ram.u_macro.B_DOUT[14];
    release dut.u_lane1.u_delay.u_ram.u_macro.A_DOUT[6];
    release dut.u_lane1.u_delay.u_ram.u_macro.B_DOUT[9];
    release dut.u_lane2.u_delay.u_ram.u_macro.A_DOUT[10];
    release dut.u_lane2.u_delay.u_ram.u_macro.B_DOUT[0];
    release dut.u_lane3.u_delay.u_ram.u_macro.A_DOUT[15];
    release dut.u_lane3.u_delay.u_ram.u_macro.B_DOUT[7];
  endtask

  // Edge at which the macro takes the first read of a word that shows a
  // stuck value: a stuck 1 in the first r0 (element 1, up), a stuck 0 in
  // the first r1 (element 2, up)
  function automatic int first_bad_read(logic port_b, int addr, logic value);
    return (port_b ? PORT_CYCLES : 0) + FIRST_ACCESS + ELEMENT_START[value ? 1 : 2] + 2 * addr;
  endfunction

  // One BIST run, checked edge by edge. fail_edge is the edge at which
  // expected_fail must rise, counted like done from the start.
  int errors = 0;
  int runs = 0;

  task automatic run_bist(string name, logic [3:0] expected_fail, int fail_edge,
                          int flip_lane = -1, logic flip_port_b = 1'b0, int flip_addr = 0);
    int start_edge;
    int done_edge;
    int rise_edge;
    int edges_at_done;
    logic [3:0] fail_seen;
    runs++;

    // Start pulse, taken by the next rising edge
    @(negedge clk);
    bist_start = 1'b1;
    start_edge = edges + 1;
    @(negedge clk);
    bist_start = 1'b0;
    if (bist_done !== 1'b0 || bist_fail !== 4'd0) begin
      $display("FAIL: %s: done %b fail %b after the start, expected both cleared", name, bist_done, bist_fail);
      errors++;
    end

    // Follow done and fail until done, at most two edges late
    done_edge = -1;
    rise_edge = -1;
    fail_seen = 4'd0;
    while (done_edge < 0 && edges - start_edge <= DONE_EDGE + 2) begin
      @(negedge clk);
      if (flip_lane >= 0 && edges - start_edge == (flip_port_b ? PORT_CYCLES : 0) + FIRST_ACCESS + ELEMENT_START[5] - 1) begin
        flip_cell(flip_lane, flip_addr, 4);
      end
      if (bist_fail !== fail_seen) begin
        if (fail_seen == 4'd0) begin
          rise_edge = edges - start_edge;
        end
        if ((bist_fail & ~expected_fail) != 4'd0 || (fail_seen & ~bist_fail) != 4'd0) begin
          $display("FAIL: %s: fail %b at edge %0d, expected %b", name, bist_fail, edges - start_edge, expected_fail);
          errors++;
        end
        fail_seen = bist_fail;
      end
      if (bist_done === 1'b1) begin
        done_edge = edges - start_edge;
      end
    end
    $display("fec_bist: %s: done at edge %0d, fail %b from edge %0d", name, done_edge, bist_fail, rise_edge);

    if (done_edge != DONE_EDGE) begin
      $display("FAIL: %s: done at edge %0d, expected %0d", name, done_edge, DONE_EDGE);
      errors++;
    end
    if (bist_fail !== expected_fail) begin
      $display("FAIL: %s: fail %b at done, expected %b", name, bist_fail, expected_fail);
      errors++;
    end
    if (expected_fail != 4'd0 && rise_edge != fail_edge) begin
      $display("FAIL: %s: fail rose at edge %0d, expected %0d", name, rise_edge, fail_edge);
      errors++;
    end
    if (dut.bist_busy !== 1'b0) begin
      $display("FAIL: %s: busy still set at done", name);
      errors++;
    end

    // Results stay, and the re-encode clocks stop with no traffic
    edges_at_done = reencode_edges;
    repeat (20) @(negedge clk);
    if (bist_done !== 1'b1 || bist_fail !== expected_fail) begin
      $display("FAIL: %s: done %b fail %b not held after done", name, bist_done, bist_fail);
      errors++;
    end
    if (reencode_edges != edges_at_done) begin
      $display("FAIL: %s: %0d re-encode clock edges in the 20 cycles after done", name,
               reencode_edges - edges_at_done);
      errors++;
    end
  endtask

  initial begin
    int lane;
    logic port_b;
    logic value;
    int addr;
    $display("fec_bist: P = %0d, March C- on port A then port B of the four delay SRAMs", P);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 4'd0) begin
      $display("FAIL: done %b fail %b after reset", bist_done, bist_fail);
      errors++;
    end

    run_bist("clean macros", 4'd0, 0);

    // One output pin of each port stuck, at 1 and at 0 in turn
    for (int fault = 0; fault < 8; fault++) begin
      lane = fault / 2;
      port_b = fault[0];
      value = fault[0] ^ lane[0];
      $display("fec_bist: lane %0d %s_DOUT bit stuck at %b", lane, port_b ? "B" : "A", value);
      force_pin(lane, port_b, value);
      run_bist($sformatf("lane %0d port %s pin stuck at %b", lane, port_b ? "B" : "A", value),
               4'(1 << lane), first_bad_read(port_b, 0, value) + COMPARE_DELAY);
      release_pins();
    end

    // One cell stuck while one port is under test
    for (int fault = 0; fault < 8; fault++) begin
      lane = fault % 4;
      port_b = (fault >= 4);
      value = !fault[0];
      addr = 37 + 61 * fault;
      cell_lane = lane;
      cell_port_b = port_b;
      cell_addr = addr % 256;
      cell_bit = (3 * fault + 2) % 16;
      cell_value = value;
      $display("fec_bist: lane %0d word %0d bit %0d stuck at %b while port %s is under test",
               lane, cell_addr, cell_bit, value, port_b ? "B" : "A");
      cell_on = 1'b1;
      run_bist($sformatf("lane %0d port %s cell stuck at %b", lane, port_b ? "B" : "A", value),
               4'(1 << lane), first_bad_read(port_b, cell_addr, value) + COMPARE_DELAY);
      cell_on = 1'b0;
    end

    // A bit flipped ahead of the last element, which reads on every cycle,
    // so only the read register of that cycle holds the bad word. Port B's
    // last read is of word 255, compared at the edge of done.
    $display("fec_bist: lane 3 word 0 flipped before the last element of port A");
    run_bist("lane 3 first read of port A's last element", 4'b1000,
             FIRST_ACCESS + ELEMENT_START[5] + COMPARE_DELAY, 3, 1'b0, 0);
    $display("fec_bist: lane 0 word 128 flipped before the last element of port A");
    run_bist("lane 0 read of port A's last element", 4'b0001,
             FIRST_ACCESS + ELEMENT_START[5] + 128 + COMPARE_DELAY, 0, 1'b0, 128);
    $display("fec_bist: lane 1 word 0 flipped before the last element of port B");
    run_bist("lane 1 first read of port B's last element", 4'b0010,
             PORT_CYCLES + FIRST_ACCESS + ELEMENT_START[5] + COMPARE_DELAY, 1, 1'b1, 0);
    $display("fec_bist: lane 2 word 255 flipped before the last element of port B");
    run_bist("lane 2 last read of port B", 4'b0100, DONE_EDGE, 2, 1'b1, 255);

    // A clean run clears the results again
    run_bist("clean rerun", 4'd0, 0);

    if (errors == 0) begin
      $display("PASS: fec_bist, %0d runs", runs);
    end else begin
      $display("FAIL: fec_bist, %0d errors in %0d runs", errors, runs);
      $fatal(1, "fec_bist failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: fec_bist timed out");
    $fatal(1, "timeout");
  end

endmodule
