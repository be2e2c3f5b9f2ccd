// Test access port unit testbench

`timescale 1ns / 1ps

module tb_tap;

  localparam logic [31:0] IDCODE_VALUE = 32'h1000_4D53;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] MBIST_START = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic rst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic bist_req;
  logic [9:0] bist_done = '0;
  logic [9:0] bist_fail = '0;

  always #20 tck = !tck;

  rtmr_reset_sync u_rst (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (1'b0),
    .rst_sync_n(rst_n)
  );

  rtmr_tap dut (
    .tck      (tck),
    .rst_n    (rst_n),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .bist_req (bist_req),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL: %s (at %0t)", text, $time);
    errors = errors + 1;
  endtask

  // TDO may change only just after a falling edge of TCK
  always @(tdo) begin
    if (rst_n === 1'b1 && tck !== 1'b0) fail("TDO changed while TCK was high");
  end

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift of width bits and back to Run-Test/Idle
  task automatic shift(input bit instruction, input logic [31:0] value, input int width, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    step(1'b1);
    if (instruction) step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < width; index++) begin
      clock(index == width - 1, value[index], bit_out);
      captured[index] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, input string name);
    logic [31:0] captured;
    shift(1, {28'd0, code}, 4, captured);
    if (captured[1:0] !== 2'b01 || captured[3:0] !== 4'b0101) begin
      fail($sformatf("IR capture 0x%h while loading %s, expected 0x5", captured[3:0], name));
    end
  endtask

  task automatic expect_dr(input logic [31:0] value, input int width, input logic [31:0] expected, input string name);
    logic [31:0] captured;
    logic [31:0] mask;
    shift(0, value, width, captured);
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
    if ((captured & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read 0x%h, expected 0x%h", name, captured & mask, expected & mask));
    end else begin
      $display("tap: %s: 0x%h", name, captured & mask);
    end
  endtask

  // bist_req changes only just after a rising edge of TCK, or in reset,
  // once the first reset has set it
  int request_rises = 0;
  bit reset_done = 1'b0;

  always @(bist_req) begin
    if (reset_done && rst_n === 1'b1 && tck !== 1'b1) fail("bist_req changed away from a rising edge of TCK");
    if (bist_req === 1'b1) request_rises = request_rises + 1;
  end

  // Count the rising edges of TCK that see bist_req high, from the edge that leaves Update-DR
  task automatic expect_request(input int cycles, input string name);
    int high;
    high = (bist_req === 1'b1) ? 1 : 0;
    repeat (8) begin
      @(posedge tck);
      #1;
      if (bist_req === 1'b1) high = high + 1;
    end
    if (high != cycles) fail($sformatf("%s: bist_req high for %0d TCK cycles, expected %0d", name, high, cycles));
    else $display("tap: %s: bist_req high for %0d TCK cycles", name, high);
  endtask

  logic [31:0] captured;
  logic unused;
  int rises_before;

  initial begin
    $display("tap: reset by trst_n");
    #1;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) @(negedge tck);
    if (tdo !== 1'b0 || bist_req !== 1'b0) fail("outputs not at reset values");
    reset_done = 1'b1;
    step(1'b0);

    // IDCODE is selected by reset
    expect_dr(32'h0, 32, IDCODE_VALUE, "IDCODE after trst_n");
    expect_dr(32'hFFFF_FFFF, 32, IDCODE_VALUE, "IDCODE read again");

    // IDCODE in two pieces through Pause-DR and Exit2-DR
    step(1'b1);
    step(1'b0);
    step(1'b0);
    captured = '0;
    for (int index = 0; index < 12; index++) begin
      clock(index == 11, 1'b0, unused);
      captured[index] = unused;
    end
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    for (int index = 12; index < 32; index++) begin
      clock(index == 31, 1'b0, unused);
      captured[index] = unused;
    end
    step(1'b1);
    step(1'b0);
    if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR read 0x%h", captured));
    else $display("tap: IDCODE through Pause-DR: 0x%h", captured);

    // BYPASS: one bit, captured 0, so the data comes out one bit late
    load_instruction(BYPASS, "BYPASS");
    expect_dr(32'h0000_B00D, 17, {15'd0, 16'hB00D, 1'b0}, "BYPASS delays by one bit");

    // Unused codes select BYPASS
    load_instruction(4'b0110, "an unused code");
    expect_dr(32'h0000_0005, 4, 32'h0000_000A, "unused code acts as BYPASS");
    load_instruction(4'b0000, "code 0000");
    expect_dr(32'h0000_0003, 3, 32'h0000_0006, "code 0000 acts as BYPASS");

    // MBIST_START raises the request for four cycles on an update with a 1
    load_instruction(MBIST_START, "MBIST_START");
    rises_before = request_rises;
    expect_dr(32'h0, 1, 32'h0, "MBIST_START written 0");
    expect_request(0, "MBIST_START written 0");
    expect_dr(32'h1, 1, 32'h0, "MBIST_START written 1");
    expect_request(4, "MBIST_START written 1");
    expect_dr(32'h1, 1, 32'h0, "MBIST_START written 1 again");
    expect_request(4, "MBIST_START written 1 again");
    if (request_rises != rises_before + 2) fail($sformatf("%0d request pulses for two starts", request_rises - rises_before));

    // trst_n during a request ends it at once
    expect_dr(32'h1, 1, 32'h0, "MBIST_START written 1 before trst_n");
    @(negedge tck);
    trst_n = 1'b0;
    #1;
    if (bist_req !== 1'b0) fail("trst_n did not end the BIST request");
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) @(negedge tck);
    step(1'b0);
    expect_request(0, "after trst_n");
    load_instruction(MBIST_START, "MBIST_START");
    expect_dr(32'h1, 1, 32'h0, "MBIST_START written 1 after trst_n");
    expect_request(4, "MBIST_START written 1 after trst_n");

    // MBIST_STATUS captures synchronized done and the fail flags of done macros
    load_instruction(MBIST_STATUS, "MBIST_STATUS");
    bist_fail = 10'b10_0000_0011;
    bist_done = 10'b11_1111_0001;
    repeat (4) @(negedge tck);
    expect_dr(32'h0, 20, {12'd0, 10'b10_0000_0001, 10'b11_1111_0001}, "MBIST_STATUS partly done");
    bist_done = 10'h3FF;
    repeat (4) @(negedge tck);
    expect_dr(32'h0, 20, {12'd0, 10'b10_0000_0011, 10'h3FF}, "MBIST_STATUS all done");

    // The instruction stays until changed
    expect_dr(32'h0, 20, {12'd0, 10'b10_0000_0011, 10'h3FF}, "MBIST_STATUS again");

    // Five TMS ones reach Test-Logic-Reset from anywhere and select IDCODE
    $display("tap: reset by TMS");
    load_instruction(BYPASS, "BYPASS");
    step(1'b1);
    step(1'b0);
    step(1'b0);
    repeat (5) step(1'b1);
    step(1'b0);
    expect_dr(32'h0, 32, IDCODE_VALUE, "IDCODE after five TMS ones");

    // trst_n in the middle of a shift
    load_instruction(BYPASS, "BYPASS");
    step(1'b1);
    step(1'b0);
    step(1'b0);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) @(negedge tck);
    tms = 1'b0;
    step(1'b0);
    expect_dr(32'h0, 32, IDCODE_VALUE, "IDCODE after trst_n in a shift");

    if (errors == 0) begin
      $display("PASS: tap");
    end else begin
      $display("FAIL: tap, %0d errors", errors);
      $fatal(1, "tap failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: tap timed out");
    $fatal(1, "timeout");
  end

endmodule
