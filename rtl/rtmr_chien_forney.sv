// Chien search and Forney error values

module rtmr_chien_forney
  import rtmr_pkg::*;
  import rtmr_gf_pkg::*;
#(
  parameter int P = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  input  logic [9*8-1:0] lambda,
  input  logic [8*8-1:0] omega,
  output logic           err_valid,
  output logic [P*8-1:0] err_value,
  output logic           verdict_valid,
  output logic           uncorrectable,
  output logic [3:0]     corrected
);

  localparam int GROUPS = CODE_SYMBOLS / P;
  localparam int LOCATOR_TERMS = CORRECTABLE + 1;
  localparam int EVALUATOR_TERMS = CORRECTABLE;
  localparam int HOLD = VERDICT_LATENCY - CHIEN_LATENCY - GROUPS;

  // Position 0 has X^-1 = alpha^(255 - 239)
  localparam int FIRST = 255 - (CODE_SYMBOLS - 1);

  // Forney's factor X^-16 is folded into the evaluator terms
  localparam int EVALUATOR_SHIFT = 2 * CORRECTABLE;

  // Count position groups
  logic       searching;
  logic [6:0] group;
  logic       group_first;
  logic       group_last;

  assign group_first = (group == 7'd0);
  assign group_last = (group == 7'(GROUPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      group <= '0;
    end else if (start) begin
      searching <= 1'b1;
      group <= '0;
    end else if (searching) begin
      if (group_last) begin
        searching <= 1'b0;
      end
      group <= group + 7'd1;
    end
  end

  // Step the polynomial terms to the first position of each group
  logic [7:0] locator_term [LOCATOR_TERMS];
  logic [7:0] evaluator_term [EVALUATOR_TERMS];

  for (genvar j = 0; j < LOCATOR_TERMS; j++) begin : g_locator
    localparam logic [7:0] START_FACTOR = gf_alpha_power(FIRST * j);
    localparam logic [7:0] STEP_FACTOR = gf_alpha_power(P * j);
    logic [7:0] term;

    always_ff @(posedge clk) begin
      if (start) begin
        term <= gf_mul(lambda[j*8 +: 8], START_FACTOR);
      end else if (searching) begin
        term <= gf_mul(term, STEP_FACTOR);
      end
    end

    assign locator_term[j] = term;
  end

  for (genvar j = 0; j < EVALUATOR_TERMS; j++) begin : g_evaluator
    localparam logic [7:0] START_FACTOR = gf_alpha_power(FIRST * (j + EVALUATOR_SHIFT));
    localparam logic [7:0] STEP_FACTOR = gf_alpha_power(P * (j + EVALUATOR_SHIFT));
    logic [7:0] term;

    always_ff @(posedge clk) begin
      if (start) begin
        term <= gf_mul(omega[j*8 +: 8], START_FACTOR);
      end else if (searching) begin
        term <= gf_mul(term, STEP_FACTOR);
      end
    end

    assign evaluator_term[j] = term;
  end

  // Pass group flags down the pipeline
  logic valid_sum;
  logic valid_inverse;
  logic first_sum;
  logic first_inverse;
  logic first_error;
  logic last_sum;
  logic last_inverse;
  logic last_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
      valid_inverse <= 1'b0;
      err_valid <= 1'b0;
      first_sum <= 1'b0;
      first_inverse <= 1'b0;
      first_error <= 1'b0;
      last_sum <= 1'b0;
      last_inverse <= 1'b0;
      last_error <= 1'b0;
    end else begin
      valid_sum <= searching;
      valid_inverse <= valid_sum;
      err_valid <= valid_inverse;
      first_sum <= searching && group_first;
      first_inverse <= first_sum;
      first_error <= first_inverse;
      last_sum <= searching && group_last;
      last_inverse <= last_sum;
      last_error <= last_inverse;
    end
  end

  // Evaluate, invert and multiply at P positions
  logic [7:0] value [P];
  logic       root [P];

  for (genvar i = 0; i < P; i++) begin : g_position
    logic [7:0] locator_even;
    logic [7:0] locator_odd;
    logic [7:0] evaluator;
    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] evaluator_sum;
    logic       zero;
    logic [7:0] divisor;
    logic [7:0] dividend;
    logic [7:0] error_value;
    logic       found;

    // Sum the terms, each advanced by i positions
    always_comb begin
      even_sum = '0;
      odd_sum = '0;
      evaluator_sum = '0;
      for (int j = 0; j < LOCATOR_TERMS; j++) begin
        if (j % 2 == 0) begin
          even_sum = even_sum ^ gf_mul(locator_term[j], gf_alpha_power(i * j));
        end else begin
          odd_sum = odd_sum ^ gf_mul(locator_term[j], gf_alpha_power(i * j));
        end
      end
      for (int j = 0; j < EVALUATOR_TERMS; j++) begin
        evaluator_sum = evaluator_sum ^ gf_mul(evaluator_term[j], gf_alpha_power(i * (j + EVALUATOR_SHIFT)));
      end
    end

    always_ff @(posedge clk) begin
      locator_even <= even_sum;
      locator_odd <= odd_sum;
      evaluator <= evaluator_sum;
    end

    // Find the root and invert Lambda_odd
    always_ff @(posedge clk) begin
      zero <= (locator_even == locator_odd);
      divisor <= GF_INVERSES[locator_odd];
      dividend <= evaluator;
    end

    // Form the error value at a root
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_value <= '0;
        found <= 1'b0;
      end else begin
        error_value <= (valid_inverse && zero) ? gf_mul(dividend, divisor) : 8'h00;
        found <= valid_inverse && zero;
      end
    end

    assign value[i] = error_value;
    assign root[i] = found;
  end

  always_comb begin
    for (int i = 0; i < P; i++) begin
      err_value[i*8 +: 8] = value[i];
    end
  end

  // Count roots and error values
  logic [3:0] degree;
  logic [3:0] degree_held;
  logic [3:0] roots;
  logic [3:0] errors;
  logic [4:0] roots_next;
  logic [3:0] errors_next;

  always_comb begin
    roots_next = first_error ? 5'd0 : {1'b0, roots};
    errors_next = first_error ? 4'd0 : errors;
    for (int i = 0; i < P; i++) begin
      roots_next = roots_next + {4'd0, root[i]};
      errors_next = errors_next + {3'd0, (value[i] != 8'h00)};
    end
    if (roots_next > 5'd15) begin
      roots_next = 5'd15;
    end
  end

  always_comb begin
    degree = '0;
    for (int j = 1; j < LOCATOR_TERMS; j++) begin
      if (lambda[j*8 +: 8] != 8'h00) begin
        degree = 4'(j);
      end
    end
  end

  // Keep the degree from start until the first values, since a new start can come before the verdict
  logic [3:0] degree_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      degree_started <= '0;
      degree_held <= '0;
      roots <= '0;
      errors <= '0;
    end else begin
      if (start) begin
        degree_started <= degree;
      end
      if (err_valid && first_error) begin
        degree_held <= degree_started;
      end
      if (err_valid) begin
        roots <= roots_next[3:0];
        errors <= errors_next;
      end
    end
  end

  // Verdict timing
  logic verdict_due;

  if (HOLD == 0) begin : g_verdict_now
    assign verdict_due = err_valid && last_error;
  end else begin : g_verdict_held
    logic [6:0] hold_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_count <= '0;
      end else if (err_valid && last_error) begin
        hold_count <= 7'(HOLD);
      end else if (hold_count != 7'd0) begin
        hold_count <= hold_count - 7'd1;
      end
    end

    assign verdict_due = (hold_count == 7'd1);
  end

  // Verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      uncorrectable <= 1'b0;
      corrected <= '0;
    end else begin
      verdict_valid <= verdict_due;
      if (verdict_due) begin
        uncorrectable <= (roots_next[3:0] != degree_held);
        corrected <= errors_next;
      end
    end
  end

endmodule
