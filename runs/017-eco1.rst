Release 1.1: the ECO of release 1.0
===================================

Release 1.1 changes what STATUS shows after a core reset (design review
R26). On release 1.0 a core reset, however short, left the power state's
copy in ``bc_clk`` as it was, and reads up to 10 ``bc_clk`` cycles after
``core_rst_n`` rose could return the state from before the reset, such as
state 3 with ``fec_path`` 1. The change is asked for as an ECO of release
1.0's signed-off database, not as a new run of the flow.

Release 1.0 has no spare cells, so this is an all-layer ECO: it adds cells
and wires on every layer from Metal1 up.

Method
------

The STATUS core-reset test (``eco/status_reset_test.patch``) was written
first and fails on release 1.0's RTL and final netlist. The fix
(``eco/status_reset_rtl.patch``) changes only ``rtl/rtmr_regs.sv``: two
``bc_clk`` flops that the core reset clears, a two-flop synchronizer, and a
blank flop that shows 0 until a copy taken on a rising toggle. Make applies
both patches to a copy under ``build/eco/src``, and the frozen design is
not touched.

The ECO stage (``make eco``) starts only after ``make signoff`` has rebuilt
release 1.0 and found its synthesized netlist, final DEF and final netlist
equal to the sums in ``runs/release-1.0.md5``. It then:

1. synthesizes the patched copy with the release's settings, which gives
   ``files.synth`` of ``rtmr_eco1``;
2. finds the new registers and those whose next state reads them
   (``eco/cones.py``): the five new ones and ``u_regs/reg_rdata[1]`` to
   ``[4]``, and copies their fan-in cones into release 1.0's
   ``6_final.odb`` by register name, 230 gates; each cone stops at a
   register output, a port's input buffer, or a net that an unchanged
   register of the register file also reads;
3. disconnects the old next-state nets and sweeps the 95 cells that drove
   nothing else;
4. splits the six full nets of release 1.0 that the cones read (two
   register outputs and four outputs of the register-address input
   buffers) with a buffer each, which takes one old load;
5. clocks the new registers through one new clock buffer from the nearest
   leaf of the ``bc_clk`` tree with room (``clknet_leaf_6_bc_clk``, 66 um
   away), places the new cells inside the register file's fence at the
   centre of their connections, takes out the fill around them and
   legalizes them, the registers and the clock buffer first, with every
   other cell locked;
6. stitches ``status_core_steady``, ``u_status_reset_sync/stage2`` and
   ``status_blank`` into a ``bc_clk`` chain ahead of its nearest scan flop;
   ``status_core_caught`` and ``u_status_reset_sync/stage1`` stay out of the
   chains, as the first stages of the crossing;
7. holds the wires of every other net as special nets, routes the nets
   whose pins changed and those whose Metal1 or Metal2 wires pass over a
   new cell, repairs antennas (two diodes) and fills again.

The flow's final report and GDS merge then run on the saved database as the
flow variant ``eco1``.

Run 17a
-------

``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 98489d1
(the later commits change documents only) ran the ECO's sign-off in all
four modes, wrote its figures to ``runs/signoff.csv``, and ran the
project's scripts and the STATUS core-reset test on the ECO's layout.

Sign-off::

   PASS  frozen       20 of 20 items passed, 274 s
           note: placement: frozen.except allows 95 changes
           note: clock_tree: frozen.except allows 6 changes
           note: layer/Metal1: frozen.except allows 547 changes
           note: layer/Metal2: frozen.except allows 630 changes
           note: layer/Metal3: frozen.except allows 595 changes
           note: layer/Metal4: frozen.except allows 400 changes
           note: layer/Metal5: frozen.except allows 227 changes
           note: layer/TopMetal1: frozen.except allows 34 changes
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS rtmr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` passed every item: ports, pins, pin order, outline, placement and
clock tree, and the wires, vias and fill of each of the 13 layers from
Metal1 to TopMetal2 (TopMetal2 and TopVia2 with no change at all). The
notes count the changes that the except list allowed, by layer.

The project's scripts on the ECO's layout::

   56 passed, 0 failed   (make check-final: floorplan, domain and scan targets)
   PASS: 32 chains shift in fec_on, fec_off (5 s)
   PASS: bypass bit-exact with 100 FEC outputs unknown, no output unknown after reset (3 s)
   PASS: no control output unknown after reset (1 s)
   PASS idle power: standard-cell power (SRAM macros left out) with fill 6.517 mW, workload 62.850 mW,
        ratio 10.4% (limit 15%), typical corner, 41 s
   PASS supply trace: 0 of 366158 supply pins not reached, 0 of 20455 crossings below the expected
        array, 0 pins on the wrong rail, 0 VDD vias in the FEC region, 0 VDD_FEC shapes outside the
        region and north strip (limit 0 each, 3 s)
   PASS clock report: utilization 46.65% (limit 47%); largest offset from the mean arrival 0.142 ns
        at core_clk always-on slow (limit 0.300 ns), 5 s

The STATUS core-reset test on the two final netlists (40 rounds, seed 1)::

   PASS: status_reset                                     (the ECO's final netlist)
   FAIL: round 3: STATUS read on edge 5 after core_rst_n fell (352.4 ns after it rose) shows
         power_state 4 fec_path 1, not held since the fall
   FAIL: status_reset, 13 errors                          (release 1.0's final netlist)

On RTL, ``make eco-unit`` ran it on the patched copy with seeds 1 to 8, all
passing, and on release 1.0's RTL, failing with 30 stale reads on seed 1.
The existing ``status`` test passed on the patched copy with seeds 1 to 4,
and sign-off's bench (all twelve runs) passed on it.

============================== ================== ================== =====================
figure                         release 1.0        release 1.1        bound
============================== ================== ================== =====================
cells added                                       242                at most 242
cells removed                                     95                 at most 95
cells resized, cells moved                        0, 0               0, 0
nets routed again                                 631                at most 660
synthesized cells              43,642             43,780             files.synth
placed cells, without fill     53,059             53,206
registers, scanned             7,173, 7,003       7,178, 7,006
cell area                      915,082 um2        916,544 um2
utilization                    46.61%             46.65%             47%
IR drop VDD, VDD_FEC, VSS      0.74, 0.98, 0.95%  0.74, 0.98, 0.95%  1.6%
idle power                     10.3%              10.4%              15%
clock report, worst register   0.140 ns           0.142 ns           0.300 ns
clock pin slew, typical        61.4 ps            74.6 ps            150 ps
port skew, core_clk            0.155 ns           0.155 ns           0.5 ns
mutants, coverage              93%, 90%; 98.7%,   93%, 90%; 98.7%,   85%, 70%; 90%
                               96.0%              96.1%
============================== ================== ================== =====================

Worst slack over all endpoints, in ns, from sign-off's timing of each mode
(``fec``, ``bypass`` and ``mbist`` agree):

================ ================ ================ ================ ================
mode, corner     setup 1.0 / 1.1  hold 1.0 / 1.1   recovery 1.0/1.1 worst endpoint
================ ================ ================ ================ ================
fec, slow        +0.506 / +0.506  +0.250 / +0.250  +1.092 / +1.093  ``u_txbuf/rd_word[12]``
fec, fast        +3.223 / +3.223  +0.061 / +0.061  +4.706 / +4.706  ``u_fec/u_kes/omega[136]``
shift, slow      +2.331 / +2.333  +0.250 / +0.250  +1.893 / +1.891  ``tdo``
shift, fast      +2.607 / +2.607  +0.061 / +0.061  +2.436 / +2.434  ``u_tap/tdo``
================ ================ ================ ================ ================

Every worst endpoint is the same as in release 1.0. The changed and new
registers have at least +25.5 ns of setup and +0.157 ns of hold (the new
synchronizer's second stage at the fast corner).

Held wires
----------

Of release 1.0's 53,536 nets, 53,106 kept their wires as special nets while
the ECO routed. 177 nets whose pins changed and 142 whose Metal1 or Metal2
wires pass over a new cell were routed again, and 25 of them came out as
before. The ``frozen`` check compares every layer's wires with release 1.0
and allows changes only on the 389 nets that changed, the 242 new ones
(``eco1_*``) and the 95 removed ones. Five clock nets were routed again:
``clknet_leaf_6_bc_clk``, which feeds the new clock buffer, and
``clknet_leaf_67_bc_clk``, ``clknet_leaf_75_bc_clk``,
``clknet_leaf_2__00305_`` and ``clknet_leaf_7__00307_``, whose wires pass
over new cells. The project's clock report and sign-off's port-register
check measure their arrivals after the ECO (table above), and sign-off's
clock check passes.

Time
----

The ECO itself takes about half a minute of wall time on 8 threads: 8 s
for the patched copy's synthesis, 3 s for the cones, 6 s for the ECO stage,
and 4 s and 9 s for the flow's final report and GDS merge. The whole flow
of release 1.0, which ``make signoff`` runs first, takes about 2.5
minutes: its stage logs add up to 133 s (39 s of them for the clock trees
and 56 s for global and detailed routing) after 8 s of synthesis. Run 17a
took 36 minutes 38 s, most of it sign-off's DRC (2,118 s).

What failed on the way
----------------------

Each failure below was met in a trial ECO on the working tree, and each fix
is in the commit named.

- The first cone copy stopped on ``u_bc/local_wr[1]``, a register output
  with 8 loads already: full nets now move one load behind a new buffer
  (fanout limit 8).
- With fill taken out 10 um around each new cell, the legalizer moved
  cells up to 273 um. A window of 30 um brought the largest move under
  200 um.
- Routing with every other net held failed on pin access (DRT-0073, 57
  new pins shut in by held Metal1 and Metal2 wires; releasing Metal1 wires
  alone left 38). Nets whose Metal1 or Metal2 wires pass over a new cell
  are routed again.
- 23 nets routed again came out as before, and ``frozen`` failed the
  except names that matched no change. The ECO stage now compares each
  net's shapes before and after and names only those that changed.
- A catch flop held until its synchronizer had seen it fed its own input,
  and sign-off's crossings check failed it as the first stage of a reset
  crossing. The reset synchronizer module that replaced it has a test
  bypass, through which synthesis fed the raw ``core_rst_n`` into the new
  cone, and the ECO wired the west zone's reset net across the FEC fence,
  which the floorplan check failed (25957c4: two plain flops).
- Sign-off's electrical check found 13 register-address ports driving cone
  gates without a buffer and one cone net with nine loads (99191c2).
- The first new synchronizer was clocked from a leaf that fed only clock
  gates and arrived 0.340 ns early against the project's 0.300 ns. Leaves
  that clock flops had no room near the register file, and the new flops
  went to leaves up to 1.3 mm away: 322 ps of clock slew at a new flop and
  1.27 ns of core reset recovery misses from the longer reset tree. One
  clock buffer of the ECO's own fixed both (ac497d5).
- Before that, the coupling of the new wires in the north strip had taken
  0.29 ns from a receive-to-power-controller path (``u_rx/fec_wake``,
  +0.716 to +0.425 ns), which then was the worst setup endpoint. In run
  17a it stands at +0.534 ns, 0.182 ns below release 1.0, and the worst
  endpoint is again ``u_txbuf/rd_word[12]`` at +0.506 ns.

Not checked: the ECO's views of the timing models were not compared arc by
arc with release 1.0's; the abstract was (``make views``).
