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
  logic listening;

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

  // Acknowledge every toggle. While the source is in reset, and in the first
  // cycle after either reset, take it without data: that ends a transfer cut
  // short by the reset, and ignores the toggle that the synchronizer fills
  // with.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      listening <= 1'b0;
    end else begin
      ack_toggle <= toggle_sync;
      listening <= source_ready;
    end
  end

  // Capture the held copy, which is static while the toggle is in flight.
  // The copy is loaded by an enable, not a clock gate: a gated branch here
  // put these registers, which lie on port paths, over the clock skew limit
  logic capture;

  assign capture = listening && source_ready && toggle_sync != ack_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= RESET_VALUE;
      loaded <= 1'b0;
    end else if (capture) begin
      data <= hold_data;
      loaded <= 1'b1;
    end
  end

  // Ask for a reload from reset, and while the source is in reset, until a
  // transfer is captured. It is a level, not a toggle, so that a reset
  // shorter than a source cycle cannot hide it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else if (!source_ready) begin
      reload <= 1'b1;
    end else if (capture) begin
      reload <= 1'b0;
    end
  end

endmodule
