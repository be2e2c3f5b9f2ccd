// Counter snapshot across bc resets
`timescale 1ns/1ps

module tb_snapshot;
  import rtmr_pkg::*;

  localparam real CORE_PERIOD = 7.2727;
  localparam real BC_PERIOD = 80.0;
  localparam int  BLOCK = 120;
  localparam int  COUNTERS = 9;

  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;

  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h011;

  // Counter addresses: DATA_BLOCKS to LOST_BLOCKS in core_clk, then SLIPS and
  // SENT_BLOCKS in tx_clk
  localparam logic [11:0] COUNTER_ADDR[COUNTERS] = '{12'h020, 12'h021, 12'h022, 12'h023, 12'h024,
                                                     12'h025, 12'h026, 12'h028, 12'h029};
  localparam string COUNTER_NAME[COUNTERS] = '{"DATA_BLOCKS", "FILL_BLOCKS", "CORRECTED_SYMBOLS",
                                               "UNCORRECTABLE", "LOCK_LOSSES", "FORCED_SWITCHES",
                                               "LOST_BLOCKS", "SLIPS", "SENT_BLOCKS"};
  localparam int DATA_BLOCKS = 0;
  localparam int SENT_BLOCKS = 8;
  localparam int CORE_COUNTERS = 7;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        bc_clk = 1'b0;
  logic        bc_rst_n = 1'b0;
  logic [15:0] bc_tx_data;
  logic        bc_tx_valid;
  logic        bc_tx_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        fec_pwr_en;
  logic        tck = 1'b0;
  logic        tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtmr #(
    .P(2)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_n),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .bc_clk     (bc_clk),
    .bc_rst_n   (bc_rst_n),
    .bc_rx_data (16'd0),
    .bc_rx_valid(1'b0),
    .bc_rx_last (1'b0),
    .bc_tx_data (bc_tx_data),
    .bc_tx_valid(bc_tx_valid),
    .bc_tx_last (bc_tx_last),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .fec_pwr_en (fec_pwr_en),
    .fec_pwr_ok (1'b0),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int reported = 0;

  function automatic void fail(input string text);
    errors++;
    if (reported < 30) begin
      $display("FAIL: %s (at %0.1f ns)", text, $realtime);
      reported++;
    end
  endfunction

  // Clocks at random phases
  real tx_phase;
  real bc_phase;

  initial begin
    tx_phase = 0.1 + $urandom_range(7000) / 1000.0;
    bc_phase = 0.1 + $urandom_range(79000) / 1000.0;
    fork
      forever begin
        #(CORE_PERIOD / 2.0);
        core_clk = !core_clk;
      end
      begin
        #(tx_phase);
        forever begin
          #(CORE_PERIOD / 2.0);
          tx_clk = !tx_clk;
        end
      end
      begin
        #(bc_phase);
        forever begin
          #(BC_PERIOD / 2.0);
          bc_clk = !bc_clk;
        end
      end
      forever begin
        #20.0;
        tck = !tck;
      end
    join_none
  end

  // Data blocks of the modes case, played whole at bit offset 0
  logic [63:0] data_words[$];
  logic [63:0] fill_header;

  task automatic load_blocks();
    string folder;
    string line;
    string types;
    string key;
    int    file;
    int    first_word;
    int    slip;
    logic [63:0] word;
    logic [63:0] words[$];

    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    first_word = -1;
    slip = -1;
    file = $fopen({folder, "/modes.meta"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s/modes.meta", folder);
      $fatal(1, "no vectors");
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || $sscanf(line, "%s", key) != 1) begin
        continue;
      end
      if (key == "first_block_word") begin
        void'($sscanf(line, "%s %d", key, first_word));
      end else if (key == "slip_bits") begin
        void'($sscanf(line, "%s %d", key, slip));
      end else if (key == "block_types") begin
        void'($sscanf(line, "%s %s", key, types));
      end
    end
    $fclose(file);
    if (first_word < 0 || slip != 0) begin
      $display("FAIL: modes.meta has no block start at bit offset 0");
      $fatal(1, "bad vectors");
    end

    file = $fopen({folder, "/modes.rx.hex"}, "r");
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);

    fill_header = '0;
    for (int index = 0; index < types.len(); index++) begin
      if (first_word + (index + 1) * BLOCK > words.size()) begin
        break;
      end
      if (types[index] == "D") begin
        for (int position = 0; position < BLOCK; position++) begin
          data_words.push_back(words[first_word + index * BLOCK + position]);
        end
      end else begin
        fill_header = words[first_word + index * BLOCK];
      end
    end
    if (fill_header[31:0] != SYNC_FIELD || data_words.size() == 0) begin
      $display("FAIL: no fill or data block in the modes case");
      $fatal(1, "bad vectors");
    end
    $display("snapshot: %0d data blocks from %s", data_words.size() / BLOCK, folder);
  endtask

  // Receive stream: data blocks back to back, each one counted at its word 0
  int word_index = 0;
  int data_index = 0;
  bit streaming = 1'b0;
  int received = 0;

  always @(negedge core_clk) begin
    if (streaming) begin
      rx_data = data_words[data_index * BLOCK + word_index];
      rx_valid = 1'b1;
      if (word_index == 0) begin
        received++;
      end
      word_index++;
      if (word_index == BLOCK) begin
        word_index = 0;
        data_index = (data_index + 1) % (data_words.size() / BLOCK);
      end
    end
  end

  // Transmit monitor: data headers sent on tx_data
  int sent = 0;

  always @(negedge tx_clk) begin
    if (tx_valid === 1'b1 && tx_data[31:0] == SYNC_FIELD && tx_data[63:32] != fill_header[63:32]) begin
      sent++;
    end
  end

  // Register access: request until reg_ack, dropped in the cycle after it,
  // low for at least one cycle
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    value = '0;
    forever begin
      @(negedge bc_clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (cycles > 40) begin
        fail($sformatf("no reg_ack for 0x%03h", addr));
        break;
      end
    end
    value = reg_rdata;
    @(negedge bc_clk);
    reg_req = 1'b0;
    repeat (1 + $urandom_range(2)) @(negedge bc_clk);
  endtask

  task automatic read_counter(input int index, output logic [15:0] value);
    logic [31:0] word;
    access(1'b0, COUNTER_ADDR[index], '0, word);
    if (word[31:16] !== 16'd0) begin
      fail($sformatf("%s reads 0x%08h, bits 31:16 set", COUNTER_NAME[index], word));
    end
    value = word[15:0];
  endtask

  task automatic read_all(output logic [15:0] values[COUNTERS]);
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, values[index]);
    end
  endtask

  // The last snapshot that reads must return, and the blocks received and
  // sent when each domain captured it
  logic [15:0] expected[COUNTERS];
  int          core_received;
  int          tx_sent;

  // Check a new capture of one domain against the blocks that passed since
  // the last one: the counter moves with the traffic, within one block
  function automatic bit moved_with(input string label, input string name, input logic [15:0] value,
                                    input logic [15:0] last, input int blocks, input bit report);
    int step;
    step = int'(16'(value - last));
    if (step < blocks - 1 || step > blocks + 1) begin
      if (report) begin
        fail($sformatf("%s: %s went from %0d to %0d, %0d blocks passed", label, name, last, value, blocks));
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Write SNAPSHOT and check that both domains captured counts that follow
  // the traffic since the last snapshot
  task automatic snapshot(input string label);
    logic [31:0] unused;
    logic [15:0] data_blocks;
    logic [15:0] sent_blocks;
    int          received_now;
    int          sent_now;

    access(1'b1, ADDR_SNAPSHOT, '0, unused);
    received_now = received;
    sent_now = sent;
    read_counter(DATA_BLOCKS, data_blocks);
    read_counter(SENT_BLOCKS, sent_blocks);
    void'(moved_with(label, "DATA_BLOCKS", data_blocks, expected[DATA_BLOCKS], received_now - core_received, 1'b1));
    void'(moved_with(label, "SENT_BLOCKS", sent_blocks, expected[SENT_BLOCKS], sent_now - tx_sent, 1'b1));
    read_all(expected);
    if (expected[DATA_BLOCKS] !== data_blocks || expected[SENT_BLOCKS] !== sent_blocks) begin
      fail($sformatf("%s: snapshot changed between reads, DATA_BLOCKS %0d then %0d, SENT_BLOCKS %0d then %0d",
                     label, data_blocks, expected[DATA_BLOCKS], sent_blocks, expected[SENT_BLOCKS]));
    end
    core_received = received_now;
    tx_sent = sent_now;
  endtask

  // Compare reads with the last snapshot
  task automatic compare(input string label, input logic [15:0] values[COUNTERS]);
    for (int index = 0; index < COUNTERS; index++) begin
      if (values[index] !== expected[index]) begin
        fail($sformatf("%s: %s reads %0d, the last SNAPSHOT holds %0d", label, COUNTER_NAME[index],
                       values[index], expected[index]));
      end
    end
  endtask

  // Pulse bc_rst_n at a random phase, short (within one bc_clk cycle) or
  // long (1 to 8 cycles)
  real reset_end;

  task automatic bc_reset(input bit long_reset, output string text);
    real width;
    @(posedge bc_clk);
    #($urandom_range(79999) / 1000.0);
    width = long_reset ? BC_PERIOD * (1 + $urandom_range(7)) + $urandom_range(79999) / 1000.0
                       : 0.5 + $urandom_range(59500) / 1000.0;
    bc_rst_n = 1'b0;
    #(width);
    bc_rst_n = 1'b1;
    reset_end = $realtime;
    text = $sformatf("%s bc reset of %0.1f ns", long_reset ? "long" : "short", width);
  endtask

  // SNAPSHOT write cut by a bc reset that begins from 0 to 200 ns after
  // reg_req rises. Returns 0 when the reset came before reg_ack, 1 while
  // reg_ack was high and 2 after it.
  task automatic snapshot_cut(output int phase, output string text);
    real delay;
    real width;
    bit  acked;

    @(negedge bc_clk);
    delay = $urandom_range(200000) / 1000.0;
    width = ($urandom_range(1) == 1) ? 0.5 + $urandom_range(59500) / 1000.0
                                     : BC_PERIOD * (1 + $urandom_range(5)) + $urandom_range(79999) / 1000.0;
    reg_write = 1'b1;
    reg_addr = ADDR_SNAPSHOT;
    reg_wdata = '0;
    reg_req = 1'b1;
    acked = 1'b0;
    fork
      begin
        #(delay);
      end
      forever begin
        @(negedge bc_clk);
        if (reg_ack === 1'b1) begin
          acked = 1'b1;
          @(negedge bc_clk);
          reg_req = 1'b0;
        end
      end
    join_any
    disable fork;
    phase = (reg_ack === 1'b1) ? 1 : (acked ? 2 : 0);
    bc_rst_n = 1'b0;
    reg_req = 1'b0;
    #(width);
    bc_rst_n = 1'b1;
    reset_end = $realtime;
    text = $sformatf("bc reset of %0.1f ns, %0.1f ns after a SNAPSHOT request, %s", width, delay,
                     phase == 0 ? "before reg_ack" : (phase == 1 ? "during reg_ack" : "after reg_ack"));
  endtask

  // Take the reads after a cut SNAPSHOT as the snapshot. Each domain holds
  // the capture from before the write, or the one of the write if reg_ack
  // had risen, and must hold it once reg_ack has fallen.
  task automatic accept_cut(input string label, input int phase, input logic [15:0] values[COUNTERS],
                            input int received_at, input int sent_at);
    bit core_new;
    bit tx_new;

    core_new = moved_with(label, "DATA_BLOCKS", values[DATA_BLOCKS], expected[DATA_BLOCKS],
                          received_at - core_received, 1'b0);
    tx_new = moved_with(label, "SENT_BLOCKS", values[SENT_BLOCKS], expected[SENT_BLOCKS],
                        sent_at - tx_sent, 1'b0);
    if (phase == 0) begin
      core_new = 1'b0;
      tx_new = 1'b0;
    end
    if (phase == 2 && !core_new) begin
      fail($sformatf("%s: DATA_BLOCKS reads %0d, %0d blocks after the capture of %0d", label,
                     values[DATA_BLOCKS], received_at - core_received, expected[DATA_BLOCKS]));
    end
    if (phase == 2 && !tx_new) begin
      fail($sformatf("%s: SENT_BLOCKS reads %0d, %0d blocks after the capture of %0d", label,
                     values[SENT_BLOCKS], sent_at - tx_sent, expected[SENT_BLOCKS]));
    end
    if (core_new) begin
      for (int index = 0; index < CORE_COUNTERS; index++) begin
        expected[index] = values[index];
      end
      core_received = received_at;
    end
    if (tx_new) begin
      for (int index = CORE_COUNTERS; index < COUNTERS; index++) begin
        expected[index] = values[index];
      end
      tx_sent = sent_at;
    end
    compare(label, values);
  endtask

  int rounds = 48;

  initial begin
    logic [31:0] value;
    logic [15:0] values[COUNTERS];
    int cut_phases[3] = '{0, 0, 0};

    void'($value$plusargs("rounds=%d", rounds));
    load_blocks();

    // Resets, released apart
    #1.0;
    repeat (3) @(posedge bc_clk);
    #($urandom_range(5000) / 100.0);
    core_rst_n = 1'b1;
    #($urandom_range(5000) / 100.0);
    tx_rst_n = 1'b1;
    #($urandom_range(5000) / 100.0);
    bc_rst_n = 1'b1;
    streaming = 1'b1;
    @(negedge bc_clk);

    // Lock, and wait for the first data blocks on tx_data
    $display("snapshot: waiting for lock");
    value = '0;
    repeat (400) begin
      access(1'b0, ADDR_STATUS, '0, value);
      if (value[0] === 1'b1) begin
        break;
      end
    end
    if (value[0] !== 1'b1) begin
      $display("FAIL: the receiver does not lock");
      $fatal(1, "no lock");
    end
    repeat (400) begin
      @(negedge bc_clk);
      if (sent >= 2) begin
        break;
      end
    end
    if (sent < 2) begin
      $display("FAIL: no data blocks on tx_data");
      $fatal(1, "no traffic");
    end
    repeat (30) @(negedge bc_clk);

    // First snapshot, from which the counters are followed
    access(1'b1, ADDR_SNAPSHOT, '0, value);
    core_received = received;
    tx_sent = sent;
    read_all(expected);
    $display("snapshot: first SNAPSHOT reads DATA_BLOCKS %0d, SENT_BLOCKS %0d", expected[DATA_BLOCKS],
             expected[SENT_BLOCKS]);

    for (int round = 0; round < rounds; round++) begin
      int    writes;
      int    kind;
      int    phase;
      int    received_at;
      int    sent_at;
      string label;
      string text;

      // An odd or even number of SNAPSHOT writes, with traffic between them
      writes = (round % 2 == 0) ? 1 + 2 * $urandom_range(1) : 2 + 2 * $urandom_range(1);
      for (int write = 0; write < writes; write++) begin
        repeat (14 + $urandom_range(16)) @(negedge bc_clk);
        snapshot($sformatf("round %0d, SNAPSHOT %0d of %0d", round, write + 1, writes));
      end

      // Let the counters move, then reset bc_clk alone
      repeat (24 + $urandom_range(20)) @(negedge bc_clk);
      kind = $urandom_range(2);
      if (kind == 2) begin
        snapshot_cut(phase, text);
        cut_phases[phase]++;
      end else begin
        bc_reset(kind == 1, text);
      end
      received_at = received;
      sent_at = sent;
      label = $sformatf("round %0d, %0d SNAPSHOT writes, %s", round, writes, text);

      // Read one counter in the first bc_clk cycle after the reset, then all
      @(negedge bc_clk);
      if (kind != 2) begin
        int index;
        logic [15:0] first;
        index = $urandom_range(COUNTERS - 1);
        read_counter(index, first);
        if (first !== expected[index]) begin
          fail($sformatf("%s: first read of %s returns %0d, the last SNAPSHOT holds %0d", label,
                         COUNTER_NAME[index], first, expected[index]));
        end
      end
      read_all(values);
      if (kind == 2) begin
        accept_cut(label, phase, values, received_at, sent_at);
      end else begin
        compare(label, values);
      end

      // No late capture either
      repeat (24 + $urandom_range(20)) @(negedge bc_clk);
      read_all(values);
      compare({label, ", 3 us later"}, values);

      if (round % 8 == 7) begin
        $display("snapshot: %0d rounds, %0d errors, DATA_BLOCKS %0d, SENT_BLOCKS %0d", round + 1, errors,
                 expected[DATA_BLOCKS], expected[SENT_BLOCKS]);
      end
    end

    $display("snapshot: cut SNAPSHOT writes %0d before, %0d during and %0d after reg_ack", cut_phases[0],
             cut_phases[1], cut_phases[2]);
    if (errors == 0) begin
      $display("PASS: snapshot");
    end else begin
      $display("FAIL: snapshot, %0d errors", errors);
      $fatal(1, "snapshot failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: snapshot timed out");
    $fatal(1, "timeout");
  end

endmodule
