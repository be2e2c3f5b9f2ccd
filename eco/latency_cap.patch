diff --git a/doc/interface.rst b/doc/interface.rst
index c1d9f15..a65b8f5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -81,7 +81,8 @@ setup uncertainty of ``core_clk`` and ``tx_clk``               0.2182 ns    0.19
 ``fec_pwr_en``, and the test pins in functional modes          1.82 ns      1.6 ns
 forward latency, 225 core cycles in both modes                 1,636 ns     1,440 ns
 forward latency at its limit of 240 core cycles                1,745 ns     1,536 ns
-slip window, 6 words either side of the lag                    43.6 ns      38.4 ns
+slip window, 6 words either side of a lag of 19 or less        43.6 ns      38.4 ns
+slip window above a lag of 20, 5 words                         36.4 ns      32.0 ns
 one block, the unit of ``SWITCH_TIMEOUT``                      872.7 ns     768.0 ns
 FEC part of a BIST with ``VDD_FEC`` off, 20,000 cycles         145.5 us     128.0 us
 settle count after ``fec_pwr_ok`` rises, 64 cycles             465.5 ns     409.6 ns
@@ -105,7 +106,8 @@ needs more ``bc_clk`` edges. A switch on ``VDD_FEC`` sees the settle count
 shrink to 409.6 ns at 156.25 MHz, and one whose rail takes longer to settle
 after it reports good must hold ``fec_pwr_ok`` back for the difference. The
 transmit PLL must hold the phase wander between ``core_clk`` and ``tx_clk``
-to 38.4 ns either way at 156.25 MHz.
+to 38.4 ns either way at 156.25 MHz, and to 32.0 ns of ``tx_clk`` falling
+behind when ``LATENCY`` is 20.
 
 At 137.5 MHz release 3.0 behaves at the ports as release 2.1 does, with
 two differences that no rule of this document can show. The FEC-on
@@ -149,6 +151,13 @@ than 120 words or mixes data and fill words only in these cases:
 No block leaves partly written by a mode change. A DROP block leaves as a
 fill block.
 
+The read side raises a slip when its read level, the synchronized write
+pointer less the read address, leaves the slip window around the lag set in
+``LATENCY``. The lowest level that raises no slip is the lag less 6. The
+highest is the lesser of the lag plus 6 and 25, so at a lag of 20 the window
+ends 5 words above it. The cap holds the forward latency within 240 core
+cycles at the window's top edge.
+
 Relock
 ~~~~~~
 
diff --git a/doc/plan.rst b/doc/plan.rst
index 72273d6..e4fbb9a 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -210,7 +210,7 @@ same time whichever path wrote it, so the latency is equal in both modes by
 construction, and a mode change moves neither the pointer nor the lag. The
 bypass path writes about 202 words ahead of the pointer, so unread words
 span 205 + lag of the 256. Even at the largest lag and the edge of the slip
-window, 25 words remain before the bypass path could overwrite unread data.
+window, 26 words remain before the bypass path could overwrite unread data.
 
 The latency is a fixed sum of register stages plus the read level, and one
 cycle of it depends on the phase of ``tx_clk`` against ``core_clk``.
@@ -249,37 +249,47 @@ phase). When a ``tx_clk`` edge meets the ``core_clk`` edge and the flop
 keeps the old value, it takes the new one a ``tx_clk`` edge later and adds
 one cycle (the late phase). Between the two the launch falls a fraction f
 of a cycle after the early case, so the latency is ``FEC_DELAY`` + 11 +
-level + f core cycles, with f from 0 to 1.
+level + f core cycles.
+
+On the layout the new pointer reaches the first synchronizer flop a
+crossing delay d after the ``core_clk`` edge, the clock-to-output of
+``write_gray`` plus the wire, 0.35 to 0.49 ns. A ``tx_clk`` edge up to d
+after the ``core_clk`` edge still takes the old value, so f runs from d/T
+to 1 + d/T (T the core period). The late phase therefore reaches 214 +
+level + d/T, which is 0.05 to 0.08 cycle above the stage sum in the table.
 
 The read level is wp_sync - rp, measured in ``tx_clk`` (section Transmit
 buffer). A restart of the read side (a tx reset, a slip, or the realignment
 after a core reset) sets it to the lag. Phase wander then moves it by one
 word for each cycle that ``tx_clk`` gains or loses against ``core_clk``.
-The lowest and highest levels that raise no slip are lag - 6 and lag + 6
-(``SLIP_WINDOW``), and a word whose level lies outside them is sent as fill
-and never read.
+The lowest level that raises no slip is lag - 6 (``SLIP_WINDOW``). The
+highest is the lesser of lag + 6 and 25 (``LEVEL_TOP`` in ``rtmr_txbuf``),
+so the window ends 6 words above a lag of up to 19 and 5 words above 20. A
+word whose level lies outside the window is sent as fill and never read.
 
 You set the lag through ``LATENCY``, and writes are clamped to 8 to 20
 (``LAG_MIN`` and ``LAG_MAX``). At ``LAG_MAX`` the latency is:
 
-=============================== ============ ============
+=============================== ============ ==================
 read level                      early phase  late phase
-=============================== ============ ============
-14, bottom edge of the window   227          228
-20, after a restart             233          234
-26, top edge of the window      239          240
-=============================== ============ ============
-
-The worst forward latency is therefore 240 core cycles in both modes, with
-``LATENCY`` at 20, the read level at 26 and the pointer taken in the late
-phase. It equals the specification's limit, so the forward path has no
-cycle of room. One register more anywhere from ``rx_data`` to ``tx_data``,
-or a ``FEC_DELAY`` one larger, gives 241 at the top edge of the window with
-no slip raised. The limit bounds the lag at 240 - 18 - ``FEC_DELAY``, which
-is exactly ``LAG_MAX`` with ``FEC_DELAY`` at 202, so a change that adds a
-cycle must take one off elsewhere in the path or lower ``LAG_MAX`` or the
-window's top edge by one word. Releases 1.0 to 2.1 have the same stages and
-the same worst case of 240, so they meet the limit.
+=============================== ============ ==================
+14, bottom edge of the window   227          228 + d/T
+20, after a restart             233          234 + d/T
+25, top edge of the window      238          239 + d/T
+=============================== ============ ==================
+
+The worst forward latency is therefore 239 + d/T core cycles in both
+modes, 239.05 to 239.08, with ``LATENCY`` at 20, the read level at 25 and
+the pointer taken in the late phase. Because d is above 0 and below one
+cycle, the stage sum must stay below the specification's limit of 240, and
+at 239 the forward path has no cycle of room. One register more anywhere
+from ``rx_data`` to ``tx_data``, or a ``FEC_DELAY`` one larger, gives 240 +
+d/T at the top edge of the window with no slip raised. The limit bounds
+the top edge at 227 - ``FEC_DELAY``, which is exactly ``LEVEL_TOP`` with
+``FEC_DELAY`` at 202, so a change that adds a cycle must take one off
+elsewhere in the path or lower ``LEVEL_TOP`` by one word. With the top edge
+at lag + 6, as in the earlier releases, a level of 26 at ``LATENCY`` 20
+reaches 240 + d/T, 240.05 to 240.08, above the limit.
 
 The testbench measures 225 cycles at the reset lag of 12 with the level at
 12, after the restart. Its ``tx_clk`` rises 0.37 cycle after ``core_clk``,
@@ -287,21 +297,43 @@ on the early side, so the launch falls at 225.37 cycles and rounds to 225.
 At ``LATENCY`` 20 the same conditions give 233. The testbench cannot see
 the worst case: with a register added it still passes, at 226.
 
-``rtmr_txbuf`` holds the sum at elaboration. It adds the stages for
-``LAG_MAX`` + ``SLIP_WINDOW`` in the late phase (5 receive, ``FEC_DELAY``, 1
-write, 3 pointer, 3 read) and stops elaboration above 240 with an
+``rtmr_txbuf`` holds the sum at elaboration. It adds the stages for the
+window's top edge at ``LAG_MAX`` in the late phase (5 receive,
+``FEC_DELAY``, 1 write, 3 pointer, the lesser of ``LAG_MAX`` +
+``SLIP_WINDOW`` and ``LEVEL_TOP``, 3 read). Because the crossing delay
+comes on top of that sum, it stops elaboration at 240 or more with an
 ``$error``, beside an instance of a module that no file defines, because
 Verilator takes an elaboration error as a warning under ``-Wno-fatal``. The
-unit test ``latency_check`` lints the RTL as it stands, which must pass, and
-a copy with ``FEC_DELAY`` one larger, which must stop on the check's message
-(241). The unit test ``latency`` runs the whole block at ``LATENCY`` 20 with
-the read level held at each edge of the window by a ``tx_clk`` period 1% off
-``core_clk``'s, with ``tx_clk`` 0.05 cycle after and before the ``core_clk``
-edge that moves the pointer, in both modes at 7.2727 and 6.4 ns. It requires
-each figure to equal the stage sum and to be at most 240 (227, 228, 239 and
-240 at the edges, 233 at the centre and 225 at the reset lag), and a slip
-one step past each edge. It fails on a copy whose write position takes one
-register more, with 241 at the top edge.
+unit test ``latency_check`` lints the RTL as it stands (239), which must
+pass, and a copy with ``FEC_DELAY`` one larger, which must stop on the
+check's message (240).
+
+The unit test ``latency`` runs the whole block at ``LATENCY`` 20 with
+``tests/unit/sync_delay_model.sv`` in place of ``rtmr_sync``, so that the
+write pointer reaches the first synchronizer flop 0.49 ns after
+``core_clk``. A ``tx_clk`` period 1% off ``core_clk``'s holds the read level
+at each edge of the window, with ``tx_clk`` 0.1 cycle after and before the
+``core_clk`` edge that moves the pointer, and at the top edge also halfway
+into the crossing delay, in both modes at 7.2727 and 6.4 ns. Each rounded
+figure must equal the stage sum, and each unrounded one must be at most
+240:
+
+=================================== ============ ============
+case                                7.2727 ns    6.4 ns
+=================================== ============ ============
+reset lag of 12, 0.37 cycle         225.37       225.37
+centre, level 20                    233.10       233.10
+bottom edge, level 14, early, late  227.10       227.10
+                                    227.90       227.90
+top edge, level 25, early, late     238.10       238.10
+                                    238.90       238.90
+top edge, in the crossing delay     239.03       239.04
+=================================== ============ ============
+
+A slip must follow one step past each edge, at levels 13 and 26. On the
+RTL with the top edge at 26 that level raises no slip, and the test
+measures it in the crossing delay at 240.03 (240.04 at 6.4 ns) and
+fails.
 
 Transmit buffer
 ---------------
@@ -325,8 +357,9 @@ fill block, so ``tx_data`` always carries whole blocks. A descriptor start
 that arrives during a self-framed fill block cuts it short, which is how the
 output realigns after the receiver relocks at a new block phase.
 
-The read side measures the level wp_sync - rp in ``tx_clk``. A level outside
-lag +/- 6 words is a slip. The read side then sets rp back to wp_sync - lag,
+The read side measures the level wp_sync - rp in ``tx_clk``. A level below
+lag - 6 or above the lesser of lag + 6 and 25 is a slip (section Forward
+latency). The read side then sets rp back to wp_sync - lag,
 sends the rest of the current block as fill words, starts the next block at
 the next descriptor and counts the slip in ``SLIPS``. The same window serves
 both modes. ``tx_clk`` follows the recovered clock on average because the
diff --git a/rtl/rtmr_txbuf.sv b/rtl/rtmr_txbuf.sv
index afb1c99..674d3eb 100644
--- a/rtl/rtmr_txbuf.sv
+++ b/rtl/rtmr_txbuf.sv
@@ -323,6 +323,7 @@ module rtmr_txbuf
   logic [5:0] lag_clamped;
   logic [5:0] lag_low;
   logic [5:0] lag_high;
+  logic [5:0] lag_top;
 
   rtmr_sync #(
     .WIDTH(8)
@@ -367,6 +368,11 @@ module rtmr_txbuf
 
   assign recenter = core_up_delay[1] && !core_up_delay[2];
 
+  // Cap the window's top edge. The pointer crossing adds a fraction of a
+  // cycle to the late phase, so a read level of 26 at LAG_MAX would exceed
+  // 240 cycles of forward latency.
+  localparam int LEVEL_TOP = 25;
+
   always_comb begin
     lag_clamped = cfg_lag;
     if (cfg_lag < 6'(LAG_MIN)) begin
@@ -374,6 +380,10 @@ module rtmr_txbuf
     end else if (cfg_lag > 6'(LAG_MAX)) begin
       lag_clamped = 6'(LAG_MAX);
     end
+    lag_top = lag_clamped + 6'(SLIP_WINDOW);
+    if (lag_top > 6'(LEVEL_TOP)) begin
+      lag_top = 6'(LEVEL_TOP);
+    end
   end
 
   always_ff @(posedge tx_clk or negedge tx_rst_n) begin
@@ -384,7 +394,7 @@ module rtmr_txbuf
       loaded <= 1'b0;
       lag <= 6'(LAG_DEFAULT);
       lag_low <= 6'(LAG_DEFAULT - SLIP_WINDOW);
-      lag_high <= 6'(LAG_DEFAULT + SLIP_WINDOW);
+      lag_high <= 6'((LAG_DEFAULT + SLIP_WINDOW < LEVEL_TOP) ? LAG_DEFAULT + SLIP_WINDOW : LEVEL_TOP);
     end else begin
       write_position <= write_sync_binary;
       core_up_delay <= {core_up_delay[1:0], core_up};
@@ -392,24 +402,27 @@ module rtmr_txbuf
       loaded <= cfg_loaded;
       lag <= lag_clamped;
       lag_low <= lag_clamped - 6'(SLIP_WINDOW);
-      lag_high <= lag_clamped + 6'(SLIP_WINDOW);
+      lag_high <= lag_top;
     end
   end
 
-  // Stop elaboration above 240 cycles of forward latency. The worst case is
-  // LAG_MAX at the window's top edge, with the Gray pointer taken one tx_clk
-  // edge after the core_clk edge that moved it. Verilator takes $error as a
-  // warning, which -Wno-fatal lets through, so a module that does not exist
-  // stops it too.
+  // Stop elaboration unless the forward latency stays within 240 cycles.
+  // The worst case is LAG_MAX at the window's top edge, with the Gray
+  // pointer taken one tx_clk edge after the core_clk edge that moved it.
+  // The crossing delay adds a fraction of a cycle to that sum, so the sum
+  // itself must stay below 240. Verilator takes $error as a warning, which
+  // -Wno-fatal lets through, so a module that does not exist stops it too.
   localparam int RECEIVE_STAGES = 5;
   localparam int WRITE_STAGES = 1;
   localparam int POINTER_STAGES = 3;
   localparam int READ_STAGES = 3;
+  localparam int WORST_LEVEL = (LAG_MAX + SLIP_WINDOW < LEVEL_TOP) ? LAG_MAX + SLIP_WINDOW : LEVEL_TOP;
   localparam int WORST_LATENCY = RECEIVE_STAGES + FEC_DELAY + WRITE_STAGES + POINTER_STAGES +
-                                 LAG_MAX + SLIP_WINDOW + READ_STAGES;
+                                 WORST_LEVEL + READ_STAGES;
 
-  if (WORST_LATENCY > 240) begin : g_latency_limit
-    $error("rtmr_txbuf: worst forward latency %0d core cycles, above 240", WORST_LATENCY);
+  if (WORST_LATENCY >= 240) begin : g_latency_limit
+    $error("rtmr_txbuf: worst forward latency %0d core cycles and a crossing delay, above 240",
+           WORST_LATENCY);
     rtmr_latency_above_240 u_stop ();
   end
 
diff --git a/tests/unit/run_latency.sh b/tests/unit/run_latency.sh
index 0bfb878..8c627b3 100755
--- a/tests/unit/run_latency.sh
+++ b/tests/unit/run_latency.sh
@@ -4,7 +4,10 @@
 # Usage: tests/unit/run_latency.sh [SEED]
 #        tests/unit/run_latency.sh --files   (print the file list for another simulator)
 #
-# The bench runs once at each grade's period, 7.2727 and 6.4 ns. PLUSARGS
+# The bench runs once at each grade's period, 7.2727 and 6.4 ns. The RTL of
+# design.json is used as it stands, except that tests/unit/sync_delay_model.sv
+# replaces rtl/rtmr_sync.sv, so that the write pointer reaches the first
+# synchronizer flop 0.49 ns after its core_clk edge. PLUSARGS
 # adds plusargs for the testbench, UNIT_BUILD moves the build folder and
 # UNIT_SIMULATOR runs another simulator in place of Verilator ({files}, {top}
 # and {seed} in it stand for the file list, the bench and the seed).
@@ -23,10 +26,11 @@ cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 build=${UNIT_BUILD:-$root/build/latency/unit}/latency
 mkdir -p "$build"
 
-# Take the design's files from design.json
+# Take the design's files from design.json, without the synchronizer
 rtl=$(python3 -c '
 import json, sys
-print("\n".join(json.load(open(sys.argv[1]))["files"]))
+files = json.load(open(sys.argv[1]))["files"]
+print("\n".join(name for name in files if name != "rtl/rtmr_sync.sv"))
 ' "$root/design.json")
 
 list=$build/files.f
@@ -35,7 +39,7 @@ echo "+define+FUNCTIONAL" >> "$list"
 for file in $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
             $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
-            $rtl tests/unit/tb_latency.sv; do
+            $rtl tests/unit/sync_delay_model.sv tests/unit/tb_latency.sv; do
   case $file in
     /*) path=$file ;;
     *) path=$root/$file ;;
@@ -52,7 +56,7 @@ if [ -n "$list_only" ]; then
   exit 0
 fi
 
-plusargs="+cases=$root/tests/cases $PLUSARGS"
+plusargs="+cases=$root/tests/cases +delay_sync=u_txbuf.u_write_sync +sync_delay_ns=0.49 $PLUSARGS"
 
 # Run in another simulator, once for each period
 if [ -n "$UNIT_SIMULATOR" ]; then
diff --git a/tests/unit/run_latency_check.sh b/tests/unit/run_latency_check.sh
index 7f792bc..ccda9d4 100755
--- a/tests/unit/run_latency_check.sh
+++ b/tests/unit/run_latency_check.sh
@@ -14,7 +14,7 @@ root=$(cd "$(dirname "$0")/../.." && pwd)
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 build=${UNIT_BUILD:-$root/build/latency_check/unit}/latency_check
-message="worst forward latency [0-9]* core cycles, above 240"
+message="worst forward latency 240 core cycles and a crossing delay, above 240"
 
 # Lint one copy of the RTL with warnings as the unit builds take them
 lint() {
diff --git a/tests/unit/sync_delay_model.sv b/tests/unit/sync_delay_model.sv
new file mode 100644
index 0000000..679aaa8
--- /dev/null
+++ b/tests/unit/sync_delay_model.sv
@@ -0,0 +1,61 @@
+// Two-flop synchronizer with a crossing delay
+`timescale 1ns/1ps
+
+// Stands in for rtl/rtmr_sync.sv in the latency test. The first stage of
+// an instance whose path holds the text given by +delay_sync= sees its
+// input +sync_delay_ns= late, as the clock-to-output of the source register
+// and the wire into the flop make it on the layout. A clock edge inside the
+// delay after an input change still takes the old value. The input must
+// change at most once within the delay. Other instances behave like the RTL.
+module rtmr_sync #(
+  parameter int WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [WIDTH-1:0] in,
+  output logic [WIDTH-1:0] out
+);
+
+  logic [WIDTH-1:0] stage1;
+  logic [WIDTH-1:0] stage2;
+  logic [WIDTH-1:0] latest;
+  logic [WIDTH-1:0] previous;
+  real              delay = 0.0;
+  real              changed_at = -1.0e9;
+  real              value;
+  string            scope;
+  string            path;
+
+  // Pick the delayed instances
+  initial begin
+    path = $sformatf("%m");
+    if ($value$plusargs("delay_sync=%s", scope) && $value$plusargs("sync_delay_ns=%f", value)) begin
+      for (int start = 0; start + scope.len() <= path.len(); start++) begin
+        if (path.substr(start, start + scope.len() - 1) == scope) begin
+          delay = value;
+        end
+      end
+    end
+  end
+
+  // Note the last change and the value before it
+  always @(in) begin
+    previous = latest;
+    latest = in;
+    changed_at = $realtime;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1 <= RESET_VALUE;
+      stage2 <= RESET_VALUE;
+    end else begin
+      stage1 <= ($realtime - changed_at < delay) ? previous : in;
+      stage2 <= stage1;
+    end
+  end
+
+  assign out = stage2;
+
+endmodule
diff --git a/tests/unit/tb_latency.sv b/tests/unit/tb_latency.sv
index cf6c615..83454fa 100644
--- a/tests/unit/tb_latency.sv
+++ b/tests/unit/tb_latency.sv
@@ -6,11 +6,12 @@ module tb_latency;
 
   localparam int BLOCK = BLOCK_WORDS;
   localparam int LIMIT = 240;
+  localparam int LEVEL_TOP = (LAG_MAX + SLIP_WINDOW < 25) ? LAG_MAX + SLIP_WINDOW : 25;
 
   // Stages from the edge that samples word 0 on rx_data to the one that
   // launches it on tx_data. The first synchronizer flop adds no cycle when
-  // it takes the Gray pointer at the tx_clk edge that meets the core_clk edge
-  // that moved it, and one when it takes it at the next tx_clk edge.
+  // it takes the Gray pointer at the first tx_clk edge after the core_clk
+  // edge that moved it, and one when it takes it at the next tx_clk edge.
   localparam int RECEIVE_STAGES = 5;
   localparam int WRITE_STAGES = 1;
   localparam int POINTER_STAGES = 2;
@@ -27,6 +28,7 @@ module tb_latency;
   localparam int MODE_FEC = 1;
 
   real core_period = 7.2727;
+  real crossing_delay = 0.0;
 
   // Ports
   logic        core_clk = 1'b0;
@@ -434,7 +436,7 @@ module tb_latency;
   // Hold the level and phase, measure three data blocks and compare each
   // with the stage sum
   int   results = 0;
-  int   worst = 0;
+  real  worst = 0.0;
   string table_lines[$];
 
   task automatic measure(input string what, input int level);
@@ -444,8 +446,9 @@ module tb_latency;
     real phase;
     real started;
 
+    // A tx_clk edge inside the crossing delay misses the new pointer
     phase = tx_phase();
-    late = (phase > 0.5) ? 1 : 0;
+    late = (phase > 0.5 || phase * core_period < crossing_delay) ? 1 : 0;
     expected = FIXED_STAGES + level + late;
     slips_before = slips;
     figures.delete();
@@ -473,49 +476,56 @@ module tb_latency;
         fail($sformatf("%s: latency %0d core cycles, %0d for the first block", what, figures[index],
                        figures[0]));
       end
-      if (figures[index] > worst) begin
-        worst = figures[index];
+      if (distances[index] > real'(LIMIT)) begin
+        fail($sformatf("%s: latency %0.3f core cycles is above %0d", what, distances[index], LIMIT));
+      end
+      if (distances[index] > worst) begin
+        worst = distances[index];
       end
     end
     if (figures[0] != expected) begin
       fail($sformatf("%s: latency %0d core cycles (%0.2f), the stage sum gives %0d", what, figures[0],
                      distances[0], expected));
     end
-    if (figures[0] > LIMIT) begin
-      fail($sformatf("%s: latency %0d core cycles is above %0d", what, figures[0], LIMIT));
-    end
     results++;
-    table_lines.push_back($sformatf("%-7s %-30s level %2d  phase %4.2f  %3d cycles (%6.2f), stage sum %3d",
+    table_lines.push_back($sformatf("%-7s %-41s level %2d  phase %5.3f  %3d cycles (%7.3f), stage sum %3d",
                                     mode == MODE_FEC ? "FEC" : "bypass", what, level, phase, figures[0],
                                     distances[0], expected));
-    $display("latency: %s mode, %s: level %0d, tx_clk %0.2f cycle after core_clk, %0d core cycles (%0.2f), stage sum %0d",
+    $display("latency: %s mode, %s: level %0d, tx_clk %0.3f cycle after core_clk, %0d core cycles (%0.3f), stage sum %0d",
              mode == MODE_FEC ? "FEC" : "bypass", what, level, phase, figures[0], distances[0], expected);
   endtask
 
   // Expect exactly one slip from a drift past an edge, and the restart at the lag
-  task automatic expect_slip(input string what, input real periods);
+  task automatic expect_slip(input string what, input real periods, output bit slipped);
     int slips_before;
     slips_before = slips;
     drift(periods);
     repeat (8) @(negedge tx_clk);
+    slipped = (slips != slips_before);
     if (slips != slips_before + 1) begin
       fail($sformatf("%s: %0d slips, one expected", what, slips - slips_before));
     end
     if (read_level() != LAG_MAX) begin
       fail($sformatf("%s: read level %0d after the slip, the lag is %0d", what, read_level(), LAG_MAX));
     end
-    $display("latency: %s mode, %s: slip, level %0d after it", mode == MODE_FEC ? "FEC" : "bypass", what,
-             read_level());
+    $display("latency: %s mode, %s: %0d slips, level %0d after it", mode == MODE_FEC ? "FEC" : "bypass",
+             what, slips - slips_before, read_level());
   endtask
 
   // One mode: the reset lag at the bench's phase, then LAG_MAX at the
   // centre and at both edges of the window, each edge at both phases of the
-  // crossing. EDGE is the phase's distance from a core_clk edge.
-  localparam real EDGE = 0.05;
+  // crossing. EDGE is the phase's distance from a core_clk edge, and must
+  // be longer than the crossing delay at 6.4 ns. The top edge is also taken
+  // with tx_clk halfway into the crossing delay, the latest launch there is.
+  localparam real EDGE = 0.1;
 
   task automatic sweep();
     logic [31:0] value;
-    int slips_before;
+    int  slips_before;
+    bit  slipped;
+    real halfway;
+
+    halfway = crossing_delay / 2.0 / core_period;
 
     // Set the bench's phase, 0.37 cycle after core_clk
     drift(0.37 - tx_phase());
@@ -536,19 +546,30 @@ module tb_latency;
     drift(EDGE - tx_phase());
     measure("LAG_MAX, centre, early", LAG_MAX);
 
-    // Top edge: early, late, then one step past it
-    drift(SLIP_WINDOW);
-    measure("LAG_MAX, top edge, early", LAG_MAX + SLIP_WINDOW);
+    // Top edge: early, late, inside the crossing delay, then one step past it
+    drift(LEVEL_TOP - LAG_MAX);
+    measure("LAG_MAX, top edge, early", LEVEL_TOP);
     drift(1.0 - 2.0 * EDGE);
-    measure("LAG_MAX, top edge, late", LAG_MAX + SLIP_WINDOW);
-    expect_slip("past the top edge", 2.0 * EDGE);
+    measure("LAG_MAX, top edge, late", LEVEL_TOP);
+    drift(EDGE + halfway);
+    measure("LAG_MAX, top edge, in the crossing delay", LEVEL_TOP);
+    expect_slip("past the top edge", EDGE - halfway, slipped);
+
+    // Measure a level past the top edge that raised no slip, so that the
+    // failure shows the latency it lets through, then step on until it slips
+    if (!slipped) begin
+      drift(1.0 - EDGE + halfway);
+      measure("past the top edge, in the crossing delay", LEVEL_TOP + 1);
+      drift(EDGE - halfway);
+      repeat (8) @(negedge tx_clk);
+    end
 
     // Bottom edge: late, early, then one step past it
     drift(-(SLIP_WINDOW - 1 + 2.0 * EDGE));
     measure("LAG_MAX, bottom edge, late", LAG_MAX - SLIP_WINDOW);
     drift(-(1.0 - 2.0 * EDGE));
     measure("LAG_MAX, bottom edge, early", LAG_MAX - SLIP_WINDOW);
-    expect_slip("past the bottom edge", -2.0 * EDGE);
+    expect_slip("past the bottom edge", -2.0 * EDGE, slipped);
 
     // SLIPS counts what the transmit buffer raised since the tx reset
     write_register(ADDR_SNAPSHOT, 32'd0);
@@ -564,9 +585,16 @@ module tb_latency;
     if ($value$plusargs("period_ns=%f", period)) begin
       core_period = period;
     end
+    if (!$value$plusargs("sync_delay_ns=%f", crossing_delay) || crossing_delay <= 0.0 ||
+        crossing_delay >= EDGE * core_period) begin
+      $display("FAIL: latency needs +sync_delay_ns= above 0 and below %0.3f ns", EDGE * core_period);
+      $fatal(1, "no crossing delay");
+    end
     load_blocks();
-    $display("latency: core_clk and tx_clk %0.4f ns, FEC_DELAY %0d, LAG_MAX %0d, SLIP_WINDOW %0d",
-             core_period, FEC_DELAY, LAG_MAX, SLIP_WINDOW);
+    $display("latency: core_clk and tx_clk %0.4f ns, FEC_DELAY %0d, LAG_MAX %0d, SLIP_WINDOW %0d, top edge %0d",
+             core_period, FEC_DELAY, LAG_MAX, SLIP_WINDOW, LEVEL_TOP);
+    $display("latency: write pointer reaches the first synchronizer flop %0.3f ns (%0.3f cycle) after core_clk",
+             crossing_delay, crossing_delay / core_period);
 
     // Resets, then lock on the data blocks
     repeat (3) @(posedge bc_clk);
@@ -590,9 +618,9 @@ module tb_latency;
     foreach (table_lines[index]) begin
       $display("latency: %s", table_lines[index]);
     end
-    $display("latency: %0d figures, worst %0d core cycles, limit %0d", results, worst, LIMIT);
-    if (results != 12) begin
-      fail($sformatf("%0d of 12 figures measured", results));
+    $display("latency: %0d figures, worst %0.3f core cycles, limit %0d", results, worst, LIMIT);
+    if (results < 14) begin
+      fail($sformatf("%0d of 14 figures measured", results));
     end
     if (errors == 0) begin
       $display("PASS: latency");
