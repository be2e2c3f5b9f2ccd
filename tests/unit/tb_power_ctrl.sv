// Power controller testbench
`timescale 1ns/1ps

module tb_power_ctrl;
  import rtmr_pkg::*;

  localparam int SETTLE = 64;
  localparam int SUPPLY_RISE = 30;
  localparam int SUPPLY_FALL = 20;
  localparam int MAX_BLOCKS = 512;
  // The fec_clk_en flop beside the root gate adds one edge to the clock step
  localparam int CLOCK_STOP_LEAD = 3;

  localparam int TAG_FEC = 0;
  localparam int TAG_BYPASS = 1;
  localparam int TAG_DROP = 2;

  localparam logic [2:0] OFF       = 3'd0;
  localparam logic [2:0] POWERING  = 3'd1;
  localparam logic [2:0] ON_BYPASS = 3'd2;
  localparam logic [2:0] ON_FEC    = 3'd3;
  localparam logic [2:0] SWITCHING = 3'd4;
  localparam logic [2:0] DROPPING  = 3'd5;
  localparam logic [2:0] STOPPING  = 3'd6;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       cfg_loaded = 1'b0;
  logic       cfg_fec_request = 1'b0;
  logic [7:0] cfg_switch_timeout = 8'd16;
  logic       block_start = 1'b0;
  logic       block_fill = 1'b0;
  logic       fec_wake = 1'b0;
  logic       fec_word_valid = 1'b0;
  logic       bist_hold = 1'b0;
  logic       fec_pwr_ok = 1'b0;
  logic       fec_pwr_en;
  logic       path_fec;
  logic       path_drop;
  logic       fec_clk_allowed;
  logic       fec_clk_hold;
  logic       fec_clk_en;
  logic       fec_pass;
  logic       fec_rst_n;
  logic [2:0] state;
  logic       stat_forced_switch;

  rtmr_power_ctrl u_dut (.*);

  // The FEC root clock enable as rtmr makes it beside the root gate, from
  // the receive unit's wake and valid and the controller's levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fec_clk_en <= 1'b0;
    end else if (!test_mode) begin
      fec_clk_en <= fec_clk_allowed && (fec_wake || fec_word_valid || fec_clk_hold);
    end
  end

  always #4 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Supply switch: power-good follows the request after a rise or fall
  // time, unless the test drives it itself
  bit supply_manual = 1'b0;
  int supply_timer = 0;

  always @(negedge clk) begin
    if (!supply_manual) begin
      if (fec_pwr_en && !fec_pwr_ok) begin
        supply_timer++;
        if (supply_timer >= SUPPLY_RISE) begin
          fec_pwr_ok = 1'b1;
          supply_timer = 0;
        end
      end else if (!fec_pwr_en && fec_pwr_ok) begin
        supply_timer++;
        if (supply_timer >= SUPPLY_FALL) begin
          fec_pwr_ok = 1'b0;
          supply_timer = 0;
        end
      end else begin
        supply_timer = 0;
      end
    end
  end

  // Block train as the receive unit makes it: a block every 120 cycles,
  // tagged from the path levels in its tag cycle, with block_start in the
  // next cycle, and for an FEC data block fec_wake and 120 valid words
  bit  train_on = 1'b0;
  bit  train_frozen = 1'b0;
  byte pattern [$];
  byte default_kind = "D";
  int  train_timer = 0;
  int  block_count = 0;
  int  block_tag [MAX_BLOCKS];
  bit  block_is_fill [MAX_BLOCKS];
  int  block_cycle [MAX_BLOCKS];
  int  wake_left = 0;
  int  valid_delay = 0;
  int  last_valid_cycle = -1000;
  int  last_fec_block_cycle = -1000;

  always @(negedge clk) begin
    byte kind;
    block_start = 1'b0;
    block_fill = 1'b0;
    if (train_on) begin
      if (train_timer == 0) begin
        kind = (pattern.size() != 0) ? pattern.pop_front() : default_kind;
        block_tag[block_count] = path_drop ? TAG_DROP : (path_fec ? TAG_FEC : TAG_BYPASS);
        block_is_fill[block_count] = (kind == "F");
        block_cycle[block_count] = cycle;
        if (block_tag[block_count] == TAG_FEC && kind != "F") begin
          wake_left = BLOCK_WORDS + 2;
          valid_delay = 2;
          last_fec_block_cycle = cycle;
        end
        block_count++;
      end
      if (train_timer == 1 && !train_frozen) begin
        block_start = 1'b1;
        block_fill = block_is_fill[block_count - 1];
      end
      train_timer = (train_timer == BLOCK_WORDS - 1) ? 0 : train_timer + 1;
    end
    fec_wake = (wake_left != 0);
    fec_word_valid = (wake_left != 0) && (valid_delay == 0);
    if (fec_word_valid) begin
      last_valid_cycle = cycle;
    end
    if (wake_left != 0) begin
      wake_left--;
      if (valid_delay != 0) begin
        valid_delay--;
      end
    end
  end

  // Rules that hold at every cycle outside test_mode
  int  forced_pulses = 0;
  bit  clock_on_before = 1'b0;
  int  clock_fall_cycle = -1;

  int       off_visits = 0;
  logic [2:0] state_before = 3'd0;

  always @(negedge clk) begin
    if (rst_n && state == OFF && state_before != OFF) begin
      off_visits++;
    end
    state_before = state;
    if (clock_on_before && !fec_clk_en) begin
      clock_fall_cycle = cycle;
    end
    clock_on_before = fec_clk_en;
  end

  always @(negedge clk) begin
    if (rst_n && !test_mode) begin
      if (fec_pass && !(fec_pwr_en && fec_rst_n)) begin
        fail("clamps open without supply request or with the FEC reset asserted");
      end
      if (fec_clk_en && !fec_pwr_en) begin
        fail("FEC clock enabled with the supply off");
      end
      if (path_fec && !fec_pass) begin
        fail("path FEC with the clamps on");
      end
      if (path_drop != (state == DROPPING)) begin
        fail("path_drop outside DROPPING");
      end
      if (fec_word_valid && !fec_clk_en) begin
        fail("FEC word without the FEC clock");
      end
      if (state == 3'd7) begin
        fail("undefined power state");
      end
      forced_pulses += stat_forced_switch;
    end
  end

  // Wait for a condition with a bound
  task automatic wait_state(logic [2:0] want, int limit = 2000);
    int waited;
    waited = 0;
    while (state != want && waited < limit) begin
      step();
      waited++;
    end
    if (state != want) begin
      fail($sformatf("state %0d not reached, still %0d", want, state));
    end
  endtask

  // On sequence with the specification's order and spacing
  task automatic check_on_sequence(string name);
    int good_cycle;
    int clock_cycle;
    int release_cycle;
    int pass_cycle;
    good_cycle = -1;
    clock_cycle = -1;
    release_cycle = -1;
    pass_cycle = -1;
    for (int waited = 0; waited < 3000 && pass_cycle < 0; waited++) begin
      step();
      if (fec_pwr_ok && good_cycle < 0) begin
        good_cycle = cycle;
      end
      if (!fec_pwr_ok) begin
        good_cycle = -1;
      end
      if (fec_clk_en && clock_cycle < 0) begin
        clock_cycle = cycle;
        if (good_cycle < 0 || cycle - good_cycle < SETTLE) begin
          fail($sformatf("%s: FEC clock %0d cycles after power-good, settle is %0d",
                         name, (good_cycle < 0) ? -1 : cycle - good_cycle, SETTLE));
        end
        if (cycle - good_cycle > SETTLE + 6) begin
          fail($sformatf("%s: FEC clock %0d cycles after power-good", name, cycle - good_cycle));
        end
      end
      if (clock_cycle >= 0 && release_cycle < 0 && !fec_clk_en) begin
        fail($sformatf("%s: FEC clock stopped during the on sequence", name));
      end
      if (fec_rst_n && release_cycle < 0) begin
        release_cycle = cycle;
        if (clock_cycle < 0 || cycle - clock_cycle < 4) begin
          fail($sformatf("%s: FEC reset released without four clock cycles", name));
        end
      end
      if (fec_pass && pass_cycle < 0) begin
        pass_cycle = cycle;
        if (release_cycle < 0 || cycle <= release_cycle) begin
          fail($sformatf("%s: clamps released before the FEC reset", name));
        end
      end
    end
    if (pass_cycle < 0) begin
      fail($sformatf("%s: clamps never released", name));
    end
    $display("tb_power_ctrl: %s: clock %0d cycles after power-good, reset %0d later, clamps %0d later",
             name, clock_cycle - good_cycle, release_cycle - clock_cycle, pass_cycle - release_cycle);
  endtask

  // Off sequence: path empty, then clock, clamps, reset, supply, in that order
  task automatic check_off_sequence(string name, int last_fec_word0);
    int clock_off;
    int clamp_on;
    int reset_on;
    int supply_off;
    clock_off = -1;
    clamp_on = -1;
    reset_on = -1;
    supply_off = -1;
    for (int waited = 0; waited < 3000 && supply_off < 0; waited++) begin
      step();
      if (!fec_clk_en && clock_off < 0) begin
        clock_off = cycle;
      end
      if (clock_off >= 0 && fec_clk_en) begin
        fail($sformatf("%s: FEC clock on after the off sequence began", name));
      end
      if (!fec_pass && clamp_on < 0) begin
        clamp_on = cycle;
        if (clock_off < 0 || clock_off >= cycle) begin
          fail($sformatf("%s: clamps not after the clock stopped", name));
        end else if (cycle - clock_off != CLOCK_STOP_LEAD) begin
          fail($sformatf("%s: clock stopped %0d cycles before the clamps, not %0d",
                         name, cycle - clock_off, CLOCK_STOP_LEAD));
        end
        if (cycle - last_fec_word0 < FEC_DELAY + BLOCK_WORDS) begin
          fail($sformatf("%s: clamps %0d cycles after the last FEC word 0, path not empty",
                         name, cycle - last_fec_word0));
        end
      end
      if (!fec_rst_n && reset_on < 0) begin
        reset_on = cycle;
        if (clamp_on < 0 || clamp_on >= cycle) begin
          fail($sformatf("%s: FEC reset before the clamps", name));
        end
      end
      if (!fec_pwr_en && supply_off < 0) begin
        supply_off = cycle;
        if (reset_on < 0 || reset_on >= cycle) begin
          fail($sformatf("%s: supply off before the FEC reset", name));
        end
      end
    end
    if (supply_off < 0 || state != OFF) begin
      fail($sformatf("%s: off sequence did not finish", name));
    end
    $display("tb_power_ctrl: %s: clock stopped %0d cycles before the clamps, clamps %0d cycles after the last FEC word 0",
             name, clamp_on - clock_off, clamp_on - last_fec_word0);
  endtask

  // Hold test_mode with every functional input moving; nothing may change
  task automatic check_freeze(string name);
    logic [8:0] held;
    bit         saved_request;
    bit         saved_good;
    bit         saved_manual;
    saved_manual = supply_manual;
    saved_request = cfg_fec_request;
    saved_good = fec_pwr_ok;
    held = {fec_pwr_en, fec_pass, path_fec, path_drop, fec_clk_en, state, fec_rst_n};
    test_mode = 1'b1;
    train_frozen = 1'b1;
    supply_manual = 1'b1;
    for (int index = 0; index < 200; index++) begin
      step();
      cfg_fec_request = $urandom;
      cfg_loaded = $urandom;
      bist_hold = $urandom;
      fec_pwr_ok = $urandom;
      if ({fec_pwr_en, fec_pass, path_fec, path_drop, fec_clk_en, state} != held[8:1]) begin
        fail($sformatf("%s: outputs moved under test_mode", name));
        break;
      end
      if (fec_rst_n !== rst_n) begin
        fail($sformatf("%s: FEC reset does not follow the raw reset under test_mode", name));
      end
    end
    cfg_loaded = 1'b1;
    bist_hold = 1'b0;
    cfg_fec_request = saved_request;
    fec_pwr_ok = saved_good;
    step();
    test_mode = 1'b0;
    train_frozen = 1'b0;
    supply_manual = saved_manual;
    $display("tb_power_ctrl: %s: outputs held through test_mode", name);
  endtask

  // Tags of the blocks from a given one on, as a string
  function automatic string tags_from(int first, int count);
    string text;
    text = "";
    for (int block = first; block < first + count; block++) begin
      case (block_tag[block])
        TAG_FEC: text = {text, "F"};
        TAG_BYPASS: text = {text, "B"};
        default: text = {text, "D"};
      endcase
    end
    return text;
  endfunction

  // Raise or drop the request in the middle of a block; return the number
  // of the first block that starts after it
  task automatic request_mid_block(bit value, output int next_block);
    while (train_timer != 60) begin
      step();
    end
    cfg_fec_request = value;
    next_block = block_count;
  endtask

  int first;
  int off_before;
  int settle_start;
  int clock_cycle;

  initial begin
    $display("tb_power_ctrl: sequences, mode changes and test_mode");

    // A stale power-good from before the reset
    fec_pwr_ok = 1'b1;
    supply_manual = 1'b1;
    cfg_fec_request = 1'b1;
    step(3);
    rst_n = 1'b1;
    step(20);
    if (fec_pwr_en || state != OFF) begin
      fail("started before cfg_loaded");
    end
    check_freeze("OFF");
    cfg_loaded = 1'b1;
    step(40);
    if (fec_pwr_en) begin
      fail("supply requested while power-good was still high");
    end
    if (state != POWERING) begin
      fail("POWERING not entered");
    end
    $display("tb_power_ctrl: waits for the stale power-good to fall");
    fec_pwr_ok = 1'b0;
    step(6);
    if (!fec_pwr_en) begin
      fail("supply not requested after power-good fell");
    end

    // Settle count restarts when power-good falls
    step(10);
    fec_pwr_ok = 1'b1;
    step(40);
    if (fec_clk_en) begin
      fail("FEC clock before the settle count");
    end
    check_freeze("POWERING");
    fec_pwr_ok = 1'b0;
    step(3);
    fec_pwr_ok = 1'b1;
    settle_start = cycle;
    supply_manual = 1'b0;
    check_on_sequence("first on sequence");
    if (cycle - settle_start < SETTLE) begin
      fail("settle count did not restart");
    end

    // Bypass to FEC: tags from the next boundary
    train_on = 1'b1;
    wait_state(ON_FEC);
    first = block_count;
    step(4 * BLOCK_WORDS);
    if (tags_from(first, 3) != "FFF") begin
      fail($sformatf("tags after power-on %s, expected FFF", tags_from(first, 3)));
    end

    // Clock follows the work: off in fill, on for data, drain after the last word
    pattern = {"F", "F", "F", "F", "F"};
    step(4 * BLOCK_WORDS);
    if (clock_fall_cycle - last_valid_cycle < FEC_DELAY) begin
      fail($sformatf("FEC clock stopped %0d cycles after the last word", clock_fall_cycle - last_valid_cycle));
    end
    if (clock_fall_cycle - last_valid_cycle > FEC_DELAY + 12) begin
      fail($sformatf("FEC clock ran %0d cycles after the last word", clock_fall_cycle - last_valid_cycle));
    end
    $display("tb_power_ctrl: FEC clock stops %0d cycles after the last FEC word", clock_fall_cycle - last_valid_cycle);
    step(10);
    if (fec_clk_en) begin
      fail("FEC clock on in fill");
    end
    bist_hold = 1'b1;
    step(2);
    if (!fec_clk_en) begin
      fail("bist_hold does not open the FEC clock");
    end
    bist_hold = 1'b0;
    step(2);
    if (fec_clk_en) begin
      fail("FEC clock open after bist_hold fell");
    end
    step(2 * BLOCK_WORDS);
    check_freeze("ON_FEC");

    // Normal switch: blocks n-2 and n-1 fill, block n bypass
    $display("tb_power_ctrl: normal switch after two fill blocks");
    request_mid_block(1'b0, first);
    pattern = {"D", "D", "F", "F", "D", "D"};
    wait_state(ON_BYPASS, 1000);
    check_off_sequence("normal switch", block_cycle[first + 1]);
    step(3 * BLOCK_WORDS);
    if (tags_from(first, 6) != "FFFFBB") begin
      fail($sformatf("tags %s, expected FFFFBB", tags_from(first, 6)));
    end

    // Forced switch after three blocks: the request is taken at the next
    // block start, three blocks go FEC, then exactly two DROP blocks. A
    // request raised again meanwhile waits for the off sequence to end.
    $display("tb_power_ctrl: forced switch after SWITCH_TIMEOUT 3");
    cfg_switch_timeout = 8'd3;
    cfg_fec_request = 1'b1;
    check_on_sequence("second on sequence");
    wait_state(ON_FEC);
    step(2 * BLOCK_WORDS);
    request_mid_block(1'b0, first);
    off_before = off_visits;
    step(2 * BLOCK_WORDS);
    if (state != SWITCHING) begin
      fail("SWITCHING not entered");
    end
    cfg_switch_timeout = 8'd1;
    cfg_fec_request = 1'b1;
    step(7 * BLOCK_WORDS);
    if (tags_from(first, 7) != "FFFFDDB") begin
      fail($sformatf("tags %s, expected FFFFDDB", tags_from(first, 7)));
    end
    if (forced_pulses != 1) begin
      fail($sformatf("%0d forced switches counted, expected 1", forced_pulses));
    end
    wait_state(ON_FEC);
    if (off_visits != off_before + 1) begin
      fail("the off sequence did not end in OFF before the new request was taken");
    end
    $display("tb_power_ctrl: request raised while switching is taken after the off sequence");

    // Time-out 0 counts as 1
    $display("tb_power_ctrl: forced switch after SWITCH_TIMEOUT 0");
    cfg_switch_timeout = 8'd0;
    wait_state(ON_FEC);
    step(2 * BLOCK_WORDS);
    request_mid_block(1'b0, first);
    step(7 * BLOCK_WORDS);
    if (tags_from(first, 6) != "FFDDBB") begin
      fail($sformatf("tags %s, expected FFDDBB", tags_from(first, 6)));
    end
    if (forced_pulses != 2) begin
      fail($sformatf("%0d forced switches counted, expected 2", forced_pulses));
    end
    wait_state(OFF, 1000);

    // A request dropped during the on sequence: the sequence ends, then
    // the domain goes off again without an FEC block
    $display("tb_power_ctrl: request dropped during the on sequence");
    cfg_switch_timeout = 8'd16;
    cfg_fec_request = 1'b1;
    wait_state(POWERING);
    step(10);
    cfg_fec_request = 1'b0;
    first = block_count;
    wait_state(ON_BYPASS);
    wait_state(OFF, 1000);
    for (int block = first; block < block_count; block++) begin
      if (block_tag[block] != TAG_BYPASS) begin
        fail("FEC block tagged after the request was dropped");
      end
    end

    // Two fill blocks already seen when the request is taken: the next
    // block goes bypass at once. A request during the off sequence is
    // taken when it ends.
    $display("tb_power_ctrl: switch at the first boundary after two fill blocks");
    cfg_fec_request = 1'b1;
    wait_state(ON_FEC);
    while (train_timer != 60) begin
      step();
    end
    pattern = {"F", "F", "F", "D", "D"};
    first = block_count;
    step(BLOCK_WORDS);
    cfg_fec_request = 1'b0;
    wait_state(STOPPING);
    check_freeze("STOPPING");
    cfg_fec_request = 1'b1;
    wait_state(OFF, 100);
    wait_state(POWERING, 10);
    if (tags_from(first, 4) != "FFBB") begin
      fail($sformatf("tags %s, expected FFBB", tags_from(first, 4)));
    end
    wait_state(ON_FEC);

    // Core reset with the domain on: the power-good left by it is stale
    $display("tb_power_ctrl: core reset with the domain on");
    rst_n = 1'b0;
    step(2);
    if (fec_pwr_en || fec_pass || fec_rst_n || path_fec) begin
      fail("reset does not turn the domain off");
    end
    rst_n = 1'b1;
    step(5);
    if (!fec_pwr_ok) begin
      fail("scenario: power-good should still be high");
    end
    if (fec_pwr_en) begin
      fail("supply requested after reset while power-good was stale");
    end
    check_on_sequence("on sequence after reset");

    train_on = 1'b0;
    step(300);
    $display("tb_power_ctrl: %0d blocks, %0d forced switches", block_count, forced_pulses);
    if (errors == 0) begin
      $display("PASS: tb_power_ctrl");
    end else begin
      $display("FAIL: tb_power_ctrl, %0d errors", errors);
      $fatal(1, "tb_power_ctrl failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: tb_power_ctrl timed out");
    $fatal(1, "timeout");
  end

endmodule
