// Link retimer datapath

module rtmr
  import rtmr_pkg::*;
#(
  parameter int P = 2
) (
  // Forward receive, upstream PHY
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,

  // Forward transmit, downstream PHY
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [63:0] tx_data,
  output logic        tx_valid,

  // Back channel and register port
  input  logic        bc_clk,
  input  logic        bc_rst_n,
  input  logic [15:0] bc_rx_data,
  input  logic        bc_rx_valid,
  input  logic        bc_rx_last,
  output logic [15:0] bc_tx_data,
  output logic        bc_tx_valid,
  output logic        bc_tx_last,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // FEC supply switch
  output logic        fec_pwr_en,
  input  logic        fec_pwr_ok,

  // Test
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_rst_sync_n;
  logic tx_rst_sync_n;
  logic bc_rst_sync_n;
  logic tck_rst_sync_n;

  rtmr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  rtmr_reset_sync u_tx_rst (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(tx_rst_sync_n)
  );

  rtmr_reset_sync u_bc_rst (
    .clk       (bc_clk),
    .rst_n     (bc_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(bc_rst_sync_n)
  );

  rtmr_reset_sync u_tck_rst (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .rst_sync_n(tck_rst_sync_n)
  );

  // Configuration, bc_clk side
  logic        cfg_fec_request;
  logic        cfg_hop_rewrite;
  logic [5:0]  cfg_lag;
  logic [7:0]  cfg_switch_timeout;
  logic        cfg_core_toggle;
  logic        cfg_core_ack;
  logic        cfg_core_reload;
  logic        cfg_tx_toggle;
  logic        cfg_tx_ack;
  logic        cfg_tx_reload;

  // Configuration, destination side
  logic [9:0]  core_cfg;
  logic        core_cfg_loaded;
  logic [5:0]  tx_cfg;
  logic        tx_cfg_loaded;

  // Counter snapshots
  logic        snap_core_toggle;
  logic        snap_core_ack;
  logic [16*7-1:0] snap_core_counts;
  logic        snap_tx_toggle;
  logic        snap_tx_ack;
  logic [16*2-1:0] snap_tx_counts;

  // Receive to FEC, bypass, transmit buffer and power control
  logic [7:0]  slot;
  logic [63:0] fec_in_word;
  logic        fec_in_valid;
  logic        fec_in_first;
  logic        fec_wake;
  logic [63:0] byp_in_word;
  logic        byp_in_valid;
  logic [7:0]  byp_in_addr;
  logic        desc_push;
  logic [7:0]  desc_addr;
  logic        desc_fill;
  logic        block_start;
  logic        block_fill;
  logic        rx_locked;
  logic        stat_data_block;
  logic        stat_fill_block;
  logic        stat_lock_loss;
  logic        stat_lost_block;

  // Power control
  logic        path_fec;
  logic        path_drop;
  logic        fec_clk_allowed;
  logic        fec_clk_hold;
  logic        fec_clk_en;
  logic        fec_pass;
  logic        fec_rst_n;
  logic [2:0]  power_state;
  logic        stat_forced_switch;
  logic        fec_clk;

  // FEC domain outputs, before and after the clamps
  logic [63:0] fec_out_word_raw;
  logic        fec_out_valid_raw;
  logic        fec_stat_valid_raw;
  logic [5:0]  fec_stat_corrected_raw;
  logic [2:0]  fec_stat_uncorrectable_raw;
  logic        fec_bist_done_raw;
  logic [3:0]  fec_bist_fail_raw;
  logic [63:0] fec_out_word;
  logic        fec_out_valid;
  logic        fec_stat_valid;
  logic [5:0]  fec_stat_corrected;
  logic [2:0]  fec_stat_uncorrectable;
  logic        fec_bist_done;
  logic [3:0]  fec_bist_fail;

  // Bypass pipeline
  logic [63:0] byp_out_word;
  logic        byp_out_valid;
  logic [7:0]  byp_out_addr;

  // Transmit buffer read side
  logic [63:0] rd_word;
  logic        rd_valid;
  logic [6:0]  rd_index;
  logic        rd_fill;
  logic        stat_slip;
  logic        stat_sent_block;

  // Memory BIST requests and results
  logic        bist_req_reg;
  logic        bist_req_tap;
  logic        fec_bist_hold;
  logic        fec_bist_start;
  logic        txbuf_bist_busy;
  logic        txbuf_bist_done;
  logic [3:0]  txbuf_bist_fail;
  logic        bc_bist_busy;
  logic        bc_bist_done;
  logic [1:0]  bc_bist_fail;
  logic [9:0]  bist_done;
  logic [9:0]  bist_fail;

  // Back channel local replies and events
  logic [15:0] local_data;
  logic        local_push;
  logic        local_end;
  logic [8:0]  local_level;
  logic [5:0]  local_open_len;
  logic        stat_bc_forwarded;
  logic        stat_bc_crc_error;
  logic        stat_bc_drop;
  logic        stat_local_sent;
  logic        stat_local_drop;

  // Scan outputs, stitched by the flow
  assign scan_out = '0;

  // Register file
  rtmr_regs #(
    .P(P)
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
    .tx_rst_state_n    (tx_rst_sync_n),
    .snap_core_toggle  (snap_core_toggle),
    .snap_core_ack     (snap_core_ack),
    .snap_core_counts  (snap_core_counts),
    .snap_tx_toggle    (snap_tx_toggle),
    .snap_tx_ack       (snap_tx_ack),
    .snap_tx_counts    (snap_tx_counts),
    .core_clk          (core_clk),
    .status_locked     (rx_locked),
    .status_fec_path   (path_fec),
    .status_power_state(power_state),
    .bist_req          (bist_req_reg),
    .bist_busy         ({txbuf_bist_busy, bc_bist_busy, fec_bist_hold}),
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

  // Configuration into core_clk: fec_request, hop_rewrite, switch_timeout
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

  // Configuration into tx_clk: lag
  rtmr_cfg_sink #(
    .WIDTH      (6),
    .RESET_VALUE(6'(LAG_DEFAULT))
  ) u_tx_cfg (
    .clk        (tx_clk),
    .rst_n      (tx_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .hold_data  (cfg_lag),
    .hold_toggle(cfg_tx_toggle),
    .ack_toggle (cfg_tx_ack),
    .reload     (cfg_tx_reload),
    .data       (tx_cfg),
    .loaded     (tx_cfg_loaded)
  );

  // Receive events, registered beside the core counters, since they come
  // round the FEC region from the west zone. They are counted a cycle later,
  // which a snapshot, taken at no fixed cycle, cannot show.
  logic [3:0] rx_events;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rx_events <= 4'd0;
    end else begin
      rx_events <= {stat_lost_block, stat_lock_loss, stat_fill_block, stat_data_block};
    end
  end

  // Decoder events, registered beside the core counters too, since they
  // come from the clamps at the FEC region's east edge
  logic [2:0] fec_events_uncorrectable;
  logic [5:0] fec_events_corrected;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fec_events_uncorrectable <= 3'd0;
      fec_events_corrected <= 6'd0;
    end else begin
      fec_events_uncorrectable <= fec_stat_valid ? fec_stat_uncorrectable : 3'd0;
      fec_events_corrected <= fec_stat_valid ? fec_stat_corrected : 6'd0;
    end
  end

  // Counters in core_clk
  rtmr_stat_snap #(
    .COUNTERS(7)
  ) u_core_stat (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .test_mode  (test_mode),
    .increment  ({{5'b0, rx_events[3]},
                  {5'b0, stat_forced_switch},
                  {5'b0, rx_events[2]},
                  {3'b0, fec_events_uncorrectable},
                  fec_events_corrected,
                  {5'b0, rx_events[1]},
                  {5'b0, rx_events[0]}}),
    .snap_toggle(snap_core_toggle),
    .ack_toggle (snap_core_ack),
    .snapshot   (snap_core_counts)
  );

  // Counters in tx_clk
  rtmr_stat_snap #(
    .COUNTERS(2)
  ) u_tx_stat (
    .clk        (tx_clk),
    .rst_n      (tx_rst_sync_n),
    .src_rst_n  (bc_rst_sync_n),
    .test_mode  (test_mode),
    .increment  ({{5'b0, stat_sent_block}, {5'b0, stat_slip}}),
    .snap_toggle(snap_tx_toggle),
    .ack_toggle (snap_tx_ack),
    .snapshot   (snap_tx_counts)
  );

  // Receive aligner, descrambler and fan-out
  rtmr_rx u_rx (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .path_fec       (path_fec),
    .path_drop      (path_drop),
    .slot           (slot),
    .fec_word       (fec_in_word),
    .fec_valid      (fec_in_valid),
    .fec_first      (fec_in_first),
    .fec_wake       (fec_wake),
    .byp_word       (byp_in_word),
    .byp_valid      (byp_in_valid),
    .byp_addr       (byp_in_addr),
    .desc_push      (desc_push),
    .desc_addr      (desc_addr),
    .desc_fill      (desc_fill),
    .block_start    (block_start),
    .block_fill     (block_fill),
    .locked         (rx_locked),
    .stat_data_block(stat_data_block),
    .stat_fill_block(stat_fill_block),
    .stat_lock_loss (stat_lock_loss),
    .stat_lost_block(stat_lost_block)
  );

  // FEC supply, clamps, reset and path sequencing
  rtmr_power_ctrl u_power_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_mode         (test_mode),
    .cfg_loaded        (core_cfg_loaded),
    .cfg_fec_request   (core_cfg[0]),
    .cfg_switch_timeout(core_cfg[9:2]),
    .block_start       (block_start),
    .block_fill        (block_fill),
    .fec_word_valid    (fec_in_valid),
    .bist_hold         (fec_bist_hold),
    .fec_pwr_ok        (fec_pwr_ok),
    .fec_pwr_en        (fec_pwr_en),
    .path_fec          (path_fec),
    .path_drop         (path_drop),
    .fec_clk_allowed   (fec_clk_allowed),
    .fec_clk_hold      (fec_clk_hold),
    .fec_pass          (fec_pass),
    .fec_rst_n         (fec_rst_n),
    .state             (power_state),
    .stat_forced_switch(stat_forced_switch)
  );

  // FEC root clock enable, beside the root gate. The wake and the input valid
  // come straight from the receive unit, so that the first gated edge stays
  // three cycles after a block is tagged FEC, one ahead of word 0. The power
  // controller's terms arrive as levels a cycle old from the north strip.
  // Like the controller, the flop holds while test_mode is set.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fec_clk_en <= 1'b0;
    end else if (!test_mode) begin
      fec_clk_en <= fec_clk_allowed && (fec_wake || fec_in_valid || fec_clk_hold);
    end
  end

  // FEC root clock gate, always-on side of the region's west edge
  rtmr_clock_gate u_fec_root_gate (
    .clk      (core_clk),
    .enable   (fec_clk_en),
    .test_mode(test_mode),
    .gclk     (fec_clk)
  );

  // FEC domain
  rtmr_fec #(
    .P(P)
  ) u_fec (
    .clk                (fec_clk),
    .rst_n              (fec_rst_n),
    .test_mode          (test_mode),
    .in_word            (fec_in_word),
    .in_valid           (fec_in_valid),
    .in_first           (fec_in_first),
    .cfg_hop_rewrite    (core_cfg[1]),
    .bist_start         (fec_bist_start),
    .out_word           (fec_out_word_raw),
    .out_valid          (fec_out_valid_raw),
    .stat_valid         (fec_stat_valid_raw),
    .stat_corrected     (fec_stat_corrected_raw),
    .stat_uncorrectable (fec_stat_uncorrectable_raw),
    .bist_done          (fec_bist_done_raw),
    .bist_fail          (fec_bist_fail_raw)
  );

  // Output clamps of the FEC domain
  rtmr_iso_clamp #(
    .WIDTH(64)
  ) u_clamp_word (
    .pass(fec_pass),
    .in  (fec_out_word_raw),
    .out (fec_out_word)
  );

  rtmr_iso_clamp #(
    .WIDTH(16)
  ) u_clamp_control (
    .pass(fec_pass),
    .in  ({fec_out_valid_raw, fec_stat_valid_raw, fec_stat_corrected_raw,
           fec_stat_uncorrectable_raw, fec_bist_done_raw, fec_bist_fail_raw}),
    .out ({fec_out_valid, fec_stat_valid, fec_stat_corrected,
           fec_stat_uncorrectable, fec_bist_done, fec_bist_fail})
  );

  // Bypass pipeline
  rtmr_bypass u_bypass (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .test_mode(test_mode),
    .in_word  (byp_in_word),
    .in_valid (byp_in_valid),
    .in_addr  (byp_in_addr),
    .out_word (byp_out_word),
    .out_valid(byp_out_valid),
    .out_addr (byp_out_addr)
  );

  // Transmit buffer
  rtmr_txbuf u_txbuf (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_sync_n),
    .test_mode     (test_mode),
    .slot          (slot),
    .fec_word      (fec_out_word),
    .fec_valid     (fec_out_valid),
    .byp_word      (byp_out_word),
    .byp_valid     (byp_out_valid),
    .byp_addr      (byp_out_addr),
    .desc_push     (desc_push),
    .desc_addr     (desc_addr),
    .desc_fill     (desc_fill),
    .cfg_lag       (tx_cfg),
    .cfg_loaded    (tx_cfg_loaded),
    .rd_word       (rd_word),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_fill       (rd_fill),
    .stat_slip     (stat_slip),
    .bist_req_reg  (bist_req_reg),
    .bist_req_tap  (bist_req_tap),
    .fec_bist_hold (fec_bist_hold),
    .fec_bist_start(fec_bist_start),
    .fec_bist_done (fec_bist_done),
    .bist_busy     (txbuf_bist_busy),
    .bist_done     (txbuf_bist_done),
    .bist_fail     (txbuf_bist_fail)
  );

  // Transmit: fill regeneration, scrambler, output register
  rtmr_tx u_tx (
    .clk            (tx_clk),
    .rst_n          (tx_rst_sync_n),
    .rd_word        (rd_word),
    .rd_valid       (rd_valid),
    .rd_index       (rd_index),
    .rd_fill        (rd_fill),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .stat_sent_block(stat_sent_block)
  );

  // Back channel
  rtmr_bc u_bc (
    .clk              (bc_clk),
    .rst_n            (bc_rst_sync_n),
    .test_mode        (test_mode),
    .bc_rx_data       (bc_rx_data),
    .bc_rx_valid      (bc_rx_valid),
    .bc_rx_last       (bc_rx_last),
    .bc_tx_data       (bc_tx_data),
    .bc_tx_valid      (bc_tx_valid),
    .bc_tx_last       (bc_tx_last),
    .local_data       (local_data),
    .local_push       (local_push),
    .local_end        (local_end),
    .local_level      (local_level),
    .local_open_len   (local_open_len),
    .stat_forwarded   (stat_bc_forwarded),
    .stat_crc_error   (stat_bc_crc_error),
    .stat_drop        (stat_bc_drop),
    .stat_local_sent  (stat_local_sent),
    .stat_local_drop  (stat_local_drop),
    .bist_req_reg     (bist_req_reg),
    .bist_req_tap     (bist_req_tap),
    .bist_busy        (bc_bist_busy),
    .bist_done        (bc_bist_done),
    .bist_fail        (bc_bist_fail)
  );

  // BIST results by macro: delay 0..3, transmit 0..3, far, local
  assign bist_done = {bc_bist_done, bc_bist_done, {4{txbuf_bist_done}}, {4{fec_bist_done}}};
  assign bist_fail = {bc_bist_fail, txbuf_bist_fail, fec_bist_fail};

  // Test access port
  rtmr_tap u_tap (
    .tck      (tck),
    .rst_n    (tck_rst_sync_n),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .bist_req (bist_req_tap),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
