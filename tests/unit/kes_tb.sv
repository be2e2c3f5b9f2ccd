// Key-equation solver testbench

module kes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtmr_pkg::*;

  parameter int P = 2;
  localparam int LANES = 4;
  localparam int MAX_CASES = 64;
  localparam int LINE_BITS = (CODE_SYMBOLS + 2) * 8;
  localparam int EXPECTED_BYTES = 18;

  logic              clk;
  logic              rst_n;
  logic              start;
  logic [4*16*8-1:0] syndromes;
  logic              done;
  logic [4*9*8-1:0]  lambda;
  logic [4*8*8-1:0]  omega;

  logic [4*16*8-1:0]               syndrome_file [MAX_CASES];
  logic [LANES*EXPECTED_BYTES*8-1:0] expected_file [MAX_CASES];
  logic [LINE_BITS-1:0]            error_file [MAX_CASES*LANES];
  logic [31:0]                     count [1];

  int     done_count;
  int     failures;
  longint cycle;
  longint start_cycle [$];
  int     lane_failures [LANES];
  int     lane_verdicts [LANES];

  rtmr_kes u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .syndromes (syndromes),
    .done      (done),
    .lambda    (lambda),
    .omega     (omega)
  );

  // Search every lane as soon as the solver is done
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic           err_valid;
    logic [P*8-1:0] err_value;
    logic           verdict_valid;
    logic           uncorrectable;
    logic [3:0]     corrected;

    rtmr_chien_forney #(.P(P)) u_search (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (done),
      .lambda        (lambda[k*72 +: 72]),
      .omega         (omega[k*64 +: 64]),
      .err_valid     (err_valid),
      .err_value     (err_value),
      .verdict_valid (verdict_valid),
      .uncorrectable (uncorrectable),
      .corrected     (corrected)
    );

    chien_forney_checker #(.P(P), .LANE(k)) u_check (
      .clk           (clk),
      .start         (done),
      .label         (done_count),
      .expected      (error_file[done_count*LANES+k]),
      .err_valid     (err_valid),
      .err_value     (err_value),
      .verdict_valid (verdict_valid),
      .uncorrectable (uncorrectable),
      .corrected     (corrected),
      .failures      (lane_failures[k]),
      .verdicts      (lane_verdicts[k])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 7; i >= 0; i--) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1D : 8'h00);
      if (b[i]) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  // Compare one lane with the model, which gives Lambda with Lambda_0 = 1
  task automatic check_lane(input int n, input int k);
    logic [EXPECTED_BYTES*8-1:0] want;
    logic [7:0] scale;
    logic [7:0] got;
    want = expected_file[n][k*EXPECTED_BYTES*8 +: EXPECTED_BYTES*8];
    scale = lambda[k*72 +: 8];
    if (want[17*8]) begin
      if (lambda[k*72 +: 72] !== '0) begin
        failures++;
        $display("FAIL block %0d lane %0d: lambda %h, expected zero for a failed solve",
                 n, k, lambda[k*72 +: 72]);
      end
      return;
    end
    if (scale === 8'h00 || $isunknown(scale)) begin
      failures++;
      $display("FAIL block %0d lane %0d: lambda_0 is %h", n, k, scale);
      return;
    end
    for (int j = 0; j < 9; j++) begin
      got = lambda[(k*9+j)*8 +: 8];
      if (got !== multiply(scale, want[j*8 +: 8])) begin
        failures++;
        $display("FAIL block %0d lane %0d: lambda_%0d %h, expected %h", n, k, j, got,
                 multiply(scale, want[j*8 +: 8]));
      end
    end
    for (int j = 0; j < 8; j++) begin
      got = omega[(k*8+j)*8 +: 8];
      if (got !== multiply(scale, want[(9+j)*8 +: 8])) begin
        failures++;
        $display("FAIL block %0d lane %0d: omega_%0d %h, expected %h", n, k, j, got,
                 multiply(scale, want[(9+j)*8 +: 8]));
      end
    end
  endtask

  // Check the solver at the rising edge, and that its results hold from
  // done until the next start, by when the search has taken them
  logic [4*9*8-1:0] lambda_before;
  logic [4*8*8-1:0] omega_before;
  longint           launched;
  bit               holding;

  always @(posedge clk) begin
    if (start) begin
      start_cycle.push_back(cycle);
    end
    if (done === 1'b1) begin
      if (start_cycle.size() == 0) begin
        failures++;
        $display("FAIL done without a start");
      end else begin
        launched = start_cycle.pop_front();
        if (cycle != launched + KES_LATENCY) begin
          failures++;
          $display("FAIL block %0d: done %0d cycles after start, expected %0d", done_count,
                   cycle - launched, KES_LATENCY);
        end
      end
      for (int k = 0; k < LANES; k++) begin
        check_lane(done_count, k);
      end
      $display("block %2d: solver results match", done_count);
      done_count <= done_count + 1;
    end else if (done !== 1'b0) begin
      failures++;
      $display("FAIL done unknown");
    end else if (holding && (lambda !== lambda_before || omega !== omega_before)) begin
      failures++;
      $display("FAIL block %0d: results changed before the next start", done_count);
    end
    if (done === 1'b1) begin
      holding = 1'b1;
    end else if (start) begin
      holding = 1'b0;
    end
    lambda_before = lambda;
    omega_before = omega;
    cycle++;
  end

  // Start a block every 120 cycles and sometimes later
  int lane_failure_sum;
  int lane_verdict_sum;

  initial begin
    $readmemh("kes_count.hex", count);
    $readmemh("kes_syndromes.hex", syndrome_file);
    $readmemh("kes_expected.hex", expected_file);
    $readmemh("kes_errors.hex", error_file);
    $display("kes_tb: P = %0d, %0d blocks", P, count[0]);

    failures = 0;
    done_count = 0;
    cycle = 0;
    rst_n = 1'b0;
    start = 1'b0;
    syndromes = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < int'(count[0]); n++) begin
      start = 1'b1;
      syndromes = syndrome_file[n];
      @(negedge clk);
      start = 1'b0;
      for (int w = 0; w < 16; w++) begin
        syndromes[w*32 +: 32] = $urandom;
      end
      repeat ((n % 4 == 3) ? 150 : 119) @(negedge clk);
    end
    repeat (KES_LATENCY + VERDICT_LATENCY + 4) @(negedge clk);

    lane_failure_sum = 0;
    lane_verdict_sum = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_failure_sum += lane_failures[k];
      lane_verdict_sum += lane_verdicts[k];
    end
    if (failures == 0 && lane_failure_sum == 0 && done_count == int'(count[0])
        && lane_verdict_sum == LANES * int'(count[0])) begin
      $display("kes_tb P = %0d: PASS (%0d blocks, %0d lane verdicts)", P, done_count,
               lane_verdict_sum);
      $finish;
    end else begin
      $display("kes_tb P = %0d: FAIL (%0d solver and %0d search failures, %0d blocks, %0d verdicts)",
               P, failures, lane_failure_sum, done_count, lane_verdict_sum);
      $fatal(1, "kes_tb failed");
    end
  end

endmodule
