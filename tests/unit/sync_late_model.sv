// Two-flop synchronizer with a random late cycle

// Stands in for rtl/rtmr_sync.sv in the unit tests. A bit whose input has
// changed since the last edge may keep its old value in the first stage for
// one more cycle, drawn independently for every bit and every change, as a
// metastable first stage can. An input that stands still, as when the
// synchronizer leaves reset, is taken at once. Only instances whose path
// holds the text given by +late_sync= do this (every instance without the
// plusarg); the others behave like the RTL.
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
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] previous;
  bit               random_late;
  int               late_cycles = 0;
  string            scope;
  string            path;

  // Pick the instances that draw late cycles
  initial begin
    path = $sformatf("%m");
    random_late = 1'b1;
    if ($value$plusargs("late_sync=%s", scope)) begin
      random_late = 1'b0;
      for (int start = 0; start + scope.len() <= path.len(); start++) begin
        if (path.substr(start, start + scope.len() - 1) == scope) begin
          random_late = 1'b1;
        end
      end
    end
  end

  // Follow the input through resets too
  always_ff @(posedge clk) begin
    previous <= in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      held <= '0;
    end else begin
      for (int index = 0; index < WIDTH; index++) begin
        if (random_late && in[index] != stage1[index] && in[index] != previous[index] && !held[index] &&
            $urandom_range(1) == 1) begin
          held[index] <= 1'b1;
        end else begin
          stage1[index] <= in[index];
          held[index] <= 1'b0;
        end
      end
      stage2 <= stage1;
    end
  end

  // Count and report the late cycles drawn
  always @(posedge clk) begin
    if (rst_n) begin
      late_cycles += $countones(held);
    end
  end

  final begin
    if (random_late) begin
      $display("late_sync: %0d late cycles in %s", late_cycles, path);
    end
  end

  assign out = stage2;

endmodule
