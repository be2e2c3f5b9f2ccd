// Core configuration receiver and power controller

module core_cfg_power (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       src_rst_n,
  input  logic       test_mode,
  input  logic [9:0] hold_data,
  input  logic       hold_toggle,
  input  logic       block_start,
  input  logic       block_fill,
  input  logic       fec_word_valid,
  input  logic       bist_hold,
  input  logic       fec_pwr_ok,
  output logic       ack_toggle,
  output logic       reload,
  output logic [9:0] core_cfg,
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

  logic loaded;

  // Wired as u_core_cfg and u_power_ctrl in rtmr
  rtmr_cfg_sink #(
    .WIDTH      (10),
    .RESET_VALUE({8'd16, 1'b1, 1'b0})
  ) u_core_cfg (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_rst_n  (src_rst_n),
    .hold_data  (hold_data),
    .hold_toggle(hold_toggle),
    .ack_toggle (ack_toggle),
    .reload     (reload),
    .data       (core_cfg),
    .loaded     (loaded)
  );

  rtmr_power_ctrl u_power_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .cfg_loaded        (loaded),
    .cfg_fec_request   (core_cfg[0]),
    .cfg_switch_timeout(core_cfg[9:2]),
    .block_start       (block_start),
    .block_fill        (block_fill),
    .fec_word_valid    (fec_word_valid),
    .bist_hold         (bist_hold),
    .fec_pwr_ok        (fec_pwr_ok),
    .fec_pwr_en        (fec_pwr_en),
    .path_fec          (path_fec),
    .path_drop         (path_drop),
    .fec_clk_allowed   (fec_clk_allowed),
    .fec_clk_hold      (fec_clk_hold),
    .fec_pass          (fec_pass),
    .fec_rst_n         (fec_rst_n),
    .state             (state),
    .stat_forced_switch(stat_forced_switch)
  );

endmodule
