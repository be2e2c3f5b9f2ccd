// Back channel: far-end queue, local replies and merge

module rtmr_bc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Far-end packets in, merged packets out
  input  logic [15:0] bc_rx_data,
  input  logic        bc_rx_valid,
  input  logic        bc_rx_last,
  output logic [15:0] bc_tx_data,
  output logic        bc_tx_valid,
  output logic        bc_tx_last,

  // Local replies from the register file
  input  logic [15:0] local_data,
  input  logic        local_push,
  input  logic        local_end,
  output logic [8:0]  local_level,
  output logic [5:0]  local_open_len,

  // Events
  output logic        stat_forwarded,
  output logic        stat_crc_error,
  output logic        stat_drop,
  output logic        stat_local_sent,
  output logic        stat_local_drop,

  // Memory BIST
  input  logic        bist_req_reg,
  input  logic        bist_req_tap,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

  localparam int MAX_PACKET = 64;
  localparam int MAX_REPLY = 63;

  // Read-side modes
  localparam logic [1:0] SEND_NONE  = 2'd0;
  localparam logic [1:0] SEND_FAR   = 2'd1;
  localparam logic [1:0] SEND_LOCAL = 2'd2;

  // Memory BIST request from the register file or the TAP
  logic       tap_req_sync;
  logic       tap_req_seen;
  logic       reg_req_seen;
  logic [2:0] settle;
  logic       bist_request;
  logic       bist_pending;
  logic       bist_start;
  logic       bist_running;
  logic       bist_running_q;
  logic       bist_hold;
  logic       read_idle;

  rtmr_sync u_tap_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .in   (bist_req_tap),
    .out  (tap_req_sync)
  );

  // Start on a rising request only, so that the fall of a source reset
  // starts nothing. The TAP level is taken as found for three cycles after
  // a bc reset.
  assign bist_request = settle[2] && ((bist_req_reg && !reg_req_seen) || (tap_req_sync && !tap_req_seen));

  // Start only between packets, so that no packet leaves cut short
  assign bist_start = bist_pending && read_idle;
  assign bist_hold = bist_pending || bist_running || bist_running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'b000;
      reg_req_seen <= 1'b0;
      tap_req_seen <= 1'b0;
      bist_pending <= 1'b0;
      bist_running_q <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      reg_req_seen <= bist_req_reg;
      tap_req_seen <= tap_req_sync;
      bist_running_q <= bist_running;
      if (bist_start) begin
        bist_pending <= 1'b0;
      end else if (bist_request && !bist_running) begin
        bist_pending <= 1'b1;
      end
    end
  end

  assign bist_busy = bist_pending || bist_running;

  // Controller clocked only while it runs, and during reset so that it
  // takes its reset values even where the reset net never changes
  logic        bist_clk;
  logic        bist_port_b;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [15:0] bist_din;
  logic [31:0] bist_dout;
  logic [15:0] far_a_dout;
  logic [15:0] far_b_dout;
  logic [15:0] local_a_dout;
  logic [15:0] local_b_dout;

  rtmr_clock_gate u_bist_gate (
    .clk      (clk),
    .enable   (bist_start || bist_running || !rst_n),
    .test_mode(test_mode),
    .gclk     (bist_clk)
  );

  rtmr_mbist #(
    .MACROS         (2),
    .TWO_PORTS      (1),
    .DOUT_REGISTERED(1)
  ) u_bist (
    .clk      (bist_clk),
    .rst_n    (rst_n),
    .start    (bist_start),
    .busy     (bist_running),
    .done     (bist_done),
    .fail     (bist_fail),
    .port_b   (bist_port_b),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout)
  );

  // Port A's read registers. Port B's are the read path's far_q and
  // local_q, so the select between the ports stands behind both registers.
  logic [15:0] far_a_q;
  logic [15:0] local_a_q;
  logic [15:0] far_q;
  logic [15:0] local_q;

  always_ff @(posedge bist_clk) begin
    far_a_q <= far_a_dout;
    local_a_q <= local_a_dout;
  end

  assign bist_dout = bist_port_b ? {local_q, far_q} : {local_a_q, far_a_q};

  // Register the far-end input
  logic [15:0] rx_data_q;
  logic        rx_valid_q;
  logic        rx_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_last_q <= 1'b0;
    end else begin
      rx_valid_q <= bc_rx_valid;
      rx_last_q <= bc_rx_last;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= bc_rx_data;
  end

  // Far-end queue pointers, with a wrap bit so that a full queue reads 256
  logic [8:0] far_wr;
  logic [8:0] far_commit;
  logic [8:0] far_rd;
  logic [8:0] far_used;
  logic       far_full;

  assign far_used = far_wr - far_rd;
  assign far_full = far_used[8];

  // Check each far-end packet as it arrives
  logic [6:0]  rx_count;
  logic        rx_discard;
  logic [15:0] rx_crc;
  logic [15:0] rx_crc_in;
  logic [15:0] rx_crc_next;
  logic        rx_over_length;
  logic        rx_drop_now;
  logic        far_write;

  assign rx_crc_in = (rx_count == 7'd0) ? 16'hFFFF : rx_crc;

  rtmr_crc16 u_rx_crc (
    .crc (rx_crc_in),
    .data(rx_data_q),
    .next(rx_crc_next)
  );

  assign rx_over_length = (rx_count == 7'(MAX_PACKET));
  assign rx_drop_now = rx_discard || rx_over_length || far_full || bist_hold;
  assign far_write = rx_valid_q && !rx_drop_now;

  // Mark the last word of every packet written, one flag per queue word
  logic [255:0] far_last;

  always_ff @(posedge clk) begin
    if (far_write) begin
      far_last[far_wr[7:0]] <= rx_last_q;
    end
  end

  // Local reply queue state
  logic [8:0]  local_wr;
  logic [8:0]  local_commit;
  logic [8:0]  local_rd;
  logic [8:0]  local_used;
  logic        reply_open;
  logic        reply_bad;
  logic [5:0]  reply_words;
  logic [8:0]  reply_start;
  logic [15:0] reply_crc;
  logic [15:0] reply_crc_in;
  logic [15:0] reply_crc_next;
  logic        header_write;
  logic [5:0]  header_words;
  logic [7:0]  header_addr;
  logic        word_fits;
  logic        reply_keep;
  logic        local_write;
  logic [7:0]  local_write_addr;
  logic [15:0] local_write_data;
  logic [7:0]  local_a_addr;

  assign local_used = local_wr - local_rd;

  // A reply occupies a length word, its data words and its CRC word. A word
  // fits while the CRC word still has room behind it.
  always_comb begin
    if (!reply_open) begin
      word_fits = (local_used <= 9'd253) && !bist_hold;
    end else begin
      word_fits = !reply_bad && (reply_words != 6'(MAX_REPLY)) && (local_used <= 9'd254) && !bist_hold;
    end
  end

  assign reply_keep = reply_open && !reply_bad && !bist_hold;
  assign reply_crc_in = reply_open ? reply_crc : 16'hFFFF;

  rtmr_crc16 u_reply_crc (
    .crc (reply_crc_in),
    .data(local_data),
    .next(reply_crc_next)
  );

  // Select the local write: data word, CRC word, or length word
  always_comb begin
    local_write = 1'b0;
    local_write_addr = local_wr[7:0];
    local_write_data = local_data;
    if (local_push && word_fits) begin
      local_write = 1'b1;
      local_write_addr = reply_open ? local_wr[7:0] : local_wr[7:0] + 8'd1;
    end else if (local_end && reply_keep) begin
      local_write = 1'b1;
      local_write_data = reply_crc;
    end else if (header_write && !bist_hold) begin
      local_write = 1'b1;
      local_write_addr = header_addr;
      local_write_data = {10'd0, header_words};
    end
  end

  // Read side state
  logic [1:0]  send_mode;
  logic [6:0]  send_remaining;
  logic [8:0]  head_addr;
  logic [5:0]  head_data;
  logic        head_valid;
  logic [5:0]  head_words;
  logic        head_read_busy;
  logic        far_read;
  logic        far_read_last;
  logic        local_read;
  logic        local_read_last;
  logic        header_read;
  logic        head_pending;
  logic        boundary;
  logic [8:0]  far_rd_next;
  logic        far_ready;
  logic        local_ready;
  logic [9:0]  room_needed;

  // Pipeline from read to output
  logic        s1_valid;
  logic        s1_local;
  logic        s1_last;
  logic        s1_header;
  logic        s2_valid;
  logic        s2_local;
  logic        s2_last;
  logic        s2_header;

  // Issue one read per cycle in the current mode
  assign far_read = (send_mode == SEND_FAR);
  assign far_read_last = far_read && far_last[far_rd[7:0]];
  assign local_read = (send_mode == SEND_LOCAL);
  assign local_read_last = local_read && (send_remaining == 7'd1);

  // Fetch the next length word on port A in a cycle without a local write,
  // so that it arrives while a reply is still being sent on port B
  assign head_pending = !head_valid && (head_addr != local_commit);
  assign header_read = head_pending && !head_read_busy && !bist_hold && !local_push && !local_end && !header_write;
  assign local_a_addr = header_read ? head_addr[7:0] : local_write_addr;

  // Choose the next packet at a boundary. A reply goes first only when the
  // far-end queue can still take a longest packet after the reply has gone.
  // Choose nothing while a closed reply's length word is still on its way,
  // because a reply of 1 or 2 words ends before the next one is fetched.
  assign boundary = (send_mode == SEND_NONE) || far_read_last || local_read_last;
  assign far_rd_next = far_read ? far_rd + 9'd1 : far_rd;
  assign far_ready = (far_commit != far_rd_next);
  assign room_needed = {1'b0, far_used} + {4'd0, head_words} + 10'd1 + 10'(MAX_PACKET);
  assign local_ready = head_valid && (room_needed <= 10'd256);
  assign read_idle = (send_mode == SEND_NONE) && !s1_valid && !s2_valid && !s1_header && !s2_header && !head_read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_mode <= SEND_NONE;
      send_remaining <= 7'd0;
      far_rd <= 9'd0;
      local_rd <= 9'd0;
      head_addr <= 9'd0;
      head_valid <= 1'b0;
      head_words <= 6'd0;
      head_read_busy <= 1'b0;
      stat_forwarded <= 1'b0;
      stat_local_sent <= 1'b0;
    end else begin
      stat_forwarded <= far_read_last;
      stat_local_sent <= local_read_last;

      // Advance the read pointers
      if (far_read) begin
        far_rd <= far_rd + 9'd1;
      end
      if (local_read) begin
        local_rd <= local_rd + 9'd1;
        send_remaining <= send_remaining - 7'd1;
      end

      // Fetch the length word of the next reply
      if (header_read) begin
        head_read_busy <= 1'b1;
      end
      if (s2_header) begin
        head_valid <= 1'b1;
        head_words <= head_data;
        head_read_busy <= 1'b0;
      end

      // Pick the next packet
      if (boundary) begin
        if (bist_hold) begin
          send_mode <= SEND_NONE;
        end else if (local_ready) begin
          send_mode <= SEND_LOCAL;
          send_remaining <= {1'b0, head_words} + 7'd1;
          local_rd <= head_addr + 9'd1;
          head_addr <= head_addr + {3'd0, head_words} + 9'd2;
          head_valid <= 1'b0;
        end else if (far_ready && !head_pending) begin
          send_mode <= SEND_FAR;
        end else begin
          send_mode <= SEND_NONE;
        end
      end

      // Empty both queues when the BIST starts
      if (bist_start) begin
        far_rd <= 9'd0;
        local_rd <= 9'd0;
        head_addr <= 9'd0;
        head_valid <= 1'b0;
      end
    end
  end

  // Far-end receive and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_wr <= 9'd0;
      far_commit <= 9'd0;
      rx_count <= 7'd0;
      rx_discard <= 1'b0;
      rx_crc <= 16'hFFFF;
      stat_drop <= 1'b0;
      stat_crc_error <= 1'b0;
    end else begin
      stat_drop <= 1'b0;
      stat_crc_error <= 1'b0;
      if (rx_valid_q) begin
        if (rx_last_q) begin
          rx_count <= 7'd0;
          rx_discard <= 1'b0;
          if (rx_drop_now) begin
            stat_drop <= 1'b1;
            far_wr <= far_commit;
          end else if (rx_crc_next != 16'd0) begin
            stat_crc_error <= 1'b1;
            far_wr <= far_commit;
          end else begin
            far_wr <= far_wr + 9'd1;
            far_commit <= far_wr + 9'd1;
          end
        end else begin
          rx_discard <= rx_drop_now;
          rx_crc <= rx_crc_next;
          if (!rx_over_length) begin
            rx_count <= rx_count + 7'd1;
          end
          if (far_write) begin
            far_wr <= far_wr + 9'd1;
          end
        end
      end
      if (bist_start) begin
        far_wr <= 9'd0;
        far_commit <= 9'd0;
      end
    end
  end

  // Local reply build, close and discard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_wr <= 9'd0;
      local_commit <= 9'd0;
      reply_open <= 1'b0;
      reply_bad <= 1'b0;
      reply_words <= 6'd0;
      reply_start <= 9'd0;
      reply_crc <= 16'hFFFF;
      header_write <= 1'b0;
      header_words <= 6'd0;
      header_addr <= 8'd0;
      stat_local_drop <= 1'b0;
    end else begin
      stat_local_drop <= 1'b0;
      header_write <= 1'b0;

      // Append a word, opening a reply on its first word
      if (local_push) begin
        reply_open <= 1'b1;
        if (!reply_open) begin
          reply_start <= local_wr;
        end
        if (word_fits) begin
          reply_words <= reply_words + 6'd1;
          reply_crc <= reply_crc_next;
          local_wr <= reply_open ? local_wr + 9'd1 : local_wr + 9'd2;
        end else begin
          reply_bad <= 1'b1;
        end
      end

      // Close the reply: write its CRC now and its length next cycle
      if (local_end && reply_open) begin
        reply_open <= 1'b0;
        reply_bad <= 1'b0;
        reply_words <= 6'd0;
        if (reply_keep) begin
          local_wr <= local_wr + 9'd1;
          header_write <= 1'b1;
          header_words <= reply_words;
          header_addr <= reply_start[7:0];
        end else begin
          local_wr <= reply_start;
          stat_local_drop <= 1'b1;
        end
      end

      // Publish the reply once its length word is written
      if (header_write) begin
        local_commit <= local_wr;
      end

      // Empty the queue when the BIST starts; an open reply is then dropped
      if (bist_start) begin
        local_wr <= 9'd0;
        local_commit <= 9'd0;
        reply_start <= 9'd0;
        if (reply_open) begin
          reply_bad <= 1'b1;
        end
      end
    end
  end

  assign local_level = local_used;
  assign local_open_len = reply_words;

  // Track reads to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_local <= 1'b0;
      s1_last <= 1'b0;
      s1_header <= 1'b0;
      s2_valid <= 1'b0;
      s2_local <= 1'b0;
      s2_last <= 1'b0;
      s2_header <= 1'b0;
    end else begin
      s1_valid <= far_read || local_read;
      s1_local <= local_read;
      s1_last <= far_read_last || local_read_last;
      s1_header <= header_read;
      s2_valid <= s1_valid;
      s2_local <= s1_local;
      s2_last <= s1_last;
      s2_header <= s1_header;
    end
  end

  // Register read data straight at the macro outputs
  always_ff @(posedge clk) begin
    far_q <= far_b_dout;
    local_q <= local_b_dout;
    head_data <= local_a_dout[5:0];
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_tx_valid <= 1'b0;
      bc_tx_last <= 1'b0;
      bc_tx_data <= 16'd0;
    end else begin
      bc_tx_valid <= s2_valid;
      bc_tx_last <= s2_valid && s2_last;
      if (s2_valid) begin
        bc_tx_data <= s2_local ? local_q : far_q;
      end
    end
  end

  // Queue memories: port A writes, port B reads
  rtmr_sram_2p u_far_ram (
    .a_clk      (clk),
    .a_men      (far_write),
    .a_wen      (far_write),
    .a_ren      (1'b0),
    .a_addr     (far_wr[7:0]),
    .a_din      (rx_data_q),
    .a_dout     (far_a_dout),
    .a_bist_en  (bist_en && !bist_port_b),
    .a_bist_men (bist_men),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_clk      (clk),
    .b_men      (far_read),
    .b_wen      (1'b0),
    .b_ren      (far_read),
    .b_addr     (far_rd[7:0]),
    .b_din      (16'd0),
    .b_dout     (far_b_dout),
    .b_bist_en  (bist_en && bist_port_b),
    .b_bist_men (bist_men),
    .b_bist_wen (bist_wen),
    .b_bist_ren (bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din (bist_din)
  );

  rtmr_sram_2p u_local_ram (
    .a_clk      (clk),
    .a_men      (local_write || header_read),
    .a_wen      (local_write),
    .a_ren      (header_read),
    .a_addr     (local_a_addr),
    .a_din      (local_write_data),
    .a_dout     (local_a_dout),
    .a_bist_en  (bist_en && !bist_port_b),
    .a_bist_men (bist_men),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_clk      (clk),
    .b_men      (local_read),
    .b_wen      (1'b0),
    .b_ren      (local_read),
    .b_addr     (local_rd[7:0]),
    .b_din      (16'd0),
    .b_dout     (local_b_dout),
    .b_bist_en  (bist_en && bist_port_b),
    .b_bist_men (bist_men),
    .b_bist_wen (bist_wen),
    .b_bist_ren (bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din (bist_din)
  );

endmodule
