// Chien and Forney output checker

module chien_forney_checker
  import rtmr_pkg::*;
#(
  parameter int P = 2,
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          start,
  input  int                            label,
  input  logic [(CODE_SYMBOLS+2)*8-1:0] expected,
  input  logic                          err_valid,
  input  logic [P*8-1:0]                err_value,
  input  logic                          verdict_valid,
  input  logic                          uncorrectable,
  input  logic [3:0]                    corrected,
  output int                            failures,
  output int                            verdicts
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int                            label;
    longint                        start_cycle;
    logic [(CODE_SYMBOLS+2)*8-1:0] expected;
  } search_t;

  search_t    waiting_values [$];
  search_t    waiting_verdict [$];
  search_t    entry;
  search_t    collecting;
  search_t    judged;
  logic [7:0] seen [CODE_SYMBOLS];
  int         position;
  longint     cycle;
  longint     last_value_cycle;
  int         mismatches;

  initial begin
    failures = 0;
    verdicts = 0;
    position = 0;
    cycle = 0;
    last_value_cycle = -1;
  end

  task automatic fail(input int case_label, input string message);
    failures++;
    $display("FAIL lane %0d case %0d: %s", LANE, case_label, message);
  endtask

  // Sample as the design does, at the rising edge
  always @(posedge clk) begin
    if (start) begin
      entry.label = label;
      entry.start_cycle = cycle;
      entry.expected = expected;
      waiting_values.push_back(entry);
    end

    // Collect values and check their timing
    if (err_valid === 1'b1) begin
      if (position == 0) begin
        if (waiting_values.size() == 0) begin
          fail(label, "error values without a start");
        end else begin
          collecting = waiting_values.pop_front();
          if (cycle != collecting.start_cycle + CHIEN_LATENCY) begin
            fail(collecting.label, $sformatf("first values %0d cycles after start, expected %0d",
                           cycle - collecting.start_cycle, CHIEN_LATENCY));
          end
        end
      end else if (last_value_cycle != cycle - 1) begin
        fail(collecting.label, $sformatf("gap in error values at position %0d", position));
      end
      for (int i = 0; i < P; i++) begin
        seen[position + i] = err_value[i*8 +: 8];
      end
      position += P;
      last_value_cycle = cycle;

      // Compare the whole codeword
      if (position == CODE_SYMBOLS) begin
        mismatches = 0;
        for (int s = 0; s < CODE_SYMBOLS; s++) begin
          if (seen[s] !== collecting.expected[s*8 +: 8]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail(collecting.label, $sformatf("position %0d value %02h, expected %02h",
                             s, seen[s], collecting.expected[s*8 +: 8]));
            end
          end
        end
        waiting_verdict.push_back(collecting);
        position = 0;
      end
    end else if (err_valid !== 1'b0) begin
      fail(label, "err_valid unknown");
    end

    // Check the verdict
    if (verdict_valid === 1'b1) begin
      if (waiting_verdict.size() == 0) begin
        fail(label, "verdict without a finished search");
      end else begin
        judged = waiting_verdict.pop_front();
        verdicts++;
        if (cycle != judged.start_cycle + VERDICT_LATENCY) begin
          fail(judged.label, $sformatf("verdict %0d cycles after start, expected %0d",
                         cycle - judged.start_cycle, VERDICT_LATENCY));
        end
        if (uncorrectable !== judged.expected[CODE_SYMBOLS*8]) begin
          fail(judged.label, $sformatf("uncorrectable %b, expected %b", uncorrectable,
                         judged.expected[CODE_SYMBOLS*8]));
        end
        if (corrected !== judged.expected[(CODE_SYMBOLS+1)*8 +: 4]) begin
          fail(judged.label, $sformatf("corrected %0d, expected %0d", corrected,
                         judged.expected[(CODE_SYMBOLS+1)*8 +: 4]));
        end
        $display("lane %0d case %2d: %0d error values, %s", LANE, judged.label, corrected,
                 uncorrectable ? "uncorrectable" : "correctable");
      end
    end else if (verdict_valid !== 1'b0) begin
      fail(label, "verdict_valid unknown");
    end

    cycle++;
  end

endmodule
