// FEC domain power and path control

module rtmr_power_ctrl
  import rtmr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       cfg_loaded,
  input  logic       cfg_fec_request,
  input  logic [7:0] cfg_switch_timeout,
  input  logic       block_start,
  input  logic       block_fill,
  input  logic       fec_word_valid,
  input  logic       bist_hold,
  input  logic       fec_pwr_ok,
  output logic       fec_pwr_en,
  output logic       path_fec,
  output logic       path_drop,
  output logic       fec_clk_allowed,
  output logic       fec_clk_hold,
  output logic       fec_pass,
  output logic       fec_rst_n,
  output logic [2:0] state,
  output logic       stat_forced_switch
);

  // Power states, as read back in STATUS:
  //   0 OFF        supply off, clamps on, FEC reset asserted, bypass path
  //   1 POWERING   on sequence: stale power-good, supply, settle, clock, reset, clamps
  //   2 ON_BYPASS  domain on, bypass path, FEC path draining before the off sequence
  //   3 ON_FEC     domain on, blocks tagged FEC
  //   4 SWITCHING  off requested, waiting for two fill blocks or the time-out
  //   5 DROPPING   forced switch, two blocks tagged DROP
  //   6 STOPPING   off sequence: clock, clamps, reset, supply
  localparam logic [2:0] OFF       = 3'd0;
  localparam logic [2:0] POWERING  = 3'd1;
  localparam logic [2:0] ON_BYPASS = 3'd2;
  localparam logic [2:0] ON_FEC    = 3'd3;
  localparam logic [2:0] SWITCHING = 3'd4;
  localparam logic [2:0] DROPPING  = 3'd5;
  localparam logic [2:0] STOPPING  = 3'd6;

  // Steps of the on sequence
  localparam logic [2:0] WAIT_STALE = 3'd0;
  localparam logic [2:0] WAIT_GOOD  = 3'd1;
  localparam logic [2:0] SETTLE     = 3'd2;
  localparam logic [2:0] RUN_CLOCK  = 3'd3;
  localparam logic [2:0] RELEASE    = 3'd4;

  // Steps of the off sequence
  localparam logic [2:0] CLOCK_OFF  = 3'd0;
  localparam logic [2:0] CLAMP_ON   = 3'd1;
  localparam logic [2:0] RESET_ON   = 3'd2;

  localparam int SETTLE_CYCLES = 64;

  // The stale check waits this long in its step, so that the power-good
  // synchronizer holds the level of the port even just after a reset
  localparam int STALE_WAIT = 3;
  localparam int STEP_CYCLES = 4;
  localparam int DRAIN_CYCLES = FEC_DELAY + 8;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  // Power-good into core_clk
  logic power_good;

  rtmr_sync u_pwr_ok_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (fec_pwr_ok),
    .out  (power_good)
  );

  logic [2:0]            state_next;
  logic [2:0]            step;
  logic [2:0]            step_next;
  logic [5:0]            count;
  logic [5:0]            count_next;
  logic [7:0]            switch_count;
  logic [7:0]            switch_count_next;
  logic [7:0]            timeout;
  logic                  path_fec_next;
  logic                  path_drop_next;
  logic                  forced;
  logic                  last_fill;
  logic [DRAIN_BITS-1:0] drain;
  logic                  draining;
  logic                  step_done;
  logic                  domain_on;
  logic                  clock_allowed;
  logic                  pass_next;
  logic                  release_next;
  logic                  supply_next;
  logic                  fec_reset_release;

  assign draining = (drain != '0);
  assign step_done = (count == 6'(STEP_CYCLES - 1));

  // Sequence and mode-change decisions. The off request is taken and every
  // mode change is decided only when a block starts, because the receive
  // unit tags the next block from the path levels 120 cycles later, and a
  // decision at another time could cross a tag not yet reported. Requests
  // that arrive during a sequence wait until it has ended in OFF or ON_FEC.
  always_comb begin
    state_next = state;
    step_next = step;
    count_next = step_done ? 6'd0 : count + 6'd1;
    switch_count_next = switch_count;
    path_fec_next = path_fec;
    path_drop_next = path_drop;
    forced = 1'b0;
    case (state)
      OFF: begin
        count_next = 6'd0;
        if (cfg_loaded && cfg_fec_request) begin
          state_next = POWERING;
          step_next = WAIT_STALE;
        end
      end
      POWERING: begin
        case (step)
          WAIT_STALE: begin
            count_next = count + 6'd1;
            if (count == 6'(STALE_WAIT)) begin
              count_next = count;
            end
            if (count == 6'(STALE_WAIT) && !power_good) begin
              step_next = WAIT_GOOD;
              count_next = 6'd0;
            end
          end
          WAIT_GOOD: begin
            count_next = 6'd0;
            if (power_good) begin
              step_next = SETTLE;
            end
          end
          SETTLE: begin
            count_next = count + 6'd1;
            if (!power_good) begin
              count_next = 6'd0;
            end else if (count == 6'(SETTLE_CYCLES - 1)) begin
              step_next = RUN_CLOCK;
              count_next = 6'd0;
            end
          end
          // The root gate's enable is registered beside the gate, a cycle
          // after the levels sent to it, so this step lasts one cycle more
          // to keep four cycles of clock before the reset release
          RUN_CLOCK: begin
            count_next = count + 6'd1;
            if (count == 6'(STEP_CYCLES)) begin
              step_next = RELEASE;
              count_next = 6'd0;
            end
          end
          default: begin
            if (step_done && cfg_fec_request) begin
              state_next = ON_FEC;
              path_fec_next = 1'b1;
            end else if (step_done) begin
              state_next = ON_BYPASS;
            end
          end
        endcase
      end
      ON_FEC: begin
        count_next = 6'd0;
        if (block_start && !cfg_fec_request && block_fill && last_fill) begin
          state_next = ON_BYPASS;
          path_fec_next = 1'b0;
        end else if (block_start && !cfg_fec_request) begin
          state_next = SWITCHING;
          switch_count_next = 8'd0;
        end
      end
      SWITCHING: begin
        count_next = 6'd0;
        if (block_start && block_fill && last_fill) begin
          state_next = ON_BYPASS;
          path_fec_next = 1'b0;
        end else if (block_start && (switch_count + 8'd1 >= timeout)) begin
          state_next = DROPPING;
          switch_count_next = 8'd0;
          path_fec_next = 1'b0;
          path_drop_next = 1'b1;
          forced = 1'b1;
        end else if (block_start) begin
          switch_count_next = switch_count + 8'd1;
        end
      end
      DROPPING: begin
        count_next = 6'd0;
        if (block_start && switch_count != 8'd0) begin
          state_next = ON_BYPASS;
          path_drop_next = 1'b0;
        end else if (block_start) begin
          switch_count_next = 8'd1;
        end
      end
      // The path leaves FEC only at a fill block that follows a fill block,
      // or through DROPPING, so the last FEC block started at least two
      // blocks before this state and the drain alone tells when it is done
      ON_BYPASS: begin
        count_next = 6'd0;
        if (!draining && !bist_hold) begin
          state_next = STOPPING;
          step_next = CLOCK_OFF;
        end
      end
      default: begin
        if (step_done && step == CLOCK_OFF) begin
          step_next = CLAMP_ON;
        end else if (step_done && step == CLAMP_ON) begin
          step_next = RESET_ON;
        end else if (step_done) begin
          state_next = OFF;
        end
      end
    endcase
  end

  // Output levels of the next state
  assign domain_on = (state_next == ON_BYPASS) || (state_next == ON_FEC) ||
                     (state_next == SWITCHING) || (state_next == DROPPING);
  assign clock_allowed = domain_on || ((state_next == POWERING) && (step_next >= RUN_CLOCK));
  assign pass_next = domain_on || ((state_next == STOPPING) && (step_next == CLOCK_OFF));
  assign release_next = domain_on || ((state_next == POWERING) && (step_next == RELEASE)) ||
                        ((state_next == STOPPING) && (step_next != RESET_ON));
  assign supply_next = (state_next != OFF) && !((state_next == POWERING) && (step_next == WAIT_STALE));

  // Hold every flop while test_mode is set, so that scan shifting leaves
  // the clamps, the supply request and the path as they were
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      step <= WAIT_STALE;
      count <= 6'd0;
      switch_count <= 8'd0;
      timeout <= 8'd1;
      path_fec <= 1'b0;
      path_drop <= 1'b0;
      last_fill <= 1'b0;
      drain <= '0;
      fec_pwr_en <= 1'b0;
      fec_clk_allowed <= 1'b0;
      fec_clk_hold <= 1'b0;
      fec_pass <= 1'b0;
      fec_reset_release <= 1'b0;
      stat_forced_switch <= 1'b0;
    end else if (!test_mode) begin
      state <= state_next;
      step <= step_next;
      count <= count_next;
      switch_count <= switch_count_next;
      path_fec <= path_fec_next;
      path_drop <= path_drop_next;
      if (block_start) begin
        last_fill <= block_fill;
      end
      if (state == ON_FEC) begin
        timeout <= (cfg_switch_timeout == 8'd0) ? 8'd1 : cfg_switch_timeout;
      end
      if (fec_word_valid) begin
        drain <= DRAIN_BITS'(DRAIN_CYCLES);
      end else if (draining) begin
        drain <= drain - 1'b1;
      end
      fec_pwr_en <= supply_next;
      fec_clk_allowed <= clock_allowed;
      fec_clk_hold <= draining || bist_hold || (state_next == POWERING);
      fec_pass <= pass_next;
      fec_reset_release <= release_next;
      stat_forced_switch <= forced;
    end
  end

  // Under test_mode the FEC reset follows the raw core reset, like every
  // other reset, so that scan can control it
  assign fec_rst_n = test_mode ? rst_n : fec_reset_release;

endmodule
