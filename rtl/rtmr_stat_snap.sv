// Event counters with snapshot

module rtmr_stat_snap #(
  parameter int COUNTERS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [COUNTERS*6-1:0]  increment,
  input  logic                   snap_toggle,
  output logic                   ack_toggle,
  output logic [COUNTERS*16-1:0] snapshot
);

  logic [COUNTERS*16-1:0] count;
  logic toggle_sync;
  logic toggle_seen;
  logic [2:0] settle;
  logic take;
  logic count_clk;
  logic snapshot_clk;

  // Count events, wrapping at 16 bits, clocked only on an event
  rtmr_clock_gate u_count_gate (
    .clk      (clk),
    .enable   ((|increment) || !rst_n),
    .test_mode(test_mode),
    .gclk     (count_clk)
  );

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index*16 +: 16] <= 16'd0;
      end else begin
        count[index*16 +: 16] <= count[index*16 +: 16] + {10'd0, increment[index*6 +: 6]};
      end
    end
  end

  // Synchronize the snapshot request
  rtmr_sync u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (snap_toggle),
    .out  (toggle_sync)
  );

  // Take the request state as found for three cycles after reset, so that a
  // toggle left over from before the reset is acknowledged without a copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'b000;
      toggle_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      toggle_seen <= toggle_sync;
      ack_toggle <= toggle_sync;
    end
  end

  assign take = settle[2] && (toggle_sync != toggle_seen);

  // Copy all counters at once
  rtmr_clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (take || !rst_n),
    .test_mode(test_mode),
    .gclk     (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= count;
    end
  end

endmodule
