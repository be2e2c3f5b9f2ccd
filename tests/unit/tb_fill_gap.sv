// First data block after a fill gap, FEC mode
`timescale 1ns/1ps

module tb_fill_gap;

  localparam int BLOCK = 120;
  localparam real BC_PERIOD = 80.0;

  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;

  // Fill blocks ahead of each data block. The first data block follows the
  // FEC-on sequence and two more fill blocks, and each gap of 0 to 3 blocks
  // comes three times, after different data blocks.
  localparam int PLAN_BLOCKS = 13;
  int gap_plan[PLAN_BLOCKS] = '{2, 0, 1, 2, 3, 0, 2, 3, 1, 3, 1, 2, 0};

  function automatic string block_name(input int index);
    if (index == 0) begin
      return "data block 0 (after the FEC-on sequence)";
    end
    return $sformatf("data block %0d (gap %0d)", index, gap_plan[index]);
  endfunction

  real core_period = 6.4;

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
  logic        fec_pwr_ok = 1'b0;
  logic        tck = 1'b0;
  wire         tdo;
  wire  [31:0] scan_out;

  rtmr
`ifndef NETLIST
  #(
    .P(2)
  )
`endif
  dut (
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
    .fec_pwr_ok (fec_pwr_ok),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  // The gated FEC clock, the FEC input register's flags and the FEC reset,
  // by name in the RTL and by the flattened nets in a netlist
`ifdef NETLIST
  `include "fill_gap_probes.svh"
`else
  `define FEC_CLOCK dut.u_fec.clk
  `define FEC_VALID dut.u_rx.fec_valid
  `define FEC_FIRST dut.u_rx.fec_first
  `define FEC_RELEASE dut.u_power_ctrl.fec_reset_release
  `define FEC_PASS dut.u_power_ctrl.fec_pass
`endif

  wire fec_clock = `FEC_CLOCK;
  wire fec_valid = `FEC_VALID;
  wire fec_first = `FEC_FIRST;
  wire fec_release = `FEC_RELEASE;
  wire fec_pass = `FEC_PASS;

  int errors = 0;
  int reported = 0;

  function automatic void fail(input string text);
    errors++;
    if (reported < 30) begin
      $display("FAIL: %s (at %0.1f ns)", text, $realtime);
      reported++;
    end
  endfunction

  // Clocks, tx_clk at a random phase to core_clk
  real tx_phase;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    tx_phase = 0.1 + $urandom_range(int'(core_period * 1000.0) - 200) / 1000.0;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = !core_clk;
      end
      begin
        #(tx_phase);
        forever begin
          #(core_period / 2.0);
          tx_clk = !tx_clk;
        end
      end
      begin
        #(3.3);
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

  // Supply switch: power-good follows the request after 30 core cycles
  int supply_count = 0;

  always @(negedge core_clk) begin
    if ((fec_pwr_en === 1'b1) != fec_pwr_ok) begin
      supply_count++;
      if (supply_count >= 30) begin
        fec_pwr_ok = !fec_pwr_ok;
        supply_count = 0;
      end
    end else begin
      supply_count = 0;
    end
  end

  // Vectors: the blocks of the modes case at bit offset 0, each data block
  // with its corrected output, and the fill block as sent
  logic [63:0] fill_rx[$];
  logic [63:0] data_rx[$];
  logic [63:0] data_fec[$];
  logic [63:0] fill_tx[$];

  task automatic read_words(input string path, ref logic [63:0] words[$]);
    int file;
    string line;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1, "no vectors");
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
  endtask

  task automatic load_vectors();
    string folder;
    string line;
    string key;
    string types;
    int    file;
    int    first_word;
    int    slip;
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

    read_words({folder, "/modes.rx.hex"}, words);
    read_words({folder, "/modes.fec.hex"}, data_fec);
    read_words({folder, "/fill.hex"}, fill_tx);
    for (int index = 0; index < types.len(); index++) begin
      if (first_word + (index + 1) * BLOCK > words.size()) begin
        break;
      end
      for (int position = 0; position < BLOCK; position++) begin
        if (types[index] == "D") begin
          data_rx.push_back(words[first_word + index * BLOCK + position]);
        end else if (fill_rx.size() < BLOCK) begin
          fill_rx.push_back(words[first_word + index * BLOCK + position]);
        end
      end
    end
    if (fill_rx.size() != BLOCK || fill_tx.size() != BLOCK || data_rx.size() < PLAN_BLOCKS * BLOCK ||
        data_fec.size() != data_rx.size()) begin
      $display("FAIL: the modes case has too few blocks or its expected file does not match it");
      $fatal(1, "bad vectors");
    end
    $display("fill gap: %0d data blocks and a fill block from %s", data_rx.size() / BLOCK, folder);
  endtask

  // Receive stream: whole blocks, fill unless the plan has a data block due
  int plan_kind[$];
  int word_index = 0;
  int block_kind = -1;
  bit streaming = 1'b0;

  always @(negedge core_clk) begin
    if (streaming) begin
      if (word_index == 0) begin
        block_kind = (plan_kind.size() != 0) ? plan_kind.pop_front() : -1;
      end
      rx_data = (block_kind < 0) ? fill_rx[word_index] : data_rx[block_kind * BLOCK + word_index];
      rx_valid = 1'b1;
      word_index = (word_index == BLOCK - 1) ? 0 : word_index + 1;
    end
  end

  // FEC clock at the root gate, as seen from each core_clk cycle: whether
  // the gated clock rose with this cycle's core_clk edge, and for how many
  // edges before it stood still
  bit fec_rose = 1'b0;
  bit edge_gated = 1'b0;
  int closed_edges = 0;
  int closed_before = 0;
  bit checking = 1'b0;

  // Take only clean rises, since the gate's output is unknown in four states
  // until the core reset has reached its enable
  logic fec_clock_last = 1'b0;

  always @(fec_clock) begin
    if (fec_clock === 1'b1 && fec_clock_last === 1'b0) begin
      fec_rose = 1'b1;
    end
    fec_clock_last = fec_clock;
  end

  // FEC-on sequence: no gated edge while fec_pwr_en is low, exactly 4
  // edges that meet the FEC reset asserted before it is released, and the
  // clamps released 4 cycles after the reset. The flops hold random or
  // unknown values until the first core_clk edge applies the core reset, so
  // the checks start two cycles later.
  localparam int RESET_EDGES = 4;
  localparam int CLAMP_CYCLES = 4;

  bit release_before = 1'b0;
  int reset_edges = 0;
  int releases = 0;
  int unpowered_edges = 0;
  int release_age = -1;
  bit pass_before = 1'b0;
  bit clock_unknown = 1'b0;
  int core_cycles = 0;

  function automatic void check_power_on();
    core_cycles++;
    if (core_cycles < 3) begin
      release_before = (fec_release === 1'b1);
      pass_before = (fec_pass === 1'b1);
      return;
    end
    if (core_rst_n === 1'b1 && $isunknown(fec_clock) && !clock_unknown) begin
      fail("FEC clock unknown after the core reset");
      clock_unknown = 1'b1;
    end
    if (edge_gated && fec_pwr_en !== 1'b1) begin
      unpowered_edges++;
      if (unpowered_edges == 1) begin
        fail("gated FEC edge while fec_pwr_en is low");
      end
    end
    if (!$isunknown(fec_release)) begin
      if (!release_before && edge_gated) begin
        reset_edges++;
      end
      if (fec_release && !release_before) begin
        releases++;
        $display("fill gap: FEC reset released after %0d gated edges with it asserted", reset_edges);
        if (reset_edges != RESET_EDGES) begin
          fail($sformatf("FEC reset released after %0d gated edges, expected %0d", reset_edges, RESET_EDGES));
        end
      end
      if (!fec_release) begin
        reset_edges = release_before ? 0 : reset_edges;
      end
      release_age = !fec_release ? -1 : (release_before ? release_age + 1 : 0);
      release_before = fec_release;
    end
    if (!$isunknown(fec_pass)) begin
      if (fec_pass && !pass_before && release_age != CLAMP_CYCLES) begin
        fail($sformatf("clamps released %0d cycles after the FEC reset, expected %0d", release_age, CLAMP_CYCLES));
      end
      pass_before = fec_pass;
    end
  endfunction

  // Word 0 of each planned block at the FEC input register, sampled after
  // the edge that loads it (n+3 from its tag in cycle n). That edge must be
  // the first gated one after a stop, and the next must take the word.
  int  word0_count = 0;
  bit  take_due = 1'b0;
  int  take_block = -1;
  int  closed_at[PLAN_BLOCKS];
  bit  spare_at[PLAN_BLOCKS];
  bit  taken_at[PLAN_BLOCKS];

  always @(negedge core_clk) begin
    edge_gated = fec_rose;
    fec_rose = 1'b0;
    if (edge_gated) begin
      closed_before = closed_edges;
      closed_edges = 0;
    end else begin
      closed_before = 0;
      closed_edges++;
    end
    check_power_on();
    if (checking) begin
      if (take_due) begin
        taken_at[take_block] = edge_gated;
        if (!edge_gated) begin
          fail($sformatf("%s: no gated FEC edge to take word 0", block_name(take_block)));
        end
        take_due = 1'b0;
      end
      if ($isunknown({fec_valid, fec_first})) begin
        fail("FEC input flags unknown");
      end else if (fec_valid && fec_first) begin
        if (word0_count >= PLAN_BLOCKS) begin
          fail("word 0 at the FEC input beyond the planned blocks");
        end else begin
          closed_at[word0_count] = edge_gated ? closed_before : closed_edges;
          spare_at[word0_count] = edge_gated;
          if (!edge_gated) begin
            fail($sformatf("%s: the edge that loads word 0 into the FEC input is not gated through, %0d edges closed",
                           block_name(word0_count), closed_edges));
          end
          take_due = 1'b1;
          take_block = word0_count;
        end
        word0_count++;
      end
    end
  end

  // Transmit monitor: frame blocks by the sync field and compare each data
  // block with the next one planned
  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;

  logic [63:0] tx_block[BLOCK];
  int  tx_count = 0;
  int  tx_fill_blocks = 0;
  int  delivered = 0;
  int  exact = 0;
  bit  tx_checking = 1'b0;

  function automatic void tx_classify();
    bit is_fill;
    int first_difference;
    int wrong;
    is_fill = 1'b1;
    for (int index = 0; index < BLOCK; index++) begin
      if (tx_block[index] !== fill_tx[index]) begin
        is_fill = 1'b0;
      end
    end
    if (is_fill) begin
      tx_fill_blocks++;
      return;
    end
    if (delivered >= PLAN_BLOCKS) begin
      fail($sformatf("data block on tx_data beyond the planned blocks, word 0 %h", tx_block[0]));
      return;
    end
    first_difference = -1;
    wrong = 0;
    for (int index = 0; index < BLOCK; index++) begin
      if (tx_block[index] !== data_fec[delivered * BLOCK + index]) begin
        wrong++;
        if (first_difference < 0) begin
          first_difference = index;
        end
      end
    end
    if (wrong == 0) begin
      exact++;
    end else if (tx_block[0] !== data_fec[delivered * BLOCK]) begin
      fail($sformatf("%s: word 0 %h, expected %h, %0d of 120 words wrong", block_name(delivered),
                     tx_block[0], data_fec[delivered * BLOCK], wrong));
    end else begin
      fail($sformatf("%s: %0d of 120 words wrong, first word %0d: %h, expected %h", block_name(delivered),
                     wrong, first_difference, tx_block[first_difference],
                     data_fec[delivered * BLOCK + first_difference]));
    end
    delivered++;
  endfunction

  // A sync field inside a fill block starts a new block, since the first
  // descriptor after the tx reset cuts the self-framed fill block short
  bit tx_fill_so_far = 1'b0;

  always @(negedge tx_clk) begin
    if (tx_checking && tx_valid === 1'b1) begin
      if ($isunknown(tx_data)) begin
        fail("tx_data unknown while tx_valid is 1");
        tx_count = 0;
      end else if (tx_count == 0 && tx_data[31:0] != SYNC_FIELD) begin
        fail($sformatf("word on tx_data outside a block: %h", tx_data));
      end else begin
        if (tx_count != 0 && tx_data[31:0] == SYNC_FIELD && !(tx_fill_so_far && tx_data == fill_tx[tx_count])) begin
          if (!tx_fill_so_far) begin
            fail($sformatf("data block on tx_data cut short after %0d words", tx_count));
          end
          tx_count = 0;
        end
        tx_fill_so_far = (tx_count == 0 || tx_fill_so_far) && tx_data == fill_tx[tx_count];
        tx_block[tx_count] = tx_data;
        tx_count++;
        if (tx_count == BLOCK) begin
          tx_count = 0;
          tx_classify();
        end
      end
    end
  end

  // Register access: request until reg_ack, dropped in the cycle after it
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles;
    @(negedge bc_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge bc_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 40);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for 0x%03h", addr));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    @(negedge bc_clk);
  endtask

  // Wait for whole blocks of the stream
  task automatic wait_blocks(input int count);
    repeat (count * BLOCK) begin
      @(negedge core_clk);
    end
  endtask

  logic [31:0] value;
  int waited;

  initial begin
    $display("fill gap: first data block after 0 to 3 fill blocks in FEC mode, clock wake as in service");
    load_vectors();

    // Resets, then lock on fill
    repeat (4) @(negedge bc_clk);
    bc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    repeat (4) @(negedge bc_clk);
    @(negedge core_clk);
    streaming = 1'b1;
    tx_checking = 1'b1;

    // FEC on: the sequence runs while fill blocks pass
    access(1'b1, ADDR_CONTROL, 32'h3, value);
    waited = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'h0, value);
      waited++;
    end while (!(value[0] && value[1] && value[4:2] == 3'd3) && waited < 200);
    if (!(value[0] && value[1] && value[4:2] == 3'd3)) begin
      fail($sformatf("FEC mode not reached, STATUS 0x%03h", value[8:0]));
      $display("fill gap: %0d errors", errors);
      $display("FAIL: fill_gap");
      $finish;
    end
    $display("fill gap: locked and in FEC mode at %0.1f ns", $realtime);

    // Let one whole block pass on the FEC path, then queue the plan from a
    // block boundary
    wait_blocks(1);
    while (word_index != 1) begin
      @(negedge core_clk);
    end
    for (int index = 0; index < PLAN_BLOCKS; index++) begin
      repeat (gap_plan[index]) begin
        plan_kind.push_back(-1);
      end
      plan_kind.push_back(index);
    end
    checking = 1'b1;

    // Wait for every data block to leave
    waited = 0;
    while ((delivered < PLAN_BLOCKS || word0_count < PLAN_BLOCKS) && waited < 60) begin
      wait_blocks(1);
      waited++;
    end
    wait_blocks(2);

    // Per block: edges the FEC clock stood still before its word 0, whether
    // the edge that loaded word 0 was gated through and the next took it
    for (int index = 0; index < PLAN_BLOCKS; index++) begin
      if (index < word0_count) begin
        $display("fill gap: %s: FEC clock closed for %0d edges before word 0, load edge %s, take edge %s",
                 block_name(index), closed_at[index], spare_at[index] ? "gated" : "closed",
                 taken_at[index] ? "gated" : "closed");
        if (gap_plan[index] >= 2 && closed_at[index] == 0) begin
          fail($sformatf("%s: the FEC clock never stopped in the gap", block_name(index)));
        end
        if (gap_plan[index] <= 1 && closed_at[index] != 0) begin
          fail($sformatf("%s: the FEC clock stopped while the last block drained", block_name(index)));
        end
      end
    end
    if (releases != 1) begin
      fail($sformatf("the FEC reset was released %0d times, expected once", releases));
    end
    if (word0_count != PLAN_BLOCKS) begin
      fail($sformatf("word 0 of %0d of %0d data blocks reached the FEC input", word0_count, PLAN_BLOCKS));
    end
    if (delivered != PLAN_BLOCKS) begin
      fail($sformatf("%0d of %0d data blocks left on tx_data", delivered, PLAN_BLOCKS));
    end
    $display("fill gap: %0d of %0d data blocks bit-exact, %0d fill blocks sent", exact, PLAN_BLOCKS, tx_fill_blocks);
    if (errors == 0 && exact == PLAN_BLOCKS) begin
      $display("PASS: fill_gap");
    end else begin
      $display("fill gap: %0d errors", errors);
      $display("FAIL: fill_gap");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("FAIL: fill_gap: watchdog");
    $finish;
  end

endmodule
