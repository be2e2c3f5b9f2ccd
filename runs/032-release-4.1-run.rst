Release 4.1: the release run
============================

Run 32a is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 358e139 with an empty home folder. It took 2 hours 53 minutes 20 s on
8 threads: synthesis, the layout to GDS, the sign-off command for
``rtmr_g156`` (6.4 ns) and ``rtmr`` (7.2727 ns) on the same layout, and
every project script, the power breakdown and the grid trace among them.
``make views THREADS=8`` then wrote both grades' views on the same checkout
in 221 s, and failed its read-back check, which still read the IR report in its old columns; commit ceed18a mends that check alone, and ``make views THREADS=8`` at ceed18a on the same checkout then passed at both grades in 191 s. The synthesized netlist is release 4.0's byte for byte, and
the final DEF is trial 31h's byte for byte (record 031).

A first release run on 15496f1 was stopped in its first sign-off, after
the layout, when a review found that the power breakdown would stop on the
new layout's instance tables (design review W1). The fix and three smaller
ones from the same review changed no layout input, and run 32a started
again from a clean checkout.

::

   SIGNOFF PASS rtmr_g156: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   74 passed, 0 failed
   PASS supply trace: 0 of 342240 supply pins not reached, 0 of 25894 crossings below the expected array
   PASS clock report: utilization 46.82% (limit 47%); largest offset from the mean arrival 0.208 ns
   PASS idle power: ... ratio 11.2% (limit 15%), core period 6.4 ns
   PASS idle power: ... ratio 11.3% (limit 15%), core period 7.2727 ns
   IR ir/drop.txt: VDD 0.68%, VDD_FEC 0.73%, VSS 0.79% under sustained traffic, against 1.6%
   IR ir/drop.txt: VDD 0.60%, VDD_FEC 0.64%, VSS 0.70% under sustained traffic, against 1.6%

Against release 4.0
-------------------

Release 4.0's figures are from run 29a (record 029), its power and drop
under sustained traffic from run 30a (record 030). The whole-run power of
release 4.1's layout comes from ``signoff run --only power`` of release
4.0's configuration (commit 8009402, which counts the whole run) on run
32a's layout, since release 4.1's configuration counts only the window.
Setup and recovery are sign-off's worst over the four modes at the slow
corner, hold at every corner.

================================== ========================= =========================
figure                             release 4.0               release 4.1 (32a)
================================== ========================= =========================
power in the window, 6.4 / 7.27 ns 125.53, 110.55 mW         124.78, 109.90 mW
power over the whole run           70.30, 62.55 mW           69.98, 62.27 mW
internal, switching at 6.4 ns      94.95, 30.57 mW           94.47, 30.30 mW
clock, sequential, combinational,  15.55, 47.00, 21.64,      14.61, 47.01, 21.82,
SRAMs at 6.4 ns                    41.34 mW                  41.34 mW
current VDD_FEC, VDD, VSS, 6.4 ns  69.7, 34.9, 104.6 mA      68.8, 35.2, 104.0 mA
IR at 6.4 ns: VDD, VDD_FEC, VSS    1.40, 2.03, 1.68%         0.68, 0.73, 0.79%
IR at 7.2727 ns                    1.24, 1.79, 1.48%         0.60, 0.64, 0.70%
setup at 6.4 ns, 7.2727 ns         +0.239, +1.086 ns         +0.286, +1.133 ns
hold                               +0.083 ns                 +0.073 ns
recovery, functional (6.4, 7.27)   +2.064, +2.910 ns         +1.231, +2.077 ns
recovery, shift                    +1.493 ns                 +0.624 ns
utilization                        46.82%, 1,441,108 um2     46.82%, 1,440,952 um2
global routing use, edges over     22.61%, 9                 23.99%, 18
clock report, SRAM offsets (slow)  0.215 ns; 0.287 to 0.520  0.208 ns; 0.318 to 0.454
idle power, 6.4 / 7.27 ns          10.5%, 10.6%              11.2%, 11.3%
cells synthesized, placed          39,803, 48,448            39,803, 48,591
================================== ========================= =========================

Both recovery paths lost about 0.85 ns and stay met: the shift-mode path from
``trst_n`` runs through the test reset bypass and six repair buffers to
``u_tap/tdo``, and the functional one from ``u_tx_rst`` to ``u_tx``'s data
registers. Their repair buffers changed with the new layout; the cause was
not traced further.

Power by kind under sustained traffic
-------------------------------------

From ``make power-breakdown`` in run 32a, in mW:

========================= ========= =========
kind                      6.4 ns    7.27 ns
========================= ========= =========
registers                 46.81     41.25
SRAMs                     41.34     36.38
combinational logic       16.19     14.24
clock buffers             14.32     12.63
repair buffers            4.55      4.01
others                    1.57      1.39
total                     124.78    109.90
========================= ========= =========

The SRAMs' 41.34 mW at 6.4 ns are fixed by the traffic, so the standard
cells' 83.44 mW (73.51 mW at 7.2727 ns) are what the power recovery can
work on. Release 4.1 changes no cell, and its window's power differs from
release 4.0's by the clock and repair buffers that the layout placed anew.

Grid
----

The supply trace found every one of 25,894 crossings at its expected array.
The grid trace of run 32a (at sign-off's 6.4 ns instance powers) gives the
worst cell pins 0.73%, 0.93% and 0.92% on ``VDD``, ``VDD_FEC`` and ``VSS``,
1.07 to 1.27 times sign-off's, with the TopMetal1 straps taking two thirds
to four fifths of each path; the split by layer is in the plan's Power grid
section.

Not run or not judged
---------------------

Glitch power is left out, since sign-off's activity comes from a run
without cell delays. ``sustained_to_ns`` is 83 ps late at 7.2727 ns, where
the simulator's 1 ps grid runs the clock at 7.272 ns (design review W3).
The windowed IR of releases 1.0 to 3.1 was not measured.
