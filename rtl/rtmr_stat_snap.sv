// Event counters with snapshot

module rtmr_stat_snap #(
  parameter int COUNTERS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   src_rst_n,
  input  logic                   test_mode,
  input  logic [COUNTERS*6-1:0]  increment,
  input  logic                   snap_toggle,
  output logic                   ack_toggle,
  output logic [COUNTERS*16-1:0] snapshot
);

  logic [COUNTERS*16-1:0] count;
  logic shared_rst_n;
  logic toggle_sync;
  logic toggle_late;
  logic toggle_seen;
  logic source_ready;
  logic [3:0] settle;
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

  // Synchronize the snapshot request and the bc reset state
  rtmr_sync u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (snap_toggle),
    .out  (toggle_sync)
  );

  rtmr_sync u_source_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (src_rst_n),
    .out  (source_ready)
  );

  // Compare the request one cycle behind the bc reset state, so that the
  // toggle's fall at a bc reset always arrives after the reset and starts no
  // capture. While bc_clk is in reset the seen copy follows the toggle
  // without a copy, ready for the first SNAPSHOT after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_late <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      toggle_late <= toggle_sync;
      toggle_seen <= toggle_late;
    end
  end

  // Take the request state as found for four cycles after reset, so that a
  // toggle left over from before the reset is acknowledged without a copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'b0000;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign take = settle[3] && source_ready && (toggle_late != toggle_seen);

  // Reset the acknowledge and the snapshot only while the bc domain is in
  // reset too, as the register file resets the request toggle. A reset of
  // this domain alone leaves both as the register file last saw them, so
  // that a read never meets their clear. The pin rises asynchronously to clk
  // only while this domain is in reset, when both hold their values.
  assign shared_rst_n = rst_n || src_rst_n;

  // Acknowledge the request level from the end of the settle time
  always_ff @(posedge clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (settle[3]) begin
      ack_toggle <= toggle_late;
    end
  end

  // Copy all counters at once. The reset is left out of the enable, since
  // the bc reset state in it would reach the gate's latch unsynchronized,
  // and the flops clear without a clock.
  rtmr_clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (take),
    .test_mode(test_mode),
    .gclk     (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge shared_rst_n) begin
    if (!shared_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= count;
    end
  end

endmodule
