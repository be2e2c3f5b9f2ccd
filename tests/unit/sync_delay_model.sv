// Two-flop synchronizer with a crossing delay
`timescale 1ns/1ps

// Stands in for rtl/rtmr_sync.sv in the latency test. The first stage of
// an instance whose path holds the text given by +delay_sync= sees its
// input +sync_delay_ns= late, as the clock-to-output of the source register
// and the wire into the flop make it on the layout. A clock edge inside the
// delay after an input change still takes the old value. The input must
// change at most once within the delay. Other instances behave like the RTL.
module rtmr_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] previous;
  real              delay = 0.0;
  real              changed_at = -1.0e9;
  real              value;
  string            scope;
  string            path;

  // Pick the delayed instances
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("delay_sync=%s", scope) && $value$plusargs("sync_delay_ns=%f", value)) begin
      for (int start = 0; start + scope.len() <= path.len(); start++) begin
        if (path.substr(start, start + scope.len() - 1) == scope) begin
          delay = value;
        end
      end
    end
  end

  // Note the last change and the value before it
  always @(in) begin
    previous = latest;
    latest = in;
    changed_at = $realtime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= ($realtime - changed_at < delay) ? previous : in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule
