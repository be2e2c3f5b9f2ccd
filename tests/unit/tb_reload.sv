// Configuration after short core and tx resets
`timescale 1ns/1ps

module tb_reload;
  import rtmr_pkg::*;

  localparam real CORE_PERIOD = 7.2727;
  localparam real BC_PERIOD = 80.0;
  localparam int  BLOCK = 120;

  localparam logic [31:0] SYNC_FIELD = 32'hD847_2EB5;

  localparam logic [11:0] ADDR_CONTROL        = 12'h002;
  localparam logic [11:0] ADDR_LATENCY        = 12'h003;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_SNAPSHOT       = 12'h011;
  localparam logic [11:0] ADDR_DATA_BLOCKS    = 12'h020;
  localparam logic [11:0] ADDR_SLIPS          = 12'h028;

  // Programmed CONTROL: fec_request 1 and hop_rewrite 0, both off their reset
  // values
  localparam logic [31:0] CONTROL_VALUE = 32'h1;

  // Bounds in bc_clk cycles: reg_ack of a bc register comes on the first edge
  // that samples reg_req, and a counter or SNAPSHOT waits at most for the
  // domain's reset state to cross
  localparam int BC_REGISTER_ACK = 1;
  localparam int HELD_ACK_LIMIT = 8;

  // A counter read served up to the third bc_clk edge after its domain's
  // reset falls, counting the first edge after the fall as 1, may come
  // before the register file has seen the reset and return the snapshot
  // that the counter unit keeps through it
  localparam int KEPT_EDGES = 3;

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
  logic        fec_pwr_ok = 1'b0;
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
    .fec_pwr_ok (fec_pwr_ok),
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

  // Supply switch: power-good follows the request after 10 to 60 core cycles
  int supply_delay = 30;
  int supply_count = 0;

  always @(negedge core_clk) begin
    if ((fec_pwr_en === 1'b1) != fec_pwr_ok) begin
      supply_count++;
      if (supply_count >= supply_delay) begin
        fec_pwr_ok = !fec_pwr_ok;
        supply_count = 0;
        supply_delay = 10 + $urandom_range(50);
      end
    end else begin
      supply_count = 0;
    end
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
    $display("reload: %0d data blocks from %s", data_words.size() / BLOCK, folder);
  endtask

  // Receive stream: data blocks back to back, each header noted with its time
  int  word_index = 0;
  int  data_index = 0;
  bit  streaming = 1'b0;
  real rx_times[$];
  logic [63:0] rx_headers[$];

  always @(negedge core_clk) begin
    if (streaming) begin
      rx_data = data_words[data_index * BLOCK + word_index];
      rx_valid = 1'b1;
      if (word_index == 0) begin
        rx_times.push_back($realtime);
        rx_headers.push_back(rx_data);
        if (rx_times.size() > 8) begin
          void'(rx_times.pop_front());
          void'(rx_headers.pop_front());
        end
      end
      word_index++;
      if (word_index == BLOCK) begin
        word_index = 0;
        data_index = (data_index + 1) % (data_words.size() / BLOCK);
      end
    end
  end

  // Transmit monitor: each data header on tx_data is matched to the received
  // block 170 to 300 core cycles before it. Its latency must follow the lag,
  // and a header passed through FEC must not have its hop count rewritten.
  int  expected_lag = 12;
  int  latency_base = -1;
  bit  checking = 1'b0;
  real check_from = 0.0;
  int  checked = 0;
  int  kept_headers = 0;
  int  rewritten_headers = 0;
  int  base_samples[$];
  bit  measuring = 1'b0;
  string check_label = "";

  always @(negedge tx_clk) begin
    if (tx_valid === 1'b1 && tx_data[31:0] == SYNC_FIELD && tx_data[63:32] != fill_header[63:32]) begin
      int   found;
      int   latency;
      real  distance;
      logic [7:0] key;
      logic [7:0] plain_rx;
      logic [7:0] plain_tx;
      bit   rewritten;

      found = -1;
      distance = 0.0;
      foreach (rx_times[index]) begin
        distance = ($realtime - rx_times[index]) / CORE_PERIOD;
        if (distance >= 170.0 && distance <= 300.0) begin
          found = index;
          break;
        end
      end
      if (found >= 0) begin
        latency = int'($floor(distance + 0.5));
        key = fill_header[63:56] ^ 8'hFF;
        plain_rx = rx_headers[found][63:56] ^ key;
        plain_tx = tx_data[63:56] ^ key;
        rewritten = (tx_data[55:0] == rx_headers[found][55:0]) &&
                    (plain_tx == {plain_rx[7], plain_rx[6:0] + 7'd1});
        if (measuring) begin
          base_samples.push_back(latency);
        end
        if (checking && rx_times[found] >= check_from) begin
          checked++;
          if (tx_data == rx_headers[found]) begin
            kept_headers++;
          end
          if (rewritten) begin
            rewritten_headers++;
            fail($sformatf("%s: hop count rewritten although CONTROL.hop_rewrite is 0", check_label));
          end
          if (latency > latency_base + expected_lag + 2 || latency < latency_base + expected_lag - 2) begin
            fail($sformatf("%s: forward latency %0d core cycles, the lag of %0d gives %0d", check_label,
                           latency, expected_lag, latency_base + expected_lag));
          end
        end
      end else if (checking) begin
        fail($sformatf("%s: data header 0x%016h on tx_data matches no received block", check_label, tx_data));
      end
    end
  end

  // Register access: request until reg_ack, dropped in the cycle after it,
  // low for at least one cycle. Returns the bc_clk edges until reg_ack.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value, output int cycles);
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
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack for 0x%03h longer than one cycle", addr));
    end
    reg_req = 1'b0;
    repeat (1 + $urandom_range(2)) @(negedge bc_clk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    access(1'b1, addr, data, unused, cycles);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    int cycles;
    access(1'b0, addr, '0, value, cycles);
  endtask

  // Programmed values. A lag change realigns only when it is more than the
  // slip window, so lags alternate between 8..9 and 16..20, starting at 19 or
  // 20, and every lag is at least 3 from the reset lag. Switch time-outs are
  // 2 to 5 blocks against the reset 16.
  int lag_value = 12;
  int timeout_value = 16;

  function automatic int next_lag(input int current);
    if (current >= 16) begin
      return 8 + $urandom_range(1);
    end
    return 16 + $urandom_range(4);
  endfunction

  // Wait for STATUS to show FEC mode with the supply on
  task automatic wait_fec_on(input string label, input real limit_ns, output bit ok);
    logic [31:0] value;
    real started;
    started = $realtime;
    ok = 1'b0;
    while ($realtime - started < limit_ns) begin
      read_register(ADDR_STATUS, value);
      if (value[4:2] == 3'd3 && value[1] === 1'b1 && fec_pwr_en === 1'b1) begin
        ok = 1'b1;
        break;
      end
    end
    if (!ok) begin
      logic [31:0] control;
      read_register(ADDR_CONTROL, control);
      fail($sformatf("%s: FEC not back after %0.0f ns, STATUS 0x%08h, CONTROL 0x%08h, fec_pwr_en %b",
                     label, limit_ns, value, control, fec_pwr_en));
    end
  endtask

  // Check the configuration in force at the ports: FEC on through the
  // power sequence (fec_request), then the latency of three data blocks
  // received after that (lag) and their hop count (hop_rewrite)
  task automatic check_config(input string label);
    bit  ok;
    real started;

    wait_fec_on(label, 25000.0, ok);
    check_label = label;
    expected_lag = lag_value;
    check_from = $realtime;
    checked = 0;
    checking = 1'b1;
    started = $realtime;
    while (checked < 3 && $realtime - started < 15000.0) begin
      @(negedge bc_clk);
    end
    checking = 1'b0;
    if (checked < 3) begin
      fail($sformatf("%s: %0d data headers on tx_data in 15 us, tx_valid %b", label, checked, tx_valid));
    end
  endtask

  // Forced switch time: with data blocks back to back, FEC off is forced
  // SWITCH_TIMEOUT blocks after the request arrives
  task automatic check_timeout(input string label);
    logic [31:0] value;
    real  requested;
    real  blocks;
    bit   ok;

    write_register(ADDR_CONTROL, 32'h0);
    requested = $realtime;
    blocks = -1.0;
    while ($realtime - requested < 40000.0) begin
      read_register(ADDR_STATUS, value);
      if (value[4:2] != 3'd3 && value[4:2] != 3'd4) begin
        blocks = ($realtime - requested) / (BLOCK * CORE_PERIOD);
        break;
      end
    end
    if (blocks < timeout_value - 0.5 || blocks > timeout_value + 3.5) begin
      fail($sformatf("%s: forced switch %0.1f blocks after the request, SWITCH_TIMEOUT is %0d",
                     label, blocks, timeout_value));
    end else begin
      $display("reload: %s: forced switch after %0.1f blocks, SWITCH_TIMEOUT %0d", label, blocks,
               timeout_value);
    end
    write_register(ADDR_CONTROL, CONTROL_VALUE);
    wait_fec_on({label, ", FEC on again"}, 40000.0, ok);
  endtask

  // Count bc_clk edges, and keep the one that raised the last reg_ack
  int bc_edges = 0;
  int ack_edge = 0;

  always @(posedge bc_clk) begin
    bc_edges++;
    #0.001;
    if (reg_ack === 1'b1) begin
      ack_edge = bc_edges;
    end
  end

  // Pulse one reset for a number of its own clock cycles, at a random phase
  // against bc_clk, and keep the edge count at its fall
  real reset_end;
  int  fall_edges;

  task automatic pulse_reset(input bit core, input int width);
    @(posedge bc_clk);
    #($urandom_range(79999) / 1000.0);
    fall_edges = bc_edges;
    if (core) begin
      core_rst_n = 1'b0;
      #(width * CORE_PERIOD);
      core_rst_n = 1'b1;
    end else begin
      tx_rst_n = 1'b0;
      #(width * CORE_PERIOD);
      tx_rst_n = 1'b1;
    end
    reset_end = $realtime;
  endtask

  // An access in the first bc_clk cycle after the reset ends
  task automatic first_access(input bit core, input string label);
    logic [31:0] value;
    int cycles;
    int choice;
    int counter;
    logic [15:0] kept;

    choice = $urandom_range(6);
    @(negedge bc_clk);
    case (choice)
      0: begin
        access(1'b0, ADDR_CONTROL, '0, value, cycles);
        if (value !== CONTROL_VALUE) begin
          fail($sformatf("%s: CONTROL reads 0x%08h", label, value));
        end
      end
      1: begin
        access(1'b0, ADDR_LATENCY, '0, value, cycles);
        if (value !== 32'(lag_value)) begin
          fail($sformatf("%s: LATENCY reads 0x%08h, %0d written", label, value, lag_value));
        end
      end
      2: begin
        lag_value = next_lag(lag_value);
        access(1'b1, ADDR_LATENCY, lag_value, value, cycles);
      end
      3: begin
        timeout_value = 2 + $urandom_range(3);
        access(1'b1, ADDR_SWITCH_TIMEOUT, timeout_value, value, cycles);
      end
      4: begin
        access(1'b1, ADDR_CONTROL, CONTROL_VALUE, value, cycles);
      end
      5: begin
        counter = core ? int'(ADDR_DATA_BLOCKS) + $urandom_range(6) : int'(ADDR_SLIPS) + $urandom_range(1);
        access(1'b0, 12'(counter), '0, value, cycles);
        if (core) begin
          kept = dut.u_core_stat.snapshot[(counter - int'(ADDR_DATA_BLOCKS)) * 16 +: 16];
        end else begin
          kept = dut.u_tx_stat.snapshot[(counter - int'(ADDR_SLIPS)) * 16 +: 16];
        end
        if (value !== 32'd0 && !(ack_edge - fall_edges <= KEPT_EDGES && value === {16'd0, kept})) begin
          fail($sformatf("%s: counter 0x%03h reads 0x%08h after its domain's reset, on edge %0d after its fall",
                         label, counter, value, ack_edge - fall_edges));
        end
      end
      default: begin
        access(1'b1, ADDR_SNAPSHOT, '0, value, cycles);
      end
    endcase
    if (choice <= 4 && cycles != BC_REGISTER_ACK) begin
      fail($sformatf("%s: reg_ack of a bc register after %0d cycles", label, cycles));
    end
    if (cycles > HELD_ACK_LIMIT) begin
      fail($sformatf("%s: reg_ack after %0d cycles", label, cycles));
    end
  endtask

  int rounds = 100;
  int longest = 8;

  initial begin
    logic [31:0] value;
    int core_resets;
    int tx_resets;

    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("longest=%d", longest));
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

    // Lock, then measure the latency at the reset lag
    $display("reload: waiting for lock");
    value = '0;
    repeat (400) begin
      read_register(ADDR_STATUS, value);
      if (value[0] === 1'b1) begin
        break;
      end
    end
    if (value[0] !== 1'b1) begin
      fail("the receiver does not lock");
    end
    measuring = 1'b1;
    repeat (1000) begin
      @(negedge bc_clk);
      if (base_samples.size() >= 4) begin
        break;
      end
    end
    measuring = 1'b0;
    if (base_samples.size() < 4) begin
      $display("FAIL: no data blocks on tx_data at the reset lag");
      $fatal(1, "no traffic");
    end
    base_samples.sort();
    latency_base = base_samples[1] - 12;
    if (base_samples[base_samples.size() - 1] - base_samples[0] > 1) begin
      fail($sformatf("latency at the reset lag varies from %0d to %0d", base_samples[0],
                     base_samples[base_samples.size() - 1]));
    end
    $display("reload: forward latency %0d core cycles at the reset lag", latency_base + 12);

    // Program the configuration away from its reset values
    lag_value = 19 + $urandom_range(1);
    timeout_value = 2 + $urandom_range(3);
    write_register(ADDR_LATENCY, lag_value);
    write_register(ADDR_SWITCH_TIMEOUT, timeout_value);
    write_register(ADDR_CONTROL, CONTROL_VALUE);
    check_config("programmed");
    check_timeout("programmed");
    check_config("programmed, after a forced switch");

    // Short resets of one domain at a time
    core_resets = 0;
    tx_resets = 0;
    for (int round = 0; round < rounds; round++) begin
      bit    core;
      int    width;
      string label;

      core = $urandom_range(1);
      width = ($urandom_range(3) == 0) ? 1 + $urandom_range(longest - 1) : 1 + $urandom_range(2);
      label = $sformatf("round %0d, %s reset of %0d cycles", round, core ? "core" : "tx", width);
      pulse_reset(core, width);
      first_access(core, label);
      check_config(label);
      if (core) begin
        core_resets++;
        if (core_resets % 6 == 0) begin
          check_timeout(label);
        end
      end else begin
        tx_resets++;
      end
      if (round % 10 == 9) begin
        $display("reload: %0d rounds, %0d errors, lag %0d, time-out %0d", round + 1, errors, lag_value,
                 timeout_value);
      end
    end

    $display("reload: %0d core and %0d tx resets, %0d headers passed unchanged, %0d rewritten", core_resets,
             tx_resets, kept_headers, rewritten_headers);
    if (kept_headers == 0) begin
      fail("no header passed unchanged");
    end
    if (errors == 0) begin
      $display("PASS: reload");
    end else begin
      $display("FAIL: reload, %0d errors", errors);
      $fatal(1, "reload failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: reload timed out");
    $fatal(1, "timeout");
  end

endmodule
