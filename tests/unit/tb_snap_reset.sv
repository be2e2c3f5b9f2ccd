// Counter snapshots across core and tx resets
`timescale 1ns/1ps

module tb_snap_reset;
  import rtmr_pkg::*;

  localparam real CORE_PERIOD = 7.2727;
  localparam real BC_PERIOD = 80.0;
  localparam int  BLOCK = 120;

  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;

  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h011;
  localparam logic [11:0] ADDR_DATA_BLOCKS = 12'h020;
  localparam logic [11:0] ADDR_SENT_BLOCKS = 12'h029;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  wire  [63:0] tx_data;
  wire         tx_valid;
  logic        bc_clk = 1'b0;
  logic        bc_rst_n = 1'b0;
  wire  [15:0] bc_tx_data;
  wire         bc_tx_valid;
  wire         bc_tx_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         fec_pwr_en;
  logic        tck = 1'b0;
  wire         tdo;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
      $display("FAIL: %s (at %0.3f ns)", text, $realtime);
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
    $display("snap reset: %0d data blocks from %s", data_words.size() / BLOCK, folder);
  endtask

  // Receive stream: data blocks back to back
  int  word_index = 0;
  int  data_index = 0;
  bit  streaming = 1'b0;

  always @(negedge core_clk) begin
    if (streaming) begin
      rx_data = data_words[data_index * BLOCK + word_index];
      rx_valid = 1'b1;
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

  // Domain reset state: in reset from the fall of the port to the second
  // edge of the domain's clock after it rises
  bit core_in_reset = 1'b1;
  bit tx_in_reset = 1'b1;
  int core_edges_high = 0;
  int tx_edges_high = 0;

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    core_edges_high = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && core_in_reset) begin
      core_edges_high++;
      if (core_edges_high == 2) begin
        core_in_reset = 1'b0;
      end
    end
  end

  always @(negedge tx_rst_n) begin
    tx_in_reset = 1'b1;
    tx_edges_high = 0;
  end

  always @(posedge tx_clk) begin
    if (tx_rst_n === 1'b1 && tx_in_reset) begin
      tx_edges_high++;
      if (tx_edges_high == 2) begin
        tx_in_reset = 1'b0;
      end
    end
  end

  // Keep, for each rising edge of reg_ack, whether the domain was in reset
  // on the bc_clk edge that gave it
  bit ack_core_in_reset;
  bit ack_tx_in_reset;

  always @(posedge bc_clk) begin
    #0.001;
    if (reg_ack === 1'b1) begin
      ack_core_in_reset = core_in_reset;
      ack_tx_in_reset = tx_in_reset;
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
    @(negedge bc_clk);
  endtask

  task automatic read_counter(input logic [11:0] addr, output logic [15:0] value);
    logic [31:0] word;
    access(1'b0, addr, '0, word);
    if ($isunknown(word) || word[31:16] !== 16'd0) begin
      fail($sformatf("counter 0x%03h reads 0x%08h", addr, word));
    end
    value = word[15:0];
  endtask

  // Write SNAPSHOT and wait until STATUS shows both captures taken
  int snapshots = 0;

  task automatic snapshot();
    logic [31:0] value;
    access(1'b1, ADDR_SNAPSHOT, '0, value);
    snapshots++;
    repeat (10) begin
      access(1'b0, ADDR_STATUS, '0, value);
      if (value[7] === 1'b0) begin
        break;
      end
    end
    if (value[7] !== 1'b0) begin
      fail("snapshot_busy stays 1 after a SNAPSHOT");
    end
  endtask

  // Reset of one domain: 1 is core, 0 is tx
  task automatic set_port(input bit core, input logic level);
    if (core) begin
      core_rst_n = level;
    end else begin
      tx_rst_n = level;
    end
  endtask

  function automatic bit in_reset(input bit core);
    return core ? core_in_reset : tx_in_reset;
  endfunction

  function automatic string domain(input bit core);
    return core ? "core" : "tx";
  endfunction

  // A short reset of one domain at a random phase, 1 ps to 4 cycles long,
  // then STATUS reads from 0 to 4 bc_clk cycles after the release. No
  // SNAPSHOT is on the way, so snapshot_busy must read 0 in every one.
  int busy_reads = 0;
  int busy_set = 0;

  task automatic short_reset(input bit core, input string label);
    real width;
    logic [31:0] value;

    @(negedge bc_clk);
    #($urandom_range(79999) / 1000.0);
    width = 0.001 + $urandom_range(29000) / 1000.0;
    set_port(core, 1'b0);
    #(width);
    set_port(core, 1'b1);
    repeat ($urandom_range(4)) @(negedge bc_clk);
    if ($urandom_range(1) == 1) begin
      @(negedge bc_clk);
    end
    for (int read = 0; read < 4; read++) begin
      access(1'b0, ADDR_STATUS, '0, value);
      busy_reads++;
      if (value[7] !== 1'b0) begin
        busy_set++;
        fail($sformatf("%s: STATUS reads 0x%03h after a %s reset of %0.3f ns, snapshot_busy set with no SNAPSHOT on the way",
                       label, value[8:0], domain(core), width));
      end
    end
  endtask

  // A read of the domain's counter sampled 1 to 40 ns after its reset port
  // falls, with the reset held for 10 bc_clk cycles. The read returns the
  // last SNAPSHOT, or is acknowledged after the domain left reset with 0.
  int reads_held = 0;
  int reads_kept = 0;
  int reads_wrong = 0;

  task automatic read_at_reset(input bit core, input logic [11:0] addr, input logic [15:0] last,
                               input string label);
    real  lead;
    int   cycles;
    logic [31:0] value;

    @(negedge bc_clk);
    lead = 1.0 + $urandom_range(39000) / 1000.0;
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = '0;
    reg_req = 1'b1;
    ack_core_in_reset = 1'b0;
    ack_tx_in_reset = 1'b0;
    fork
      begin
        #(BC_PERIOD / 2.0 - lead);
        set_port(core, 1'b0);
        #(10 * BC_PERIOD);
        set_port(core, 1'b1);
      end
      begin
        cycles = 0;
        forever begin
          @(negedge bc_clk);
          cycles++;
          if (reg_ack === 1'b1 || cycles > 40) begin
            break;
          end
        end
      end
    join
    value = reg_rdata;
    @(negedge bc_clk);
    reg_req = 1'b0;
    @(negedge bc_clk);
    if (cycles > 40) begin
      fail($sformatf("%s: no reg_ack for 0x%03h", label, addr));
      return;
    end
    if ($isunknown(value)) begin
      reads_wrong++;
      fail($sformatf("%s: 0x%03h reads 0x%08h", label, addr, value));
    end else if (value[15:0] === last && value[31:16] === 16'd0) begin
      reads_kept++;
    end else if (value !== 32'd0) begin
      reads_wrong++;
      fail($sformatf("%s: 0x%03h reads %0d, the last SNAPSHOT holds %0d", label, addr, value, last));
    end else if ((core ? ack_core_in_reset : ack_tx_in_reset) || cycles == 1) begin
      reads_wrong++;
      fail($sformatf("%s: 0x%03h acknowledged with 0 while the %s domain is in reset, %0d cycles after the request, the reset %0.3f ns before the edge",
                     label, addr, domain(core), cycles, lead));
    end else begin
      reads_held++;
    end
  endtask

  int rounds = 40;

  initial begin
    logic [31:0] value;
    logic [15:0] core_count;
    logic [15:0] tx_count;
    logic [15:0] other;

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
    $display("snap reset: waiting for lock");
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

    for (int round = 0; round < rounds; round++) begin
      bit    core;
      string label;

      core = (round % 2 == 0);
      label = $sformatf("round %0d", round);

      // Counters move for about ten blocks, then captures long before the
      // resets, an odd number of them in three rounds of four
      repeat (150) @(negedge bc_clk);
      snapshot();
      if ((snapshots % 2 == 1) != (round % 4 != 3)) begin
        snapshot();
      end
      read_counter(ADDR_DATA_BLOCKS, core_count);
      read_counter(ADDR_SENT_BLOCKS, tx_count);
      if (core_count == 16'd0 || tx_count == 16'd0) begin
        fail($sformatf("%s: DATA_BLOCKS %0d and SENT_BLOCKS %0d, the counters do not move", label,
                       core_count, tx_count));
      end
      repeat (20) @(negedge bc_clk);

      // Short resets and STATUS reads after each, then both counters: the
      // reset one reads 0 and the other keeps its capture
      repeat (3) begin
        short_reset(core, label);
        repeat (4) @(negedge bc_clk);
      end
      repeat (8) @(negedge bc_clk);
      read_counter(core ? ADDR_DATA_BLOCKS : ADDR_SENT_BLOCKS, other);
      if (other !== 16'd0) begin
        fail($sformatf("%s: %s counter reads %0d after a %s reset", label, domain(core), other, domain(core)));
      end
      read_counter(core ? ADDR_SENT_BLOCKS : ADDR_DATA_BLOCKS, other);
      if (other !== (core ? tx_count : core_count)) begin
        fail($sformatf("%s: %s counter reads %0d after a %s reset, the last SNAPSHOT holds %0d", label,
                       domain(!core), other, domain(core), core ? tx_count : core_count));
      end

      // New capture, then a read of it that meets the start of a reset
      repeat (150) @(negedge bc_clk);
      snapshot();
      read_counter(core ? ADDR_DATA_BLOCKS : ADDR_SENT_BLOCKS, other);
      if (other == 16'd0) begin
        fail($sformatf("%s: %s counter reads 0 after a SNAPSHOT in traffic", label, domain(core)));
      end
      read_at_reset(core, core ? ADDR_DATA_BLOCKS : ADDR_SENT_BLOCKS, other, label);
      repeat (4) @(negedge bc_clk);
      read_counter(core ? ADDR_DATA_BLOCKS : ADDR_SENT_BLOCKS, other);
      if (other !== 16'd0) begin
        fail($sformatf("%s: %s counter reads %0d after a %s reset", label, domain(core), other, domain(core)));
      end

      if (round % 8 == 7) begin
        $display("snap reset: %0d rounds, %0d errors, %0d STATUS reads after short resets, reads at a reset start %0d kept and %0d held",
                 round + 1, errors, busy_reads, reads_kept, reads_held);
      end
    end

    if (errors == 0) begin
      $display("PASS: snap reset");
    end else begin
      $display("FAIL: snap reset, %0d errors, snapshot_busy set in %0d of %0d STATUS reads after short resets, %0d of %0d reads at a reset start wrong",
               errors, busy_set, busy_reads, reads_wrong, rounds);
      $fatal(1, "snap reset failed");
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL: snap reset timed out");
    $fatal(1, "timeout");
  end

endmodule
