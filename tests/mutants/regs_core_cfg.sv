// Register file with the core configuration receiver

module regs_core_cfg (
  input  logic            bc_clk,
  input  logic            bc_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic [9:0]      core_cfg,
  output logic            core_cfg_loaded,
  output logic [5:0]      cfg_lag,
  output logic            cfg_tx_toggle,
  input  logic            cfg_tx_ack,
  input  logic            cfg_tx_reload,
  input  logic            tx_rst_state_n,
  output logic            snap_core_toggle,
  input  logic            snap_core_ack,
  input  logic [16*7-1:0] snap_core_counts,
  output logic            snap_tx_toggle,
  input  logic            snap_tx_ack,
  input  logic [16*2-1:0] snap_tx_counts,
  input  logic            status_locked,
  input  logic            status_fec_path,
  input  logic [2:0]      status_power_state,
  output logic            bist_req,
  input  logic [2:0]      bist_busy,
  input  logic [9:0]      bist_done,
  input  logic [9:0]      bist_fail,
  output logic [15:0]     local_data,
  output logic            local_push,
  output logic            local_end,
  input  logic [8:0]      local_level,
  input  logic [5:0]      local_open_len,
  input  logic            stat_bc_forwarded,
  input  logic            stat_bc_crc_error,
  input  logic            stat_bc_drop,
  input  logic            stat_local_sent,
  input  logic            stat_local_drop
);

  logic       bc_rst_sync_n;
  logic       core_rst_sync_n;
  logic       cfg_fec_request;
  logic       cfg_hop_rewrite;
  logic [7:0] cfg_switch_timeout;
  logic       cfg_core_toggle;
  logic       cfg_core_ack;
  logic       cfg_core_reload;

  // Wired as in rtmr
  rtmr_reset_sync u_bc_rst (
    .clk       (bc_clk),
    .rst_n     (bc_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(bc_rst_sync_n)
  );

  rtmr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  rtmr_regs #(
    .P(2)
  ) u_regs (
    .clk               (bc_clk),
    .rst_n             (bc_rst_sync_n),
    .test_mode         (test_mode),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_fec_request   (cfg_fec_request),
    .cfg_hop_rewrite   (cfg_hop_rewrite),
    .cfg_lag           (cfg_lag),
    .cfg_switch_timeout(cfg_switch_timeout),
    .cfg_core_toggle   (cfg_core_toggle),
    .cfg_core_ack      (cfg_core_ack),
    .cfg_core_reload   (cfg_core_reload),
    .cfg_tx_toggle     (cfg_tx_toggle),
    .cfg_tx_ack        (cfg_tx_ack),
    .cfg_tx_reload     (cfg_tx_reload),
    .core_rst_state_n  (core_rst_sync_n),
    .tx_rst_state_n    (tx_rst_state_n),
    .snap_core_toggle  (snap_core_toggle),
    .snap_core_ack     (snap_core_ack),
    .snap_core_counts  (snap_core_counts),
    .snap_tx_toggle    (snap_tx_toggle),
    .snap_tx_ack       (snap_tx_ack),
    .snap_tx_counts    (snap_tx_counts),
    .core_clk          (core_clk),
    .status_locked     (status_locked),
    .status_fec_path   (status_fec_path),
    .status_power_state(status_power_state),
    .bist_req          (bist_req),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .local_data        (local_data),
    .local_push        (local_push),
    .local_end         (local_end),
    .local_level       (local_level),
    .local_open_len    (local_open_len),
    .stat_bc_forwarded (stat_bc_forwarded),
    .stat_bc_crc_error (stat_bc_crc_error),
    .stat_bc_drop      (stat_bc_drop),
    .stat_local_sent   (stat_local_sent),
    .stat_local_drop   (stat_local_drop)
  );

  rtmr_cfg_sink #(
    .WIDTH      (10),
    .RESET_VALUE({8'd16, 1'b1, 1'b0})
  ) u_core_cfg (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .hold_data  ({cfg_switch_timeout, cfg_hop_rewrite, cfg_fec_request}),
    .hold_toggle(cfg_core_toggle),
    .ack_toggle (cfg_core_ack),
    .reload     (cfg_core_reload),
    .data       (core_cfg),
    .loaded     (core_cfg_loaded)
  );

endmodule
