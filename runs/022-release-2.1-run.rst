Release 2.1: the release run
============================

Release 2.1 is commit aec0d97, tagged ``v2.1``. This record is its release
run (run 21b): ``make signoff THREADS=8`` and then ``make views
THREADS=8`` on a clean checkout of aec0d97 beside the locked limits, with an
empty build folder and an empty home folder, without ``--record``, so that
sign-off compared the figures of both levels with ``runs/signoff.csv``:
those of ``rtmr`` as run 19c wrote them, and those of ``rtmr_eco2`` as run
21a did.

Time: ``make signoff`` took 63 minutes 16 s of wall time on 8 threads:
release 2.0's layout from synthesis to GDS, its sign-off and scripts, the
check of its sums, the patched copy and its synthesis, the ECO stage, the
ECO's sign-off and scripts, and the stopped-clock test on both final
netlists. ``make views`` took 4 minutes 7 s for both releases' views.

Release 2.0, rebuilt and held to its sums::

   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/flow/synth/rtmr.v: OK
   build/flow/final/rtmr.def: OK
   build/flow/final/rtmr.v: OK

Release 2.1::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       13 of 13 items passed, 213 s
   PASS  drc          3 of 3 items passed, 1617 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtmr_eco2: 31 passed; not applicable: rebuilt, levels, faults

The ECO's synthesized netlist, final DEF, final netlist and the stage's
record are byte for byte those of run 21a, and the two GDS files hold the
same layout (``strmcmp`` finds no difference; the files differ in their
date stamps), so every figure of record 021 holds for this run.

The project's scripts on release 2.1's layout::

   PASS: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 differ, none of Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
   74 passed, 0 failed
   PASS: 32 chains shift in fec_on, fec_off (4 s)
   PASS: bypass bit-exact with 100 FEC outputs unknown, no output unknown after reset (2 s)
   PASS: no control output unknown after reset (1 s)
   PASS: status_reset
   PASS idle power: ... ratio 10.7% (limit 15%), typical corner, 29 s
   PASS supply trace: 0 of 364878 supply pins not reached, 0 of 20455 crossings below the expected array, ...
   PASS clock report: utilization 46.80% (limit 47%); largest offset from the mean arrival 0.159 ns ...
   PASS reset report: 6 rows, 4 s
   PASS: bc_stopped
   release 2.0's final netlist fails the stopped-clock bc reset test in every handshake of both clocks, as it must

Release 2.0's layout passed the same scripts (63 of 63 in the floorplan
check). The views of both releases pass their read-back check, release
2.1's abstract equals release 2.0's, and both equal release 1.0's pins and
taps; each model's own run gives 0.415 ns of setup at the slow corner::

   PASS views
   PASS abstract: 327 pins and taps with 992 lines of direction, use and shape, and the size equal
   PASS abstract: 327 pins with 338 shapes, taps included, and the size equal
   Timing at slow in fec mode: setup 0.415 ns, hold 0.243 ns
