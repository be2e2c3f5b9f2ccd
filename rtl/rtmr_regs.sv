// Register file on the back-channel clock

module rtmr_regs
  import rtmr_pkg::*;
#(
  parameter int P = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Register port
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  // Held configuration and its handshakes
  output logic            cfg_fec_request,
  output logic            cfg_hop_rewrite,
  output logic [5:0]      cfg_lag,
  output logic [7:0]      cfg_switch_timeout,
  output logic            cfg_core_toggle,
  input  logic            cfg_core_ack,
  input  logic            cfg_core_reload,
  output logic            cfg_tx_toggle,
  input  logic            cfg_tx_ack,
  input  logic            cfg_tx_reload,

  // Reset state of the other domains
  input  logic            core_rst_state_n,
  input  logic            tx_rst_state_n,

  // Counter snapshots
  output logic            snap_core_toggle,
  input  logic            snap_core_ack,
  input  logic [16*7-1:0] snap_core_counts,
  output logic            snap_tx_toggle,
  input  logic            snap_tx_ack,
  input  logic [16*2-1:0] snap_tx_counts,

  // Live status, with the power state and FEC path level in core_clk
  input  logic            core_clk,
  input  logic            status_locked,
  input  logic            status_fec_path,
  input  logic [2:0]      status_power_state,

  // Memory BIST
  output logic            bist_req,
  input  logic [2:0]      bist_busy,
  input  logic [9:0]      bist_done,
  input  logic [9:0]      bist_fail,

  // Back channel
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

  // Register addresses
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_PARAMS         = 12'h001;
  localparam logic [11:0] ADDR_CONTROL        = 12'h002;
  localparam logic [11:0] ADDR_LATENCY        = 12'h003;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT       = 12'h011;
  localparam logic [11:0] ADDR_SLIPS          = 12'h028;
  localparam logic [11:0] ADDR_SENT_BLOCKS    = 12'h029;
  localparam logic [11:0] ADDR_LOCAL_DATA     = 12'h038;
  localparam logic [11:0] ADDR_LOCAL_END      = 12'h039;
  localparam logic [11:0] ADDR_LOCAL_STATUS   = 12'h03A;
  localparam logic [11:0] ADDR_BIST_CONTROL   = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS    = 12'h041;

  localparam logic [31:0] ID_VALUE = 32'h524D_5452;
  localparam int BC_COUNTERS = 5;

  // Synchronize the other domains' reset state
  logic core_ready;
  logic tx_ready;

  // Reset of the bc-side state that must match a running destination: it is
  // reset only while its destination is in reset too, so that a bc reset
  // alone leaves it as the destination last saw it, which matters while the
  // destination's clock is stopped
  logic core_side_rst_n;
  logic tx_side_rst_n;

  assign core_side_rst_n = rst_n || core_rst_state_n;
  assign tx_side_rst_n = rst_n || tx_rst_state_n;

  rtmr_sync #(
    .WIDTH(2)
  ) u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   ({tx_rst_state_n, core_rst_state_n}),
    .out  ({tx_ready, core_ready})
  );

  // Synchronize handshake returns
  logic core_ack_sync;
  logic core_reload_sync;
  logic tx_ack_sync;
  logic tx_reload_sync;
  logic snap_core_ack_sync;
  logic snap_tx_ack_sync;

  rtmr_sync #(
    .WIDTH(6)
  ) u_handshake_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   ({snap_tx_ack, snap_core_ack, cfg_tx_reload, cfg_tx_ack, cfg_core_reload, cfg_core_ack}),
    .out  ({snap_tx_ack_sync, snap_core_ack_sync, tx_reload_sync, tx_ack_sync, core_reload_sync, core_ack_sync})
  );

  // Synchronize single-bit status and BIST progress
  logic       locked_sync;
  logic [2:0] bist_busy_sync;
  logic [9:0] bist_done_sync;

  rtmr_sync #(
    .WIDTH(14)
  ) u_status_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   ({bist_done, bist_busy, status_locked}),
    .out  ({bist_done_sync, bist_busy_sync, locked_sync})
  );

  // Copy the power state and FEC path level whole in core_clk, and reload
  // the copy only when bc_clk has taken the last one, so that a read never
  // mixes the bits of two states
  logic [3:0] status_copy;
  logic       status_toggle;
  logic       status_seen;
  logic       status_ack_sync;
  logic       status_bc_ready;
  logic [5:0] status_settle;
  logic       status_settled;
  logic       status_load;

  // Acknowledge and bc reset state into core_clk
  rtmr_sync #(
    .WIDTH(2)
  ) u_status_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_state_n),
    .in   ({rst_n, status_seen}),
    .out  ({status_bc_ready, status_ack_sync})
  );

  // While bc_clk is in reset, reload the copy every cycle and leave the
  // toggle at 1, so that bc_clk takes a fresh copy when it leaves reset
  assign status_settled = (status_settle == 6'd56);
  assign status_load = status_settled && (!status_bc_ready || status_ack_sync == status_toggle);

  // Wait 56 core_clk cycles after a core reset before the first load,
  // because the reset can cut short a toggle that bc_clk has still to take.
  // The wait is 5.09 bc_clk cycles at 7.2727 ns and 4.48 at 6.4 ns. With the
  // two release edges the first load comes at least 58 core cycles after
  // core_rst_n falls (421.8 ns and 371.2 ns). bc_clk takes the toggle's fall
  // by its fourth edge (320 ns), so its acknowledge is back before the load
  // at both grades.
  always_ff @(posedge core_clk or negedge core_rst_state_n) begin
    if (!core_rst_state_n) begin
      status_settle <= 6'd0;
      status_toggle <= 1'b0;
    end else begin
      if (!status_settled) begin
        status_settle <= status_settle + 6'd1;
      end
      if (status_load) begin
        status_toggle <= !status_toggle || !status_bc_ready;
      end
    end
  end

  // The copy has no reset, so that a core reset cannot change it while
  // bc_clk takes it. Nothing reads it before its first load.
  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_copy <= {status_fec_path, status_power_state};
    end
  end

  // Take the copy when its toggle changes. While the core domain is in
  // reset, show state 0 and follow the toggle without taking the copy.
  logic       status_toggle_sync;
  logic [3:0] status_held;
  logic [3:0] status_shown;

  rtmr_sync u_status_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (status_toggle),
    .out  (status_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen <= 1'b0;
    end else if (!core_ready) begin
      status_seen <= status_toggle_sync;
    end else if (status_toggle_sync != status_seen) begin
      status_seen <= status_toggle_sync;
    end
  end

  // Keep the copy taken last through a bc reset, so that STATUS shows it
  // while core_clk is stopped. Nothing reads it while the core domain is in
  // reset or the copy is blanked.
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      status_held <= 4'd0;
    end else if (core_ready && status_toggle_sync != status_seen) begin
      status_held <= status_copy;
    end
  end

  // Catch every core reset, however short, in two flops that it clears. The
  // second falls with the reset and rises on the second bc_clk edge after
  // it, so the synchronizer behind it always takes it. No test bypass is
  // needed, since the flops only blank read data and hold off accesses.
  logic status_core_caught;
  logic status_core_steady;
  logic status_core_steady_sync;
  logic status_blank;

  always_ff @(posedge clk or negedge core_rst_state_n) begin
    if (!core_rst_state_n) begin
      status_core_caught <= 1'b0;
      status_core_steady <= 1'b0;
    end else begin
      status_core_caught <= 1'b1;
      status_core_steady <= status_core_caught;
    end
  end

  rtmr_sync u_status_reset_sync (
    .clk  (clk),
    .rst_n(core_side_rst_n),
    .in   (status_core_steady),
    .out  (status_core_steady_sync)
  );

  // Show 0 from the caught reset until a copy loaded after it is taken. The
  // reset clears the toggle and the first load after it sets it, so only a
  // 0 to 1 change carries such a copy. The reset's own 1 to 0 change
  // carries the old one.
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      status_blank <= 1'b0;
    end else if (!status_core_steady_sync) begin
      status_blank <= 1'b1;
    end else if (core_ready && status_toggle_sync && !status_seen) begin
      status_blank <= 1'b0;
    end
  end

  assign status_shown = (core_ready && status_core_steady_sync && !status_blank) ? status_held : 4'd0;

  // Catch every tx reset in the same way, for the tx counters
  logic tx_reset_caught;
  logic tx_reset_steady;
  logic tx_reset_steady_sync;

  always_ff @(posedge clk or negedge tx_rst_state_n) begin
    if (!tx_rst_state_n) begin
      tx_reset_caught <= 1'b0;
      tx_reset_steady <= 1'b0;
    end else begin
      tx_reset_caught <= 1'b1;
      tx_reset_steady <= tx_reset_caught;
    end
  end

  rtmr_sync u_tx_reset_sync (
    .clk  (clk),
    .rst_n(tx_side_rst_n),
    .in   (tx_reset_steady),
    .out  (tx_reset_steady_sync)
  );

  // Serve a domain's counters only once both synchronizers show it out of
  // reset, so that a reset too short for core_ready or tx_ready is waited
  // out too
  logic core_counts_ready;
  logic tx_counts_ready;

  assign core_counts_ready = core_ready && status_core_steady_sync;
  assign tx_counts_ready = tx_ready && tx_reset_steady_sync;

  // Snapshot progress per domain
  logic core_snap_busy;
  logic tx_snap_busy;
  logic snapshot_busy;

  assign core_snap_busy = core_ready && (snap_core_toggle != snap_core_ack_sync);
  assign tx_snap_busy = tx_ready && (snap_tx_toggle != snap_tx_ack_sync);
  assign snapshot_busy = core_snap_busy || tx_snap_busy;

  // Decode the access
  logic served;
  logic pending_access;
  logic core_snap_addr;
  logic tx_snap_addr;
  logic snapshot_addr;
  logic allowed;
  logic take;
  logic take_write;

  assign pending_access = reg_req && !served;
  assign core_snap_addr = (reg_addr >= 12'h020) && (reg_addr <= 12'h026);
  assign tx_snap_addr = (reg_addr == ADDR_SLIPS) || (reg_addr == ADDR_SENT_BLOCKS);
  assign snapshot_addr = (reg_addr == ADDR_SNAPSHOT);

  // Hold off snapshot accesses while a domain is in reset or its copy is
  // still on the way, so that every value read is static
  always_comb begin
    allowed = 1'b1;
    if (core_snap_addr && (!core_counts_ready || core_snap_busy)) begin
      allowed = 1'b0;
    end
    if (tx_snap_addr && (!tx_counts_ready || tx_snap_busy)) begin
      allowed = 1'b0;
    end
    if (snapshot_addr && (!core_counts_ready || !tx_counts_ready || snapshot_busy)) begin
      allowed = 1'b0;
    end
  end

  assign take = pending_access && allowed;
  assign take_write = take && reg_write;

  // Acknowledge once per request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= take;
      if (take) begin
        served <= 1'b1;
      end else if (!reg_req) begin
        served <= 1'b0;
      end
    end
  end

  // Keep every clock gate open during reset, so that the registers behind
  // it take their reset values even where the reset net never changes, as
  // in a two-state simulation that starts in reset
  logic in_reset;

  assign in_reset = !rst_n;

  // Configuration registers, clocked only on a write
  logic       config_write;
  logic       config_clk;
  logic       control_fec_request;
  logic       control_hop_rewrite;
  logic [5:0] latency_lag;
  logic [7:0] switch_blocks;
  logic [5:0] lag_written;

  assign config_write = take_write && (reg_addr == ADDR_CONTROL || reg_addr == ADDR_LATENCY || reg_addr == ADDR_SWITCH_TIMEOUT);

  rtmr_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (config_write || in_reset),
    .test_mode(test_mode),
    .gclk     (config_clk)
  );

  // Clamp the lag field into its range
  always_comb begin
    lag_written = reg_wdata[5:0];
    if (reg_wdata[5:0] < 6'(LAG_MIN)) begin
      lag_written = 6'(LAG_MIN);
    end else if (reg_wdata[5:0] > 6'(LAG_MAX)) begin
      lag_written = 6'(LAG_MAX);
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_fec_request <= 1'b0;
      control_hop_rewrite <= 1'b1;
      latency_lag <= 6'(LAG_DEFAULT);
      switch_blocks <= 8'd16;
    end else if (config_write) begin
      if (reg_addr == ADDR_CONTROL) begin
        control_fec_request <= reg_wdata[0];
        control_hop_rewrite <= reg_wdata[1];
      end
      if (reg_addr == ADDR_LATENCY) begin
        latency_lag <= lag_written;
      end
      if (reg_addr == ADDR_SWITCH_TIMEOUT) begin
        switch_blocks <= (reg_wdata[7:0] == 8'd0) ? 8'd1 : reg_wdata[7:0];
      end
    end
  end

  // Transfer requests: a write, or a reload asked for by the destination.
  // The reload is a level that stays up until the destination has captured
  // a transfer, so a transfer starts whenever it is seen and none is in
  // flight. A second transfer that meets its late fall carries the same
  // held values. Both start pending after a bc reset, so that the defaults
  // go out without waiting for the reload level to cross.
  // A start that finds the acknowledge still on its way leaves the toggle
  // as it is, so the request stays pending and goes out again after it.
  logic core_pending;
  logic tx_pending;
  logic core_in_flight;
  logic tx_in_flight;
  logic core_start;
  logic tx_start;

  assign core_start = (core_pending || core_reload_sync) && !core_in_flight && core_ready;
  assign tx_start = (tx_pending || tx_reload_sync) && !tx_in_flight && tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pending <= 1'b1;
      tx_pending <= 1'b1;
      core_in_flight <= 1'b0;
      tx_in_flight <= 1'b0;
      cfg_core_toggle <= 1'b0;
      cfg_tx_toggle <= 1'b0;
    end else begin
      // Collect writes
      if (config_write && (reg_addr == ADDR_CONTROL || reg_addr == ADDR_SWITCH_TIMEOUT)) begin
        core_pending <= 1'b1;
      end else if (core_start && core_ack_sync == cfg_core_toggle) begin
        core_pending <= 1'b0;
      end
      if (config_write && reg_addr == ADDR_LATENCY) begin
        tx_pending <= 1'b1;
      end else if (tx_start && tx_ack_sync == cfg_tx_toggle) begin
        tx_pending <= 1'b0;
      end

      // Start a transfer, and end it on the acknowledge or a destination
      // reset. The toggle is set against the acknowledge as seen, because
      // after a bc reset the destination can still hold the one from before
      if (core_start) begin
        cfg_core_toggle <= !core_ack_sync;
        core_in_flight <= 1'b1;
      end else if (!core_ready || core_ack_sync == cfg_core_toggle) begin
        core_in_flight <= 1'b0;
      end
      if (tx_start) begin
        cfg_tx_toggle <= !tx_ack_sync;
        tx_in_flight <= 1'b1;
      end else if (!tx_ready || tx_ack_sync == cfg_tx_toggle) begin
        tx_in_flight <= 1'b0;
      end
    end
  end

  // Held copies, loaded only when a transfer starts
  logic held_clk;

  rtmr_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (core_start || tx_start || in_reset),
    .test_mode(test_mode),
    .gclk     (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fec_request <= 1'b0;
      cfg_hop_rewrite <= 1'b1;
      cfg_switch_timeout <= 8'd16;
      cfg_lag <= 6'(LAG_DEFAULT);
    end else begin
      if (core_start) begin
        cfg_fec_request <= control_fec_request;
        cfg_hop_rewrite <= control_hop_rewrite;
        cfg_switch_timeout <= switch_blocks;
      end
      if (tx_start) begin
        cfg_lag <= latency_lag;
      end
    end
  end

  // Snapshot requests to the counter domains
  logic snapshot_take;

  assign snapshot_take = take_write && snapshot_addr;

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      snap_core_toggle <= 1'b0;
    end else if (snapshot_take) begin
      snap_core_toggle <= !snap_core_toggle;
    end
  end

  always_ff @(posedge clk or negedge tx_side_rst_n) begin
    if (!tx_side_rst_n) begin
      snap_tx_toggle <= 1'b0;
    end else if (snapshot_take) begin
      snap_tx_toggle <= !snap_tx_toggle;
    end
  end

  // The counter units keep their snapshots through a reset of their own
  // domain, so that a read never meets a clear. Read a domain's counters as
  // 0 instead from its caught reset until the next SNAPSHOT.
  logic core_counts_clear;
  logic tx_counts_clear;

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_counts_clear <= 1'b1;
    end else if (!status_core_steady_sync) begin
      core_counts_clear <= 1'b1;
    end else if (snapshot_take) begin
      core_counts_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge tx_side_rst_n) begin
    if (!tx_side_rst_n) begin
      tx_counts_clear <= 1'b1;
    end else if (!tx_reset_steady_sync) begin
      tx_counts_clear <= 1'b1;
    end else if (snapshot_take) begin
      tx_counts_clear <= 1'b0;
    end
  end

  // Back-channel counters, clocked only on an event
  logic [BC_COUNTERS-1:0]    bc_event;
  logic [BC_COUNTERS*16-1:0] bc_count;
  logic [BC_COUNTERS*16-1:0] bc_frozen;
  logic                      count_clk;
  logic                      frozen_clk;

  assign bc_event = {stat_local_drop, stat_local_sent, stat_bc_drop, stat_bc_crc_error, stat_bc_forwarded};

  rtmr_clock_gate u_count_gate (
    .clk      (clk),
    .enable   ((|bc_event) || in_reset),
    .test_mode(test_mode),
    .gclk     (count_clk)
  );

  for (genvar index = 0; index < BC_COUNTERS; index++) begin : g_bc_counter
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        bc_count[index*16 +: 16] <= 16'd0;
      end else if (bc_event[index]) begin
        bc_count[index*16 +: 16] <= bc_count[index*16 +: 16] + 16'd1;
      end
    end
  end

  // Freeze the back-channel counters with every snapshot
  rtmr_clock_gate u_frozen_gate (
    .clk      (clk),
    .enable   (snapshot_take || in_reset),
    .test_mode(test_mode),
    .gclk     (frozen_clk)
  );

  always_ff @(posedge frozen_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_frozen <= '0;
    end else if (snapshot_take) begin
      bc_frozen <= bc_count;
    end
  end

  // Local reply words and a one-cycle BIST request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_data <= 16'd0;
      local_push <= 1'b0;
      local_end <= 1'b0;
      bist_req <= 1'b0;
    end else begin
      local_push <= take_write && (reg_addr == ADDR_LOCAL_DATA);
      local_end <= take_write && (reg_addr == ADDR_LOCAL_END);
      bist_req <= take_write && (reg_addr == ADDR_BIST_CONTROL) && reg_wdata[0];
      if (take_write && reg_addr == ADDR_LOCAL_DATA) begin
        local_data <= reg_wdata[15:0];
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_PARAMS: begin
        read_value[3:0] = 4'(P);
        read_value[15:8] = 8'(FEC_DELAY);
      end
      ADDR_CONTROL: begin
        read_value[0] = control_fec_request;
        read_value[1] = control_hop_rewrite;
      end
      ADDR_LATENCY: begin
        read_value[5:0] = latency_lag;
      end
      ADDR_SWITCH_TIMEOUT: begin
        read_value[7:0] = switch_blocks;
      end
      ADDR_STATUS: begin
        read_value[0] = locked_sync;
        read_value[1] = status_shown[3];
        read_value[4:2] = status_shown[2:0];
        read_value[5] = !core_ready;
        read_value[6] = !tx_ready;
        read_value[7] = snapshot_busy;
        read_value[8] = |bist_busy_sync;
      end
      ADDR_SLIPS: begin
        read_value[15:0] = tx_counts_clear ? 16'd0 : snap_tx_counts[15:0];
      end
      ADDR_SENT_BLOCKS: begin
        read_value[15:0] = tx_counts_clear ? 16'd0 : snap_tx_counts[31:16];
      end
      ADDR_LOCAL_STATUS: begin
        read_value[8:0] = local_level;
        read_value[14:9] = local_open_len;
      end
      ADDR_BIST_STATUS: begin
        read_value[9:0] = bist_done_sync;
        read_value[25:16] = bist_fail & bist_done_sync;
      end
      default: begin
        if (core_snap_addr && !core_counts_clear) begin
          read_value[15:0] = snap_core_counts[reg_addr[2:0]*16 +: 16];
        end
        if (reg_addr >= 12'h030 && reg_addr <= 12'h034) begin
          read_value[15:0] = bc_frozen[reg_addr[2:0]*16 +: 16];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (take) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end
  end

endmodule
