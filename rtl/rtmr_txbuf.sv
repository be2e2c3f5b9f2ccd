// Transmit buffer

module rtmr_txbuf
  import rtmr_pkg::*;
(
  // Write side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  slot,
  input  logic [63:0] fec_word,
  input  logic        fec_valid,
  input  logic [63:0] byp_word,
  input  logic        byp_valid,
  input  logic [7:0]  byp_addr,
  input  logic        desc_push,
  input  logic [7:0]  desc_addr,
  input  logic        desc_fill,

  // Read side
  input  logic [5:0]  cfg_lag,
  input  logic        cfg_loaded,
  output logic [63:0] rd_word,
  output logic        rd_valid,
  output logic [6:0]  rd_index,
  output logic        rd_fill,
  output logic        stat_slip,

  // Memory BIST
  input  logic        bist_req_reg,
  input  logic        bist_req_tap,
  output logic        fec_bist_hold,
  output logic        fec_bist_start,
  input  logic        fec_bist_done,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  localparam int LAST_WORD = BLOCK_WORDS - 1;
  localparam int BIST_LEAD = 4;
  localparam int BIST_HOLD_LIMIT = 20000;
  localparam int TAINT_CYCLES = BLOCK_WORDS + 8;
  localparam int PORT_COUNT_BITS = 13;

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int index = 6; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  // BIST requests and sequencing, core_clk

  localparam logic [1:0] BIST_IDLE   = 2'd0;
  localparam logic [1:0] BIST_LEAD_IN = 2'd1;
  localparam logic [1:0] BIST_PORT_A = 2'd2;
  localparam logic [1:0] BIST_PORT_B = 2'd3;

  logic [1:0]  request_sync;
  logic [1:0]  request_last;
  logic [1:0]  arm_count;
  logic        request_rise;
  logic [1:0]  bist_phase;
  logic [2:0]  lead_count;
  logic [PORT_COUNT_BITS-1:0] port_count;
  logic        bist_running;
  logic [14:0] hold_count;
  logic        fec_done_last;
  logic        b_done_core;
  logic        b_done_low;
  logic        a_start;
  logic        a_busy;
  logic        a_done;
  logic [3:0]  a_fail;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic [15:0] a_bist_din;
  logic [3:0][15:0] a_lane_dout;
  logic        b_busy;
  logic        b_done;
  logic [7:0]  taint;

  rtmr_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .in   ({bist_req_tap, bist_req_reg}),
    .out  (request_sync)
  );

  rtmr_sync u_b_done_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .in   (b_done),
    .out  (b_done_core)
  );

  // Start on a rising request only. A falling one comes at the end of a
  // request or from a source reset. Edges are ignored until the
  // synchronizer holds the source level after a core reset.
  assign request_rise = (arm_count == 2'd3) && ((request_sync & ~request_last) != 2'b00);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_last <= 2'b00;
      arm_count <= 2'd0;
    end else begin
      request_last <= request_sync;
      if (arm_count != 2'd3) begin
        arm_count <= arm_count + 2'd1;
      end
    end
  end

  // Clock the sequencer only from a request to the end of a run
  logic sequence_clk;

  rtmr_clock_gate u_sequence_gate (
    .clk      (core_clk),
    .enable   (request_rise || bist_running || fec_bist_hold || (taint != 8'd0) || !core_rst_n),
    .test_mode(test_mode),
    .gclk     (sequence_clk)
  );

  // Run port A, then port B, as one controller. Port B reports back
  // through a synchronizer, and a reset of tx_clk alone must not leave the
  // write side waiting, hence the time-out.
  always_ff @(posedge sequence_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_phase <= BIST_IDLE;
      lead_count <= 3'd0;
      port_count <= '0;
      bist_running <= 1'b0;
      a_start <= 1'b0;
      b_done_low <= 1'b0;
    end else begin
      a_start <= 1'b0;
      case (bist_phase)
        BIST_IDLE: begin
          if (request_rise) begin
            bist_phase <= BIST_LEAD_IN;
            bist_running <= 1'b1;
            lead_count <= 3'd0;
          end
        end
        BIST_LEAD_IN: begin
          lead_count <= lead_count + 3'd1;
          if (lead_count == 3'(BIST_LEAD - 1)) begin
            bist_phase <= BIST_PORT_A;
            a_start <= 1'b1;
          end
        end
        BIST_PORT_A: begin
          b_done_low <= 1'b0;
          port_count <= '0;
          if (!a_start && !a_busy && a_done) begin
            bist_phase <= BIST_PORT_B;
          end
        end
        default: begin
          port_count <= port_count + 1'b1;
          if (!b_done_core) begin
            b_done_low <= 1'b1;
          end
          if ((b_done_low && b_done_core) || (port_count == '1)) begin
            bist_phase <= BIST_IDLE;
            bist_running <= 1'b0;
          end
        end
      endcase
    end
  end

  assign bist_busy = bist_running;

  // Hold the FEC clock for the delay-buffer BIST and start it after the
  // same lead. It ends on its done, or by the time-out when the domain is off.
  always_ff @(posedge sequence_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fec_bist_hold <= 1'b0;
      fec_bist_start <= 1'b0;
      hold_count <= 15'd0;
      fec_done_last <= 1'b0;
    end else begin
      fec_done_last <= fec_bist_done;
      fec_bist_start <= 1'b0;
      if (request_rise && !fec_bist_hold) begin
        fec_bist_hold <= 1'b1;
        hold_count <= 15'd0;
      end else if (fec_bist_hold) begin
        hold_count <= hold_count + 15'd1;
        if (hold_count == 15'(BIST_LEAD - 1)) begin
          fec_bist_start <= 1'b1;
        end
        if (hold_count > 15'(BIST_LEAD) && fec_bist_done && !fec_done_last) begin
          fec_bist_hold <= 1'b0;
        end
        if (hold_count == 15'(BIST_LEAD + BIST_HOLD_LIMIT - 1)) begin
          fec_bist_hold <= 1'b0;
        end
      end
    end
  end

  // Write register and write pointer, core_clk

  logic [7:0]  write_pointer;
  logic        write_request;
  logic        write_clk;
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [7:0]  write_gray;

  assign write_pointer = slot - 8'(FEC_DELAY);
  assign write_request = fec_valid || byp_valid;

  rtmr_clock_gate u_write_gate (
    .clk      (core_clk),
    .enable   (write_request),
    .test_mode(test_mode),
    .gclk     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= fec_valid ? write_pointer : byp_addr;
    write_data <= fec_valid ? fec_word : byp_word;
  end

  // Reset the pointer one behind its first value, so that it moves by one
  // step when the reset ends. core_alive tells the read side that the
  // write side runs.
  logic core_alive;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      write_enable <= 1'b0;
      write_gray <= binary_to_gray(8'(-FEC_DELAY - 1));
    end else begin
      core_alive <= 1'b1;
      write_enable <= write_request && !bist_running;
      write_gray <= binary_to_gray(write_pointer);
    end
  end

  // tx_clk watch, core_clk

  logic       tx_half;
  logic       tx_beat;
  logic       beat_core;
  logic       beat_last;
  logic       beat_moved;
  logic [3:0] watch_count;
  logic       tx_stalled;

  rtmr_sync u_beat_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .in   (tx_beat),
    .out  (beat_core)
  );

  assign beat_moved = beat_core ^ beat_last;

  // Raise tx_stalled after 16 core cycles without a move of the tx_clk
  // toggle, where a running tx_clk leaves at most 3, and a stop the slip
  // window absorbs at most 9. Hold it for 16 moves (32 tx_clk edges) after
  // the restart, which is longer than the read side needs to take it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_last <= 1'b0;
      watch_count <= 4'd0;
      tx_stalled <= 1'b0;
    end else begin
      beat_last <= beat_core;
      if (!tx_stalled && beat_moved) begin
        watch_count <= 4'd0;
      end else if (!tx_stalled || beat_moved) begin
        watch_count <= watch_count + 4'd1;
      end
      if ((watch_count == 4'd15) && (tx_stalled == beat_moved)) begin
        tx_stalled <= !tx_stalled;
      end
    end
  end

  // Descriptor queue, core_clk

  logic [7:0]  entry_addr [4];
  logic [3:0]  entry_fill;
  logic [2:0]  desc_write;
  logic [2:0]  desc_write_next;
  logic [2:0]  desc_write_gray;
  logic        desc_clk;

  assign desc_write_next = desc_write + 3'd1;

  // Mark fill every block that a BIST run may have overwritten or starved
  always_ff @(posedge sequence_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taint <= 8'd0;
    end else if (bist_running) begin
      taint <= 8'(TAINT_CYCLES);
    end else if (taint != 8'd0) begin
      taint <= taint - 8'd1;
    end
  end

  // Clock the queue on a push only. Entries reset to fill, so a pointer
  // caught in a reset reads no data.
  rtmr_clock_gate u_desc_gate (
    .clk      (core_clk),
    .enable   (desc_push || !core_rst_n),
    .test_mode(test_mode),
    .gclk     (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_addr[entry] <= 8'd0;
      end
      entry_fill <= 4'hF;
      desc_write <= 3'd0;
      desc_write_gray <= 3'd0;
    end else begin
      entry_addr[desc_write[1:0]] <= desc_addr;
      entry_fill[desc_write[1:0]] <= desc_fill || bist_running || (taint != 8'd0);
      desc_write <= desc_write_next;
      desc_write_gray <= 3'(binary_to_gray({5'd0, desc_write_next}));
    end
  end

  // Pointers, configuration and BIST state, tx_clk

  logic [7:0] write_sync;
  logic [7:0] write_sync_binary;
  logic [7:0] write_position;
  logic [2:0] desc_sync;
  logic [2:0] desc_write_tx;
  logic       running_tx;
  logic       core_up;
  logic       stall_tx;
  logic       hold_fill;
  logic       a_done_tx;
  logic       a_done_tx_last;
  logic       b_start;
  logic       bist_active;
  logic       loaded;
  logic [5:0] lag;
  logic [5:0] lag_clamped;
  logic [5:0] lag_low;
  logic [5:0] lag_high;
  logic [5:0] lag_top;

  rtmr_sync #(
    .WIDTH(8)
  ) u_write_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .in   (write_gray),
    .out  (write_sync)
  );

  rtmr_sync #(
    .WIDTH(3)
  ) u_desc_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .in   (desc_write_gray),
    .out  (desc_sync)
  );

  rtmr_sync #(
    .WIDTH(3)
  ) u_state_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .in   ({core_alive, a_done, bist_running}),
    .out  ({core_up, a_done_tx, running_tx})
  );

  rtmr_sync u_stall_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .in   (tx_stalled),
    .out  (stall_tx)
  );

  assign write_sync_binary = gray_to_binary(write_sync);
  assign desc_write_tx = 3'(gray_to_binary({5'd0, desc_sync}));

  // Take port A's done as found for three cycles after a tx reset, because
  // the core side can still be in its port B phase with done at 1
  logic [2:0] b_settle;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      b_settle <= 3'b000;
    end else begin
      b_settle <= {b_settle[1:0], 1'b1};
    end
  end

  assign b_start = b_settle[2] && running_tx && a_done_tx && !a_done_tx_last;

  assign bist_active = running_tx || b_busy;

  // Send fill and drop descriptors while a BIST runs or the write side is in reset
  assign hold_fill = bist_active || !core_up;

  // The write pointer stands still during a core reset, which leaves the
  // level anywhere in the window. Set the read address again, like a slip
  // but not counted, once the restarted pointer has passed the synchronizer.
  logic [2:0] core_up_delay;
  logic       recenter;

  assign recenter = core_up_delay[1] && !core_up_delay[2];

  // Cap the window's top edge. The pointer crossing adds a fraction of a
  // cycle to the late phase, so a read level of 26 at LAG_MAX would exceed
  // 240 cycles of forward latency.
  localparam int LEVEL_TOP = 25;

  always_comb begin
    lag_clamped = cfg_lag;
    if (cfg_lag < 6'(LAG_MIN)) begin
      lag_clamped = 6'(LAG_MIN);
    end else if (cfg_lag > 6'(LAG_MAX)) begin
      lag_clamped = 6'(LAG_MAX);
    end
    lag_top = lag_clamped + 6'(SLIP_WINDOW);
    if (lag_top > 6'(LEVEL_TOP)) begin
      lag_top = 6'(LEVEL_TOP);
    end
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_half <= 1'b0;
      tx_beat <= 1'b0;
      write_position <= 8'd0;
      core_up_delay <= 3'b000;
      a_done_tx_last <= 1'b0;
      loaded <= 1'b0;
      lag <= 6'(LAG_DEFAULT);
      lag_low <= 6'(LAG_DEFAULT - SLIP_WINDOW);
      lag_high <= 6'((LAG_DEFAULT + SLIP_WINDOW < LEVEL_TOP) ? LAG_DEFAULT + SLIP_WINDOW : LEVEL_TOP);
    end else begin
      // Toggle tx_beat at every second edge. A toggle at every edge, sampled
      // by a core_clk of the same frequency and phase, can read as still for
      // 16 cycles in a row while tx_clk runs.
      tx_half <= !tx_half;
      tx_beat <= tx_beat ^ tx_half;
      write_position <= write_sync_binary;
      core_up_delay <= {core_up_delay[1:0], core_up};
      a_done_tx_last <= a_done_tx;
      loaded <= cfg_loaded;
      lag <= lag_clamped;
      lag_low <= lag_clamped - 6'(SLIP_WINDOW);
      lag_high <= lag_top;
    end
  end

  // Stop elaboration unless the forward latency stays within 240 cycles.
  // The worst case is LAG_MAX at the window's top edge, with the Gray
  // pointer taken one tx_clk edge after the core_clk edge that moved it.
  // The crossing delay adds a fraction of a cycle to that sum, so the sum
  // itself must stay below 240. Verilator takes $error as a warning, which
  // -Wno-fatal lets through, so a module that does not exist stops it too.
  localparam int RECEIVE_STAGES = 5;
  localparam int WRITE_STAGES = 1;
  localparam int POINTER_STAGES = 3;
  localparam int READ_STAGES = 3;
  localparam int WORST_LEVEL = (LAG_MAX + SLIP_WINDOW < LEVEL_TOP) ? LAG_MAX + SLIP_WINDOW : LEVEL_TOP;
  localparam int WORST_LATENCY = RECEIVE_STAGES + FEC_DELAY + WRITE_STAGES + POINTER_STAGES +
                                 WORST_LEVEL + READ_STAGES;

  if (WORST_LATENCY >= 240) begin : g_latency_limit
    $error("rtmr_txbuf: worst forward latency %0d core cycles and a crossing delay, above 240",
           WORST_LATENCY);
    rtmr_latency_above_240 u_stop ();
  end

  // Read address, block framing and slips, tx_clk

  logic       started;
  logic [7:0] read_address;
  logic [6:0] last_index;
  logic       last_fill;
  logic       last_self;
  logic [2:0] desc_read;
  logic [2:0] desc_behind;
  logic       desc_excess;
  logic       desc_crowded;
  logic       stall_last;
  logic       stall_rise;
  logic [3:0] stall_guard;
  logic       stall_slip;
  logic       stall_start;
  logic       head_valid;
  logic [7:0] head_addr;
  logic       head_fill;
  logic [7:0] head_distance;
  logic       head_start;
  logic       head_stale;
  logic [7:0] level;
  logic       slip_seen;
  logic       slip;
  logic       block_begin;
  logic       wrap;
  logic [6:0] this_index;
  logic       this_fill;
  logic       this_self;
  logic       read_enable;

  assign head_valid = (desc_read != desc_write_tx);
  assign head_addr = entry_addr[desc_read[1:0]];
  assign head_fill = entry_fill[desc_read[1:0]];
  assign head_distance = head_addr - read_address;
  assign head_start = head_valid && (head_distance == 8'd0);
  assign head_stale = head_valid && head_distance[7];

  // Slip when more than one descriptor waits and the head is not taken in
  // this cycle. Only a stop of tx_clk leaves the queue so full, and by then
  // its entries may be overwritten and their start addresses a lap behind,
  // so all of them are dropped, also at a slip that the level or the stall
  // raised.
  assign desc_behind = desc_write_tx - desc_read;
  assign desc_excess = (desc_behind > 3'd1);

  // Slip on the rise of tx_stalled, which the rise register puts in the same
  // cycle as the level after the restart. The guard drops a rise that comes
  // up to 15 cycles after a slip or a tx reset, because that slip or reset
  // has already realigned the read side.
  assign stall_slip = stall_rise && (stall_guard == 4'd0);
  assign stall_start = stall_tx && !stall_last && (stall_guard == 4'd0);

  assign level = write_position - read_address;
  assign slip_seen = started && ((level < {2'd0, lag_low}) || (level > {2'd0, lag_high}) || desc_crowded || stall_slip);
  assign slip = slip_seen || (started && recenter);

  // A descriptor opens a block at the end of a block or inside a
  // self-framed fill block. One that starts inside another block, after a
  // slip moved the read address forward, is dropped with it.
  assign wrap = (last_index == 7'(LAST_WORD));
  assign block_begin = started && !hold_fill && head_start && (wrap || last_self);
  assign this_index = (block_begin || wrap) ? 7'd0 : last_index + 7'd1;
  assign this_fill = hold_fill || slip || (block_begin ? head_fill : (wrap || last_fill));
  assign this_self = !block_begin && (wrap || last_self);
  assign read_enable = started && !this_fill;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      started <= 1'b0;
      read_address <= 8'd0;
      last_index <= 7'(LAST_WORD);
      last_fill <= 1'b1;
      last_self <= 1'b1;
      desc_read <= 3'd0;
      desc_crowded <= 1'b0;
      stall_last <= 1'b0;
      stall_rise <= 1'b0;
      stall_guard <= 4'd15;
      stat_slip <= 1'b0;
    end else begin
      stat_slip <= slip_seen;
      desc_crowded <= !slip && !hold_fill && desc_excess && !head_start && !head_stale;
      stall_last <= stall_tx;
      stall_rise <= stall_tx && !stall_last;
      if (slip) begin
        stall_guard <= 4'd15;
      end else if (stall_guard != 4'd0) begin
        stall_guard <= stall_guard - 4'd1;
      end
      if (!started) begin
        started <= loaded;
        read_address <= write_position + 8'd1 - {2'd0, lag};
      end else if (slip) begin
        read_address <= write_position + 8'd1 - {2'd0, lag};
      end else begin
        read_address <= read_address + 8'd1;
      end
      if (started) begin
        last_index <= this_index;
        last_fill <= this_fill;
        last_self <= this_self;
      end
      if (!started || hold_fill || desc_crowded || (slip && desc_excess)) begin
        desc_read <= desc_write_tx;
      end else if (head_start || head_stale) begin
        desc_read <= desc_read + 3'd1;
      end
    end
  end

  // Read data register follows the macro, two cycles after the address.
  // The words read on the first three edges after a restart of tx_clk used
  // the stale level, and after a long stop the write side has lapped their
  // addresses. stall_start turns the first two into fill, one after the
  // register and one in it, and the slip on the next edge turns the third.
  logic       read_issued;
  logic [6:0] stage_index;
  logic       stage_fill;
  logic       stage_valid;
  logic       output_fill;
  logic       read_clk;
  logic [3:0][15:0] b_lane_dout;
  logic [63:0] b_dout;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_issued <= 1'b0;
      stage_index <= 7'd0;
      stage_fill <= 1'b1;
      stage_valid <= 1'b0;
      rd_index <= 7'd0;
      output_fill <= 1'b1;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= read_enable;
      stage_index <= this_index;
      stage_fill <= this_fill;
      stage_valid <= started;
      rd_index <= stage_index;
      output_fill <= stage_fill || slip || stall_start;
      rd_valid <= stage_valid;
    end
  end

  assign rd_fill = output_fill || stall_start;

  rtmr_clock_gate u_read_gate (
    .clk      (tx_clk),
    .enable   (read_issued),
    .test_mode(test_mode),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_word <= b_dout;
  end

  // Memories, u_ramk holding bytes k and k+4 of each word

  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic [15:0] b_bist_din;
  logic [3:0]  b_fail;
  logic        a_port_b;
  logic        b_port_b;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign b_dout[lane*8 +: 8] = b_lane_dout[lane][7:0];
    assign b_dout[(lane+4)*8 +: 8] = b_lane_dout[lane][15:8];
  end

  rtmr_sram_2p u_ram0 (
    .a_clk      (core_clk),
    .a_men      (write_enable),
    .a_wen      (write_enable),
    .a_ren      (1'b0),
    .a_addr     (write_addr),
    .a_din      ({write_data[39:32], write_data[7:0]}),
    .a_dout     (a_lane_dout[0]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din (a_bist_din),
    .b_clk      (tx_clk),
    .b_men      (read_enable),
    .b_wen      (1'b0),
    .b_ren      (read_enable),
    .b_addr     (read_address),
    .b_din      (16'd0),
    .b_dout     (b_lane_dout[0]),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din (b_bist_din)
  );

  rtmr_sram_2p u_ram1 (
    .a_clk      (core_clk),
    .a_men      (write_enable),
    .a_wen      (write_enable),
    .a_ren      (1'b0),
    .a_addr     (write_addr),
    .a_din      ({write_data[47:40], write_data[15:8]}),
    .a_dout     (a_lane_dout[1]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din (a_bist_din),
    .b_clk      (tx_clk),
    .b_men      (read_enable),
    .b_wen      (1'b0),
    .b_ren      (read_enable),
    .b_addr     (read_address),
    .b_din      (16'd0),
    .b_dout     (b_lane_dout[1]),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din (b_bist_din)
  );

  rtmr_sram_2p u_ram2 (
    .a_clk      (core_clk),
    .a_men      (write_enable),
    .a_wen      (write_enable),
    .a_ren      (1'b0),
    .a_addr     (write_addr),
    .a_din      ({write_data[55:48], write_data[23:16]}),
    .a_dout     (a_lane_dout[2]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din (a_bist_din),
    .b_clk      (tx_clk),
    .b_men      (read_enable),
    .b_wen      (1'b0),
    .b_ren      (read_enable),
    .b_addr     (read_address),
    .b_din      (16'd0),
    .b_dout     (b_lane_dout[2]),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din (b_bist_din)
  );

  rtmr_sram_2p u_ram3 (
    .a_clk      (core_clk),
    .a_men      (write_enable),
    .a_wen      (write_enable),
    .a_ren      (1'b0),
    .a_addr     (write_addr),
    .a_din      ({write_data[63:56], write_data[31:24]}),
    .a_dout     (a_lane_dout[3]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din (a_bist_din),
    .b_clk      (tx_clk),
    .b_men      (read_enable),
    .b_wen      (1'b0),
    .b_ren      (read_enable),
    .b_addr     (read_address),
    .b_din      (16'd0),
    .b_dout     (b_lane_dout[3]),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din (b_bist_din)
  );

  // Port A BIST in core_clk, then port B in tx_clk once A is done. Each
  // controller is clocked from its start to its done, after which every
  // register it holds is static.
  logic bist_a_clk;
  logic bist_b_clk;

  rtmr_clock_gate u_bist_a_gate (
    .clk      (core_clk),
    .enable   (a_start || a_busy || !core_rst_n),
    .test_mode(test_mode),
    .gclk     (bist_a_clk)
  );

  rtmr_clock_gate u_bist_b_gate (
    .clk      (tx_clk),
    .enable   (b_start || b_busy || !tx_rst_n),
    .test_mode(test_mode),
    .gclk     (bist_b_clk)
  );

  rtmr_mbist #(
    .MACROS   (4),
    .TWO_PORTS(1'b0)
  ) u_bist_a (
    .clk      (bist_a_clk),
    .rst_n    (core_rst_n),
    .start    (a_start),
    .busy     (a_busy),
    .done     (a_done),
    .fail     (a_fail),
    .port_b   (a_port_b),
    .bist_en  (a_bist_en),
    .bist_men (a_bist_men),
    .bist_wen (a_bist_wen),
    .bist_ren (a_bist_ren),
    .bist_addr(a_bist_addr),
    .bist_din (a_bist_din),
    .bist_dout(a_lane_dout)
  );

  rtmr_mbist #(
    .MACROS   (4),
    .TWO_PORTS(1'b0)
  ) u_bist_b (
    .clk      (bist_b_clk),
    .rst_n    (tx_rst_n),
    .start    (b_start),
    .busy     (b_busy),
    .done     (b_done),
    .fail     (b_fail),
    .port_b   (b_port_b),
    .bist_en  (b_bist_en),
    .bist_men (b_bist_men),
    .bist_wen (b_bist_wen),
    .bist_ren (b_bist_ren),
    .bist_addr(b_bist_addr),
    .bist_din (b_bist_din),
    .bist_dout(b_lane_dout)
  );

  // Take port A's fail flags into tx_clk when port B starts, since they are
  // static once A's synchronized done has risen
  logic [3:0] a_fail_tx;

  always_ff @(posedge bist_b_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      a_fail_tx <= 4'b0000;
    end else if (b_start) begin
      a_fail_tx <= a_fail;
    end
  end

  assign bist_done = b_done;
  assign bist_fail = a_fail_tx | b_fail;

  // Check the crossing in simulation at the Gray source. Away from a core
  // reset, write_gray changes at most one bit a core_clk edge. The
  // synchronized value may step by more, by two when two core_clk edges
  // fall in one tx_clk period and by the length of a tx_clk stop.
  property write_pointer_step;
    @(posedge core_clk) disable iff (!core_rst_n)
      (core_alive && $past(core_alive)) |-> $onehot0(write_gray ^ $past(write_gray));
  endproperty

  assert property (write_pointer_step)
    else $error("rtmr_txbuf: Gray write pointer changed from %h to %h in one core cycle",
                $past(write_gray), write_gray);

endmodule
