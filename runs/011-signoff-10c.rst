Sign-off checks of run 10c
==========================

Run 10c is the flow with the changes of records 007 to 010 on the RTL of
d3d9144, from synthesis to GDS in 3 minutes 19 s on 4 threads. Sign-off's
timing groups took 7 minutes and its layout groups 4, on a copy of the
configuration that reads this run's netlist, DEF and GDS::

   PASS  electrical   37 of 37 items passed, 186 s
   PASS  slack        84 of 84 items passed, 186 s
   PASS  clocks       56 of 56 items passed, 430 s
   figures: period_ns=7.2727 setup_slack_ns=0.50931 hold_slack_ns=0.083947
   PASS  placement    3 of 3 items passed, 22 s
   PASS  grid         9 of 9 items passed, 55 s
   PASS  macros       7 of 7 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  routing      5 of 5 items passed, 242 s

The worst late check is now the recovery of ``u_rx/position[3]`` from the
core reset synchronizer at the slow corner, +0.509 ns, where run 06b had
+0.770 ns on a path from the same synchronizer. The reset net reaches the
west zone around the fence now. The worst setup path proper has +0.814 ns
(transmit SRAM 0's read data into its BIST register), and the worst hold
is a transmit SRAM's write data at the fast corner, +0.084 ns.

================================ ============ ============
figure                           run 06b      run 10c
================================ ============ ============
setup and recovery slack         +0.770 ns    +0.509 ns
hold slack                       +0.076 ns    +0.084 ns
core_clk port register spread    0.19 ns      0.31 ns
placed cells                     53,822       52,803
cell area                        920,483 um2  915,187 um2
utilization                      44.6%        46.6%
signal wire                      3.41 m       3.58 m
router markers                   0            0
floorplan check                  53 of 53     56 of 56
supply trace                     fails, 305   passes
================================ ============ ============

The project's clock report fails on run 10c and also on run 10d, the flow
of d3d9144 on the same netlist::

   FAULT core_clk all at slow: u_rx/aligned[63]$_DFF_P_/CLK is 0.494 ns from the mean of 2.510 ns, limit 0.300 ns
   (run 10d) FAULT core_clk all at slow: u_rx/raw_word[36]$_DFF_P_/CLK is 0.361 ns from the mean of 2.479 ns, limit 0.300 ns

The receive unit's new clock gates (7de2ce3) are placed in the south
channel, so the clock trunk counts them among its south loads, and the tree
builder then moves them to the west zone beside their registers. Their
branch runs from the south tap back west along the channel and up the west
zone. This was not mended here. Not run: drc, lvs, power and ir.
