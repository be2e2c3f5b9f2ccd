Release 4.3: the release run
============================

Run 36a is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit e84ce64 with an empty home folder, followed by ``make
views THREADS=8`` on the same checkout. The sign-off target took 4,564 s
(76 minutes) on 8 threads, with CI's dry run sharing the machine for its
first 11 minutes: synthesis, the layout to GDS with the timing ECO stage,
the sign-off command for ``rtmr_g156`` (6.4 ns) and ``rtmr`` (7.2727 ns) on
the same layout, and every project script. The views took 244 s and passed
their read-back check at both grades. The final DEF is trial 35e's byte for
byte (record 035).

::

   timing eco: worst setup -0.210 ns on sign-off's wires, margin 0.15 ns
   timing eco: 185 cells changed, wrote .../results/ihp-sg13g2/rtmr/timing/6_1_fill.odb in 11 s
   SIGNOFF PASS rtmr_g156: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   74 passed, 0 failed
   PASS supply trace: 0 of 341768 supply pins not reached, 0 of 25894 crossings below the expected array
   PASS clock report: utilization 46.97% (limit 47%); largest offset from the mean arrival 0.272 ns at core_clk all slow (limit 0.300 ns)
   PASS idle power: ... ratio 11.5% (limit 15%), core period 6.4 ns
   PASS idle power: ... ratio 11.6% (limit 15%), core period 7.2727 ns
   PASS views

Every project script passed, the clock report included, which missed in
release 4.2 at 0.340 ns. The worst setup path at both grades now runs from
``u_rx/raw_word[18]`` to ``u_rx/aligned[29]``, through the shifter that the
ECO stage buffered. At 7.2727 ns sign-off's overall setup figure in
``runs/signoff.csv`` (0.891 ns) is the ``shift`` mode's recovery from
``trst_n`` to ``u_tap/tdo``, and the functional modes' setup is 1.199 ns.

Against release 4.2
-------------------

Release 4.2's figures are from run 34a (record 034). Setup and recovery are
sign-off's worst over the four modes at the slow corner, hold at every
corner.

================================== ========================= =========================
figure                             release 4.2 (34a)         release 4.3 (36a)
================================== ========================= =========================
power in the window, 6.4 / 7.27 ns 124.89, 110.00 mW         125.59, 110.61 mW
registers, SRAMs at 6.4 ns         46.84, 41.34 mW           47.18, 41.34 mW
current VDD_FEC, VDD, VSS, 6.4 ns  68.9, 35.2, 104.1 mA      69.0, 35.7, 104.7 mA
IR at 6.4 ns: VDD, VDD_FEC, VSS    0.68, 0.75, 0.85%         0.69, 0.81, 0.82%
IR at 7.2727 ns                    0.60, 0.66, 0.75%         0.61, 0.71, 0.72%
setup at 6.4 ns, 7.2727 ns         +0.319, +1.165 ns         +0.352, +1.199 ns
hold                               +0.080 ns                 +0.060 ns
recovery, functional (6.4, 7.27)   +1.430, +2.277 ns         +1.683, +2.529 ns
recovery, shift                    +1.685 ns                 +0.891 ns
utilization                        46.79%, 1,439,902 um2     46.97%, 1,445,691 um2
standard cells                     864,696 um2               870,486 um2
cells synthesized, placed          40,058, 48,647            40,351, 49,107
global routing use, edges over     24.05%, 16                24.43%, 10
clock report, SRAM offsets (slow)  **0.340 ns**; 0.233 to    0.272 ns; 0.300 to 0.487
                                   0.480
idle power, 6.4 / 7.27 ns          11.2%, 11.3%              11.5%, 11.6%
spare distance VDD_FEC, VDD        510, 501 um               517, 507 um
STATUS fifth spare flop            74.3 um                   100.5 um
coverage, lines and branches       98.8%, 96.4%              98.6%, 96.4%
mutants, all and control           93%, 90%                  93%, 90%
views' model setup, 6.4 / 7.27 ns  +0.334, +1.181 ns         +0.369, +1.215 ns
================================== ========================= =========================

The hunt adds 23 registers and 293 synthesized cells. Standard cells hold
5,790 um2 more than in release 4.2, of which the ECO's 185 buffers are
about 1,670 um2, so the layout stands 2,193 um2 over the standard-cell
budget of 868,293 um2 that the area review set, while utilization stays
under the 47% limit. Global routing left 10 tracks over on 10 gcell edges,
all with free tracks. The mutant draw keeps the same four survivors (11,
15, 99 and 111), and the rtl check rests 21 of its 22,448 compare points on
20,000 random cycles. The current of ``VSS`` is the two rails' sum from
the power breakdown's unrounded rail powers at 1.2 V.

Not run or not judged
---------------------

The four-state and netlist runs of ``make netsim`` ran on the final netlist
as before, and the new unit test rounds ran on RTL only. Glitch power is
left out of sign-off's power, as in every release. The timing ECO's margin
of 0.15 ns rests on this layout and trial 35d alone.
