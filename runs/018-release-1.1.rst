Release 1.1: the release run
============================

Release 1.1 is commit a74c992, tagged ``v1.1``. This record is its release
run (run 18a): ``make signoff THREADS=8`` and then ``make views THREADS=8``
on a clean checkout of a74c992 with an empty build folder, without
``--record``, so that sign-off compared the figures of both levels with
``runs/signoff.csv`` as runs 15c and 17a wrote them.

Time: ``make signoff`` took 66 minutes 15 s of wall time on 8 threads,
release 1.0's flow, sign-off and scripts first and the ECO's after them,
with sign-off's DRC group reporting 2,094 s for release 1.0 and 1,568 s for
the ECO. ``make views`` took 3 minutes 3 s for both releases' views.

Release 1.0, rebuilt and held to its sums::

   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/flow/synth/rtmr.v: OK
   build/flow/final/rtmr.def: OK
   build/flow/final/rtmr.v: OK

The ECO, release 1.1::

   PASS  frozen       20 of 20 items passed, 268 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtmr_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's synthesized netlist, final DEF and final netlist are byte for
byte those of run 17a, so every figure of record 017 holds for this run.

The project's scripts, on release 1.0's layout and then on the ECO's::

   56 passed, 0 failed                        56 passed, 0 failed
   PASS: 32 chains shift in fec_on, fec_off   PASS: 32 chains shift in fec_on, fec_off
   PASS: bypass bit-exact ...                 PASS: bypass bit-exact ...
   PASS: no control output unknown ...        PASS: no control output unknown ...
   PASS idle power: ratio 10.3%               PASS idle power: ratio 10.4%
   PASS supply trace: 0 of 365992 ...         PASS supply trace: 0 of 366158 ...
   PASS clock report: 46.61%; 0.140 ns        PASS clock report: 46.65%; 0.142 ns

The STATUS core-reset test on the two final netlists::

   PASS: status_reset                         (the ECO's final netlist)
   FAIL: status_reset, 13 errors              (release 1.0's final netlist)
   release 1.0's final netlist fails the STATUS core-reset test with stale reads, as it must

The views' read-back checks, each ending in ``PASS views``, and the ECO's
abstract against release 1.0's::

   LEF rtmr.lef: 2340.48 by 1462.86 um, 324 signal pins as placed (north 154, east 85, west 85),
        taps VDD 4, VDD_FEC 4, VSS 6 on TopMetal2
   Netlist rtmr.v: 324 ports against 324 in the abstract, 32 chains from scan_in to scan_out
        through 7006 of 7006 scan flops, longest 226
   PASS abstract: 327 pins with 338 shapes, taps included, and the size equal

Not run here: the CI run of the README's test command, which ran on a clean
clone of a74c992 with an empty home folder and passed in 10 minutes 5 s.
