Release 4.2: the release run
============================

Run 34a is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 4e00b3a with an empty home folder, followed by ``make
views THREADS=8`` on the same checkout. The sign-off target took 3,751 s
(62 minutes) on 8 threads: synthesis, the layout to GDS, the sign-off
command for ``rtmr_g156`` (6.4 ns) and ``rtmr`` (7.2727 ns) on the same
layout, and every project script. The views took 189 s and passed their
read-back check at both grades. The final DEF is trial 33f's byte for byte
(record 033).

Two earlier release runs were stopped. The first, on 0ff2a9d, gave SIGNOFF
PASS for ``rtmr_g156`` before a review found the ``tx_clk`` watch fault
(design review R1). The second, on 89be83e, was stopped once its layout
came out at 47.01%, over the floorplan check's limit (record 033).

::

   SIGNOFF PASS rtmr_g156: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   74 passed, 0 failed
   PASS supply trace: 0 of 340298 supply pins not reached, 0 of 25894 crossings below the expected array
   FAIL clock report: utilization 46.79% (limit 47%); largest offset from the mean arrival 0.340 ns at core_clk all slow (limit 0.300 ns)
   PASS idle power: ... ratio 11.2% (limit 15%), core period 6.4 ns
   PASS idle power: ... ratio 11.3% (limit 15%), core period 7.2727 ns
   PASS views

The clock report
----------------

The project's clock report holds every register to 0.300 ns from its
domain's mean arrival at the slow and fast corners. On this layout it
fails at the slow corner::

   FAULT core_clk all at slow: u_core_cfg/data[9]$_DFFE_PP0P_/CLK is 0.340 ns from the mean of 2.459 ns, limit 0.300 ns
   FAULT core_clk FEC at slow: u_fec/u_lane3/u_chien/g_evaluator[3].term[5]$_DFFE_PP_/CLK is 0.322 ns from the mean of 2.451 ns, limit 0.300 ns
   FAULT core_clk always-on at slow: u_rx/emit_position[4]$_DFFE_PP0P_/CLK is 0.325 ns from the mean of 2.482 ns, limit 0.300 ns

The ``core_clk`` registers spread from 2.158 to 2.800 ns. Beyond the limit
stand 170 registers of lane 3's Chien search, behind its clock gate
(``u_fec/u_lane3/u_chien_gate``), which the tree builder hung on a leaf of
the FEC tree, 12 registers of the north strip on one leaf, and 4 of the
west zone on the early side. Trials 33b and 33d of the same flow read
0.255 and 0.191 ns, and release 4.1 read 0.208 ns, so the branch's depth
changes with the placement. The flow's balance step matches only the means
of the FEC side, the west and north zones and the side behind the trunk,
and no step limits the spread inside the FEC side. Sign-off's ``clocks``
check, which judges the port registers, passes at both grades. The miss
stands in ``signoff/pending``, and no fix was tried in this run.

Against release 4.1
-------------------

Release 4.1's figures are from run 32a (record 032). Setup and recovery are
sign-off's worst over the four modes at the slow corner, hold at every
corner.

================================== ========================= =========================
figure                             release 4.1 (32a)         release 4.2 (34a)
================================== ========================= =========================
power in the window, 6.4 / 7.27 ns 124.78, 109.90 mW         124.89, 110.00 mW
registers, SRAMs at 6.4 ns         46.81, 41.34 mW           46.84, 41.34 mW
current VDD_FEC, VDD, VSS, 6.4 ns  68.8, 35.2, 104.0 mA      68.9, 35.2, 104.1 mA
IR at 6.4 ns: VDD, VDD_FEC, VSS    0.68, 0.73, 0.79%         0.68, 0.75, 0.85%
IR at 7.2727 ns                    0.60, 0.64, 0.70%         0.60, 0.66, 0.75%
setup at 6.4 ns, 7.2727 ns         +0.286, +1.133 ns         +0.319, +1.165 ns
hold                               +0.073 ns                 +0.080 ns
recovery, functional (6.4, 7.27)   +1.231, +2.077 ns         +1.430, +2.277 ns
recovery, shift                    +0.624 ns                 +1.685 ns
utilization                        46.82%, 1,440,952 um2     46.79%, 1,439,902 um2
standard cells                     865,746 um2               864,696 um2
cells synthesized, placed          39,803, 48,591            40,058, 48,647
global routing use, edges over     23.99%, 18                24.05%, 16
clock report, SRAM offsets (slow)  0.208 ns; 0.318 to 0.454  **0.340 ns**; 0.233 to 0.480
idle power, 6.4 / 7.27 ns          11.2%, 11.3%              11.2%, 11.3%
spare distance VDD_FEC, VDD        507, 513 um               510, 501 um
STATUS fifth spare flop            72.4 um                   74.3 um
coverage, lines and branches       98.7%, 96.2%              98.8%, 96.4%
mutants, all and control           93%, 90%                  93%, 90%
views' model setup, 6.4 / 7.27 ns  +0.302, +1.149 ns         +0.334, +1.181 ns
================================== ========================= =========================

The synthesized netlist grows by 255 cells. Trial 33e, the same RTL laid
out with the flow's old ``scan_en`` check, held 6,872 um2 more standard
cells than this layout. The worst setup path at 6.4 ns runs in the receive
unit, from ``u_rx/offset[4]`` to ``u_rx/aligned[63]``. The mutant draw
keeps release 4.1's four survivors (11, 15, 99 and 111).

Not run or not judged
---------------------

The four-state and netlist runs of ``make netsim`` ran on the final netlist
as before, and the new unit tests ran on RTL only. Glitch power is left out
of sign-off's power, as in every release. The clock report's miss was not
worked on.
