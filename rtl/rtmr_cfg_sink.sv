// Configuration receiver in a destination clock

module rtmr_cfg_sink #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] hold_data,
  input  logic             hold_toggle,
  output logic             ack_toggle,
  output logic             reload,
  output logic [WIDTH-1:0] data,
  output logic             loaded
);

  logic toggle_sync;
  logic source_ready;
  logic toggle_seen;
  logic reload_needed;

  // Synchronize the request and the source reset
  rtmr_sync u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (hold_toggle),
    .out  (toggle_sync)
  );

  rtmr_sync u_source_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (src_rst_n),
    .out  (source_ready)
  );

  // Follow the request without taking data until a reload has been asked
  // for. Both synchronizers fill on the same edges, so the first cycle with
  // source_ready high also sees a valid toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      ack_toggle <= 1'b0;
      reload <= 1'b0;
      reload_needed <= 1'b1;
    end else if (!source_ready) begin
      toggle_seen <= toggle_sync;
      ack_toggle <= toggle_sync;
      reload_needed <= 1'b1;
    end else if (reload_needed) begin
      toggle_seen <= toggle_sync;
      ack_toggle <= toggle_sync;
      reload <= !reload;
      reload_needed <= 1'b0;
    end else if (toggle_sync != toggle_seen) begin
      toggle_seen <= toggle_sync;
      ack_toggle <= toggle_sync;
    end
  end

  // Capture the held copy, which is static while the toggle is in flight.
  // The copy is loaded by an enable, not a clock gate: a gated branch here
  // put these registers, which lie on port paths, over the clock skew limit
  logic capture;

  assign capture = source_ready && !reload_needed && toggle_sync != toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= RESET_VALUE;
      loaded <= 1'b0;
    end else if (capture) begin
      data <= hold_data;
      loaded <= 1'b1;
    end
  end

endmodule
