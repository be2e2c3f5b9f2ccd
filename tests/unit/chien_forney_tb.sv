// Chien and Forney testbench

module chien_forney_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtmr_pkg::*;

  parameter int P = 2;
  localparam int MAX_CASES = 64;
  localparam int LINE_BITS = (CODE_SYMBOLS + 2) * 8;

  logic           clk;
  logic           rst_n;
  logic           start;
  logic [9*8-1:0] lambda;
  logic [8*8-1:0] omega;
  logic           err_valid;
  logic [P*8-1:0] err_value;
  logic           verdict_valid;
  logic           uncorrectable;
  logic [3:0]     corrected;
  int             label;
  int             failures;
  int             verdicts;

  logic [17*8-1:0]    inputs [MAX_CASES];
  logic [LINE_BITS-1:0] errors [MAX_CASES];
  logic [31:0]        count [1];

  rtmr_chien_forney #(.P(P)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .lambda        (lambda),
    .omega         (omega),
    .err_valid     (err_valid),
    .err_value     (err_value),
    .verdict_valid (verdict_valid),
    .uncorrectable (uncorrectable),
    .corrected     (corrected)
  );

  chien_forney_checker #(.P(P), .LANE(0)) u_check (
    .clk           (clk),
    .start         (start),
    .label         (label),
    .expected      (errors[label]),
    .err_valid     (err_valid),
    .err_value     (err_value),
    .verdict_valid (verdict_valid),
    .uncorrectable (uncorrectable),
    .corrected     (corrected),
    .failures      (failures),
    .verdicts      (verdicts)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Start one search per case, 120 cycles apart and sometimes more
  initial begin
    $readmemh("chien_count.hex", count);
    $readmemh("chien_inputs.hex", inputs);
    $readmemh("chien_errors.hex", errors);
    $display("chien_forney_tb: P = %0d, %0d cases", P, count[0]);

    rst_n = 1'b0;
    start = 1'b0;
    label = 0;
    lambda = '0;
    omega = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < int'(count[0]); n++) begin
      label = n;
      start = 1'b1;
      {omega, lambda} = inputs[n];
      @(negedge clk);
      start = 1'b0;
      lambda = {$urandom, $urandom, $urandom};
      omega = {$urandom, $urandom};
      repeat ((n % 4 == 3) ? 140 : 119) @(negedge clk);
    end
    repeat (VERDICT_LATENCY + 4) @(negedge clk);

    if (failures == 0 && verdicts == int'(count[0])) begin
      $display("chien_forney_tb P = %0d: PASS (%0d verdicts)", P, verdicts);
      $finish;
    end else begin
      $display("chien_forney_tb P = %0d: FAIL (%0d failures, %0d of %0d verdicts)",
               P, failures, verdicts, count[0]);
      $fatal(1, "chien_forney_tb failed");
    end
  end

endmodule
