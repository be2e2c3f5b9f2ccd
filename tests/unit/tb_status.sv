// STATUS power state through power changes
`timescale 1ns/1ps

module tb_status;
  import rtmr_pkg::*;

  localparam real CORE_PERIOD = 7.2727;
  localparam real BC_PERIOD = 80.0;
  localparam int  BLOCK = 120;

  localparam logic [11:0] ADDR_CONTROL        = 12'h002;
  localparam logic [11:0] ADDR_SWITCH_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;

  // Age limit of a power state read, in bc_clk cycles before reg_ack. A
  // state from before a core reset may still be read until CORE_RESET_LIMIT
  // cycles after core_rst_n rises, and state 0 until BC_RESET_LIMIT cycles
  // after bc_rst_n rises.
  localparam int AGE_LIMIT = 8;
  localparam int CORE_RESET_LIMIT = 10;
  localparam int BC_RESET_LIMIT = 5;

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
    if (reported < 20) begin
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

  // Blocks of the modes case, played whole at bit offset 0
  logic [63:0] fill_words[$];
  logic [63:0] data_words[$];

  task automatic load_blocks();
    string folder;
    string line;
    string types;
    string key;
    int    file;
    int    first_word;
    int    slip;
    int    value;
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

    for (int index = 0; index < types.len(); index++) begin
      if (first_word + (index + 1) * BLOCK > words.size()) begin
        break;
      end
      for (int position = 0; position < BLOCK; position++) begin
        word = words[first_word + index * BLOCK + position];
        if (types[index] == "D") begin
          data_words.push_back(word);
        end else if (fill_words.size() < BLOCK) begin
          fill_words.push_back(word);
        end
      end
    end
    if (fill_words.size() != BLOCK || data_words.size() == 0) begin
      $display("FAIL: no fill or data block in the modes case");
      $fatal(1, "bad vectors");
    end
    $display("status: %0d data blocks and a fill block from %s", data_words.size() / BLOCK, folder);
  endtask

  // Receive stream: whole blocks, fill or data as the test asks
  bit send_fill = 1'b1;
  int word_index = 0;
  int data_index = 0;
  bit block_is_fill = 1'b1;
  bit streaming = 1'b0;

  always @(negedge core_clk) begin
    if (streaming) begin
      if (word_index == 0) begin
        block_is_fill = send_fill;
      end
      rx_data = block_is_fill ? fill_words[word_index] : data_words[data_index * BLOCK + word_index];
      rx_valid = 1'b1;
      word_index++;
      if (word_index == BLOCK) begin
        word_index = 0;
        if (!block_is_fill) begin
          data_index = (data_index + 1) % (data_words.size() / BLOCK);
        end
      end
    end
  end

  // History of the power controller's state, for the age check only
  real held_until[8];
  logic [2:0] state_now = 3'd0;
  real bc_rise = 0.0;

  initial begin
    for (int code = 0; code < 8; code++) begin
      held_until[code] = -1.0e9;
    end
  end

  always @(dut.u_power_ctrl.state) begin
    held_until[state_now] = $realtime;
    state_now = dut.u_power_ctrl.state;
  end

  always @(posedge bc_clk) begin
    bc_rise = $realtime;
  end

  // Register access: request until reg_ack, dropped in the cycle after it,
  // low for at least one cycle
  int  read_gap = 2;
  real ack_edge;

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
    ack_edge = bc_rise;
    value = reg_rdata;
    @(negedge bc_clk);
    reg_req = 1'b0;
    repeat (1 + $urandom_range(read_gap)) @(negedge bc_clk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  // Legal power state codes in their order, from the specification: the
  // FEC-on sequence, the FEC-off sequence by a normal or a forced switch, and
  // after a core reset state 0 followed by the FEC-on sequence if requested
  int path[$];
  int position;
  string heard;
  int last_code;
  int repeats;
  int reads = 0;
  real largest_age = 0.0;
  real largest_after_reset = 0.0;
  real core_reset_start = -1.0e9;
  real core_reset_end = -1.0e9;
  real bc_reset_end = -1.0e9;

  function automatic string path_text();
    string text = "";
    foreach (path[index]) begin
      text = {text, (index == 0) ? "" : " ", $sformatf("%0d", path[index])};
    end
    return text;
  endfunction

  function automatic void note_code(input int code);
    if (code == last_code) begin
      repeats++;
      return;
    end
    if (last_code >= 0) begin
      heard = {heard, repeats > 1 ? $sformatf("%0d(%0d) ", last_code, repeats) : $sformatf("%0d ", last_code)};
    end
    last_code = code;
    repeats = 1;
  endfunction

  // Check one STATUS value against the order, the FEC path bit, the core
  // reset bit and the age of the code
  function automatic void check_status(input logic [31:0] value, input string phase);
    int  code;
    int  found;
    bit  fec_path;
    bit  in_reset;
    real age;

    code = int'(value[4:2]);
    fec_path = value[1];
    in_reset = value[5];
    reads++;
    note_code(code);
    if ($isunknown(value)) begin
      fail($sformatf("%s: STATUS reads 0x%08h with unknown bits", phase, value));
      return;
    end

    if (fec_path != (code == 3 || code == 4)) begin
      fail($sformatf("%s: STATUS.fec_path %0d read with power_state %0d", phase, fec_path, code));
    end
    if (in_reset && (code != 0 || fec_path)) begin
      fail($sformatf("%s: STATUS.core_in_reset 1 read with power_state %0d and fec_path %0d",
                     phase, code, fec_path));
    end

    // The copy's reset value, just after a bc reset
    if (code == 0 && ack_edge <= bc_reset_end + BC_RESET_LIMIT * BC_PERIOD) begin
      return;
    end

    // A state from before a core reset, read soon after it
    if (state_now != 3'(code) && held_until[code] <= core_reset_start + 0.01 &&
        ack_edge >= core_reset_start && ack_edge <= core_reset_end + CORE_RESET_LIMIT * BC_PERIOD) begin
      if ((ack_edge - core_reset_end) / BC_PERIOD > largest_after_reset) begin
        largest_after_reset = (ack_edge - core_reset_end) / BC_PERIOD;
      end
      return;
    end

    found = -1;
    for (int index = position; index < path.size(); index++) begin
      if (path[index] == code) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: STATUS.power_state %0d read after %0d, but the sequence is %0s",
                     phase, code, path[position], path_text()));

      // Go on from the code read, so that one bad read is reported once
      foreach (path[index]) begin
        if (path[index] == code && found < 0) begin
          found = index;
        end
      end
      if (found < 0) begin
        return;
      end
    end
    position = found;

    age = (state_now == 3'(code)) ? 0.0 : (ack_edge - held_until[code]) / BC_PERIOD;
    if (age > largest_age) begin
      largest_age = age;
    end
    if (held_until[code] < 0.0 && state_now != 3'(code)) begin
      fail($sformatf("%s: STATUS.power_state %0d read, which the controller has never held",
                     phase, code));
    end else if (age > AGE_LIMIT) begin
      fail($sformatf("%s: STATUS.power_state %0d was last held %0.1f bc_clk cycles before reg_ack",
                     phase, code, age));
    end
  endfunction

  // Read STATUS until the sequence has ended: two reads in a row give its
  // last code, both started after any reset of the round plus the age limit,
  // and the supply request is as the last step leaves it
  real quiet_from = 0.0;
  bit  reset_running = 1'b0;

  task automatic follow(input string phase, input int order[$], input bit supply_on);
    logic [31:0] value;
    int  final_code;
    int  done;
    real started;
    real begun;

    path = order;
    position = 0;
    heard = "";
    last_code = -1;
    repeats = 0;
    final_code = order[order.size() - 1];
    done = 0;
    started = $realtime;
    while (done < 2) begin
      begun = $realtime;
      access(1'b0, ADDR_STATUS, '0, value);
      check_status(value, phase);
      if (int'(value[4:2]) == final_code && fec_pwr_en === supply_on && !reset_running &&
          begun > quiet_from + AGE_LIMIT * BC_PERIOD) begin
        done++;
      end else begin
        done = 0;
      end
      if ($realtime - started > 60000.0) begin
        fail($sformatf("%s: power state %0d not reached, STATUS 0x%08h, the controller holds %0d",
                       phase, final_code, value, state_now));
        break;
      end
    end
    note_code(-1);
    $display("status: %-28s reads %0s", phase, heard);
  endtask

  // Pulse core_rst_n at a random time, for a random number of core cycles
  task automatic core_reset_later(input real within_ns, input int shortest, input int longest);
    reset_running = 1'b1;
    fork
      begin
        #($urandom_range(int'(within_ns)) * 1.0 + 0.37);
        core_reset_start = $realtime;
        core_rst_n = 1'b0;
        #($urandom_range(longest, shortest) * CORE_PERIOD);
        core_rst_n = 1'b1;
        core_reset_end = $realtime;
        quiet_from = $realtime;
        reset_running = 1'b0;
        $display("status: core reset from %0.1f to %0.1f ns", core_reset_start, core_reset_end);
      end
    join_none
  endtask

  // Pulse bc_rst_n for 1 to 6 bc_clk cycles, with no access meanwhile
  task automatic bc_reset();
    real asserted;
    #($urandom_range(80000) / 1000.0);
    asserted = $realtime;
    bc_rst_n = 1'b0;
    #($urandom_range(480, 80) * 1.0);
    bc_rst_n = 1'b1;
    bc_reset_end = $realtime;
    quiet_from = $realtime;
    $display("status: bc reset from %0.1f to %0.1f ns", asserted, bc_reset_end);
    @(negedge bc_clk);
  endtask

  int on_path[$] = '{0, 1, 3};
  int off_normal[$] = '{3, 4, 2, 6, 0};
  int off_forced[$] = '{3, 4, 5, 2, 6, 0};
  int after_reset_on[$] = '{0, 1, 3, 0, 1, 3};
  int after_reset_off[$] = '{3, 4, 5, 2, 6, 0, 0};

  int rounds = 24;

  initial begin
    logic [31:0] value;
    int timeout;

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

    // Lock with the domain off
    $display("status: waiting for lock");
    path = '{0};
    position = 0;
    value = '0;
    repeat (400) begin
      access(1'b0, ADDR_STATUS, '0, value);
      check_status(value, "before lock");
      if (value[0] === 1'b1) begin
        break;
      end
    end
    if (value[0] !== 1'b1) begin
      fail("the receiver does not lock");
    end

    for (int round = 0; round < rounds; round++) begin
      bit forced;

      forced = (round % 2 == 1) ^ ($urandom_range(3) == 0);
      send_fill = $urandom_range(1);
      write_register(ADDR_SWITCH_TIMEOUT, forced ? 1 + $urandom_range(2) : 16);
      write_register(ADDR_CONTROL, 32'h3);
      follow($sformatf("round %0d FEC on", round), on_path, 1'b1);

      // A normal switch needs two fill blocks, which start at a random time
      send_fill = 1'b0;
      write_register(ADDR_CONTROL, 32'h2);
      if (forced) begin
        follow($sformatf("round %0d FEC off, forced", round), off_forced, 1'b0);
      end else begin
        fork
          begin
            #($urandom_range(3000) * 1.0);
            send_fill = 1'b1;
          end
        join_none
        follow($sformatf("round %0d FEC off, normal", round), off_normal, 1'b0);
      end
    end

    // Core reset during the FEC-on sequence, then during the FEC-off one. The
    // first is long enough for bc_clk to see the configuration reload that
    // follows it, and the second can be as short as one cycle.
    send_fill = 1'b0;
    write_register(ADDR_SWITCH_TIMEOUT, 1);
    write_register(ADDR_CONTROL, 32'h3);
    core_reset_later(1500.0, 24, 60);
    follow("core reset in FEC on", after_reset_on, 1'b1);
    write_register(ADDR_CONTROL, 32'h2);
    core_reset_later(4000.0, 1, 40);
    follow("core reset in FEC off", after_reset_off, 1'b0);

    // A core reset of 1 to 4 cycles in the FEC-on sequence, shorter than a
    // bc_clk cycle: the reload still follows it, so the sequence restarts
    write_register(ADDR_CONTROL, 32'h3);
    core_reset_later(1500.0, 1, 4);
    follow("short core reset in FEC on", after_reset_on, 1'b1);
    write_register(ADDR_CONTROL, 32'h2);
    follow("FEC off after the short core reset", off_forced, 1'b0);

    // A bc reset with FEC on restores fec_request 0, so the domain goes off
    write_register(ADDR_CONTROL, 32'h3);
    follow("FEC on before bc reset", on_path, 1'b1);
    bc_reset();
    follow("bc reset, then FEC off", off_forced, 1'b0);

    $display("status: %0d STATUS reads, oldest power state %0.1f bc_clk cycles before reg_ack",
             reads, largest_age);
    $display("status: state from before a core reset read up to %0.1f bc_clk cycles after it",
             largest_after_reset);
    if (errors == 0) begin
      $display("PASS: status");
    end else begin
      $display("FAIL: status, %0d errors", errors);
      $fatal(1, "status failed");
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL: status timed out");
    $fatal(1, "timeout");
  end

endmodule
