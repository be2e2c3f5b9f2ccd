Release 2.1: metal-only ECO of release 2.0
==========================================

Release 2.1 mends what a bc reset does while ``core_clk`` or ``tx_clk`` is
stopped (*Link retimer interface*, section Stopped clocks) in the metal
layers alone, on spare cells that release 2.0 placed. The RTL change is
``eco/bc_reset_rtl.patch``, the hand mapping ``eco/spare_map.txt`` and the
plan's section ECO notes, and the review's findings are U1 to U5 and V1 to
V6 of the design review. Release 2.0's RTL, scripts and flow stay as they
are: ``make signoff`` rebuilds release 2.0, holds it to
``runs/release-2.0.md5``, and then makes and signs off the ECO.

Runs
----

The sums in ``runs/release-2.0.md5`` come from ``make final THREADS=8`` on
a fresh clone of 45ab3b7 in an empty build folder, and equal those of run
20a::

   b5139d526437d70e72b96e46df9af30f  build/flow/synth/rtmr.v
   7c5843a7ca304232b09c144c87bdfc57  build/flow/final/rtmr.def
   6835b14615c3f20bf0d4182bf5c0dc47  build/flow/final/rtmr.v

Run 21a is the whole sign-off of ``rtmr_eco2`` with ``--record`` on the
layout that ``make eco`` built from the map and patch of 4e64dc6, followed
by every project script on that layout (the owncheck and netlist scripts,
``make check-final`` with the stage's record, and the new test on both
final netlists). Its figures are in ``runs/signoff.csv`` (49f4952). Run 21b
is the release run: ``make signoff`` and ``make views`` on a clean checkout
of aec0d97 (tag ``v2.1``), record 022.

The ECO stage
-------------

The stage reads release 2.0's ``6_final.odb``, makes the 24 connections and
17 rewires of the map on nine spares of groups 10 and 8, and checks every
named instance, pin and old net against the map. It lifts ``dont_touch``
from a spare's tie net or from ``core_reset_north_0_3_net`` only for the
edit and puts it back, so that only the nine used spares end without it.
Two nets lose their last load and are removed, which leaves the bypassed
XNOR2 ``_17053_`` and AND2 ``_09907_`` with open outputs; their inputs stay
on their nets.

Every other net is held as a special net. Six neighbours whose Metal1 or
Metal2 wire covers a used spare's pin are released and routed again, none
with wire above Metal4; the clock leaf ``clknet_leaf_1__00314_``, which
covers two pins of ``spare_g10_xor2_0``, stays held, and both pins are
still reached. The two changed nets that keep wire on Metal5
(``net16704`` and ``core_reset_north_0_3_net``) are joined to their new
pins first, in a pass with Metal5 and TopMetal1 blocked 20 um around them,
because a route with the top layer at Metal4 takes their Metal5 off. Then
the other 33 nets are routed up to Metal4::

   eco2: made 41 lines on 9 spares: 9 new nets, 18 nets gained pins and 12 lost pins
   eco2: routing 32 nets up to Metal4, 53473 held
   eco2: antenna violations: 0, spare diodes connected: none
   eco2: no cell added, removed, moved or resized: 182434 cells as in release 2.0
   eco2: every net but the 33 routed ones has its wires as before
   eco2: design rule violations: 0
   eco2: 35 nets rerouted, 6 of them neighbours, written to spare_record.txt

``eco/compare_masks.py`` compares the ECO's DEF and GDS with release 2.0's
layer by layer::

   PASS: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 differ, none of Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

Sign-off
--------

Run 21a gave SIGNOFF PASS for ``rtmr_eco2`` with 30 checks, in 27 min 37 s
on 8 threads::

   PASS  frozen       13 of 13 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS rtmr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` holds ports, pins, pin order, outline, placement, base layers
and clock tree with no exception, and the six masks from Via4 up. The goals
hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 35 against its bound of 35.

==================================== ================= =================
figure                               release 2.0 (19c) release 2.1 (21a)
==================================== ================= =================
setup, fec, bypass, mbist, slow      +0.410 ns         +0.410 ns
setup, shift, slow                   +2.001 ns         +2.001 ns
setup, fec, fast                     +3.205 ns         +3.205 ns
hold, fec, bypass, mbist, slow       +0.307 ns         +0.307 ns
hold, shift, slow                    +0.307 ns         +0.307 ns
hold, fec, bypass, mbist, fast       +0.076 ns         +0.076 ns
hold, shift, fast                    +0.076 ns         +0.076 ns
nets rerouted                        --                35
masks changed                        --                Metal1, Via1,
                                                       Metal2, Via2,
                                                       Metal3, Via3,
                                                       Metal4
cells added, removed, resized, moved --                0
spares used (group 10, group 8)      0 of 428          6 of 20, 3 of 20
spares left                          428               419
antenna violations                   0                 0
IR drop ``VDD``, ``VDD_FEC``,        0.64%, 1.06%,     0.64%, 1.06%,
``VSS``                              0.99%             0.99%
power on the workload                63.15 mW          63.15 mW
idle power, standard cells           10.7%             10.7% (6.789 of
                                                       63.172 mW)
clock report, largest offset         0.159 ns          0.159 ns
utilization                          46.80%            46.80%
vias                                 387,070           387,129
floorplan, domain, scan and spare    63 of 63          74 of 74, with the
check                                                  record
==================================== ================= =================

The spares used in group 10 are both NOR2, one NAND2, the XOR2 and both
inverters; in group 8 both NOR2 and one inverter. Every project script
passed on the ECO's layout in run 21a: scan shift through all 32 chains in
both power states, both four-state runs, the STATUS core-reset test, idle
power, the supply trace, the clock report, the reset report (the core reset
tree now has 615 loads, one more than release 2.0's, and the same recovery
and removal) and ``make check-final``. The new connections, timed at the slow
corner on sign-off's wires, are in the plan's ECO notes: the longest wire
delay is 30.6 ps, on the 572 um net of the core request gate.

The stopped-clock test
----------------------

``tests/unit/tb_bc_stopped.sv`` runs 720 rounds: a bc reset at 16 phases of
``bc_clk`` against each stop, with each handshake's acknowledge at 0 and 1
set by counted transfers, an access of every kind in the first cycle after
the reset, writes and SNAPSHOTs that meet the restart, transfers in flight
at the stop, and writes before an early restart. It passes on the patched
RTL and on the ECO's final netlist, and fails on release 2.0's RTL and
final netlist in all six groups, as ``eco/expect_failure.sh`` requires::

   FAIL: core_clk configuration, 47 errors in 47 rounds
   FAIL: core_clk snapshot, 149 errors in 101 rounds
   FAIL: core_clk STATUS, 193 errors in 150 rounds
   FAIL: tx_clk configuration, 47 errors in 47 rounds
   FAIL: tx_clk snapshot, 151 errors in 99 rounds
   FAIL: tx_clk STATUS, 102 errors in 102 rounds
   release 2.0's RTL fails the stopped-clock bc reset test in every handshake of both clocks, as it must

On the ECO's netlist::

   bc stopped: core_clk: configuration in effect by edge 3 after the restart (bound 3) where the clock stopped before bc_rst_n fell
   bc stopped: core_clk: configuration in effect through the reload on edges 37 to 49 after the restart (bound 8 cycles) in 250 rounds where the clock stopped after bc_rst_n fell
   PASS: bc_stopped

Of the 17 mutants made by hand of the patch's lines, the new test catches
12, and 5 stay with their reasons in ``tests/mutants/mutants.py``
(``make mutant-check``). It also catches survivor 108 on the patched copy
(``108_fixed``): with the clock stopped before the bc reset, no reload
level rises, so only ``core_pending``'s reset value starts the transfer of
the defaults.

What failed on the way
----------------------

- **Equivalence of the resynthesis.** Any change of the sources makes the
  synthesis draw every cell anew, and sign-off's ``equiv`` then left 16
  Chien evaluator registers of ``u_fec`` undecided between release 2.0's
  mapping, which the ECO's netlist keeps, and the patched copy's, although
  the patch does not touch the FEC block. A longer patience did not change
  it. The ECO's synthesis now reads ``rtmr_fec`` as release 2.0's netlist
  of it and holds it, and the check passed in 44 s on a trial and in run
  21a.
- **Fanout.** The first map took the core reset state from
  ``core_reset_north_0_10_net``, which then drove nine loads against the
  limit of eight (V4); the map now takes ``core_reset_north_0_3_net``.
- **A lost write.** The first fix set each start's toggle against the
  acknowledge as seen but still cleared the request, so a write taken
  before the first transfer after a bc reset was lost when the clock ran
  again before that transfer (V1, found by the review and by the new
  test's early-restart rounds). A start that leaves the toggle as it was
  now keeps the request; that cost one NAND2 and two moved pins, and a
  572 um wire, since the acknowledge compare stands at the toggle logic.
- **The views.** The timing model's own run timed the worst path at
  +0.209 ns against sign-off's +0.410 ns, because the views extracted their
  wires with the router's own extraction, 3.4% above sign-off's. The views
  now take the wires from an extraction in OpenROAD, as sign-off does, and
  the model's run gives +0.415 ns on the same path (release 2.0's layout and
  release 2.1's alike); the 5 ps left are the clock port's driving cell,
  which the models leave out. ``make views`` for the ECO first kept stale
  views, because its inner make takes the ECO's layout as old, and the views
  check stopped on the bypassed AND2's open output beside a scan flop; both
  are mended.

Not checked
-----------

- No simulation with delays covers the new reset gate (a NOR2 and an
  inverter taking the bc reset and a destination's reset state); sign-off
  times its ``bc_clk`` side, and the review reasoned through its glitches
  and release.
- The stricter antenna deck of the sign-off command's notes was not run;
  sign-off's ``antenna`` check and the router found none.
- ``rtmr_txbuf``'s assertion on the write pointer's step fires whenever
  ``tx_clk`` stops and runs again, so the new test turns it off for that
  unit.
