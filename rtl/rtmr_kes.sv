// Key-equation solver

module rtmr_kes
  import rtmr_pkg::*;
  import rtmr_gf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [4*16*8-1:0] syndromes,
  output logic              done,
  // lambda is all zero when deg Lambda exceeds 8 or differs from the register length.
  // omega is the riBM evaluator: e = X^-16 omega(X^-1) / Lambda_odd(X^-1).
  output logic [4*9*8-1:0]  lambda,
  output logic [4*8*8-1:0]  omega
);

  localparam int LANES = 4;
  localparam int SYNDROMES = 2 * CORRECTABLE;
  localparam int CELLS = 3 * CORRECTABLE + 1;
  localparam int RESULT_BYTES = 2 * CORRECTABLE + 1;
  localparam int LAMBDA_BITS = (CORRECTABLE + 1) * 8;
  localparam int OMEGA_BITS = CORRECTABLE * 8;

  // Lane sequencing
  logic       busy;
  logic [4:0] iteration;
  logic [1:0] lane;
  logic       handover;
  logic       finish;
  logic       load;

  assign handover = busy && (iteration == 5'(SYNDROMES));
  assign finish = handover && (lane == 2'(LANES - 1));
  assign load = start || handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
      lane <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        iteration <= '0;
        lane <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (handover) begin
        iteration <= '0;
        lane <= lane + 2'd1;
      end else if (busy) begin
        iteration <= iteration + 5'd1;
      end
    end
  end

  // Waiting syndromes, then finished lanes. The last hand-over leaves the
  // slots as they are, so that they hold lanes 0 to 2 from done to the next
  // start, which comes at least BLOCK_WORDS cycles after the last one
  logic [LANES-2:0][RESULT_BYTES*8-1:0] slot;
  logic [RESULT_BYTES*8-1:0]            result;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 1; k < LANES; k++) begin
        slot[k-1] <= {8'h00, syndromes[k*SYNDROMES*8 +: SYNDROMES*8]};
      end
    end else if (handover && !finish) begin
      for (int k = 0; k < LANES - 2; k++) begin
        slot[k] <= slot[k+1];
      end
      slot[LANES-2] <= result;
    end
  end

  // Cell start values: syndromes, zeros, and a one in the top cell
  logic [SYNDROMES*8-1:0] source;
  logic [CELLS*8-1:0]     seed;

  assign source = start ? syndromes[SYNDROMES*8-1:0] : slot[0][SYNDROMES*8-1:0];
  assign seed = {8'h01, {(CELLS - SYNDROMES - 1) * 8{1'b0}}, source};

  // Processing cells
  logic [CELLS*8-1:0] delta;
  logic [(CELLS-1)*8:0] theta;
  logic [CELLS*8-1:0] theta_cells;
  logic [7:0]         gamma;
  logic signed [5:0]  order;
  logic [CELLS*8-1:0] delta_above;
  logic [CELLS*8-1:0] delta_next;
  logic               update;

  assign delta_above = {8'h00, delta[CELLS*8-1:8]};

  // The top cell of theta is only ever the seed's one or a zero shifted in,
  // so it keeps its lowest bit alone and the multiplier there is a gate
  assign theta_cells = {7'd0, theta};
  assign update = (delta[7:0] != 8'h00) && (order >= 0);

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      delta_next[i*8 +: 8] = gf_mul(gamma, delta_above[i*8 +: 8]) ^ gf_mul(delta[7:0], theta_cells[i*8 +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      delta <= seed;
      theta <= seed[(CELLS-1)*8:0];
      gamma <= 8'h01;
      order <= '0;
    end else begin
      delta <= delta_next;
      if (update) begin
        theta <= delta_above[(CELLS-1)*8:0];
        gamma <= delta[7:0];
        order <= -order - 6'sd1;
      end else begin
        order <= order + 6'sd1;
      end
    end
  end

  // Lane result: evaluator in cells 0 to 7, locator in cells 8 to 16
  logic overflow;
  logic higher;
  logic solved;

  assign overflow = |delta[CELLS*8-1:RESULT_BYTES*8];

  // Keep the locator only when its degree is the register length (16 - order) / 2.
  // A shorter locator passes the root count test although the syndromes fit no
  // pattern of 8 or fewer errors.
  always_comb begin
    higher = overflow;
    solved = 1'b0;
    for (int i = RESULT_BYTES - 1; i >= CORRECTABLE; i--) begin
      if (!higher && (delta[i*8 +: 8] != 8'h00) && (order == 6'(SYNDROMES - 2 * (i - CORRECTABLE)))) begin
        solved = 1'b1;
      end
      higher = higher | (delta[i*8 +: 8] != 8'h00);
    end
  end

  assign result = {solved ? delta[RESULT_BYTES*8-1:OMEGA_BITS] : {LAMBDA_BITS{1'b0}}, delta[OMEGA_BITS-1:0]};

  // Lane 3's result, beside lanes 0 to 2 in the slots
  logic [RESULT_BYTES*8-1:0] last_result;

  always_ff @(posedge clk) begin
    if (finish) begin
      last_result <= result;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES - 1; k++) begin
      lambda[k*LAMBDA_BITS +: LAMBDA_BITS] = slot[k][RESULT_BYTES*8-1:OMEGA_BITS];
      omega[k*OMEGA_BITS +: OMEGA_BITS] = slot[k][OMEGA_BITS-1:0];
    end
    lambda[(LANES-1)*LAMBDA_BITS +: LAMBDA_BITS] = last_result[RESULT_BYTES*8-1:OMEGA_BITS];
    omega[(LANES-1)*OMEGA_BITS +: OMEGA_BITS] = last_result[OMEGA_BITS-1:0];
  end

endmodule
