Release 2.0: the release run
============================

Release 2.0 is commit 45ab3b7, tagged ``v2.0``. This record is its release
run (run 20a): ``make signoff THREADS=8`` and then ``make views THREADS=8``
on a clean checkout of 45ab3b7 with an empty build folder and an empty
home folder, without ``--record``, so that sign-off compared the figures
with ``runs/signoff.csv`` as run 19c wrote them.

Time: ``make signoff`` took 31 minutes 56 s of wall time on 8 threads, the
layout from synthesis to GDS, sign-off and the project's scripts, with
sign-off's DRC group reporting 1,703 s. ``make views`` took 1 minute 49 s.

Sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The synthesized netlist, the final DEF and the final netlist are byte for
byte those of run 19c, and the two GDS files hold the same layout
(``strmcmp`` finds no difference; the files differ only in their date
stamps), so every figure of record 019 holds for this run.

The project's scripts on the final layout::

   63 passed, 0 failed
   PASS: 32 chains shift in fec_on, fec_off (5 s)
   PASS: bypass bit-exact with 100 FEC outputs unknown, no output unknown after reset (3 s)
   PASS: no control output unknown after reset (1 s)
   PASS: status_reset
   PASS idle power: ... ratio 10.7% (limit 15%), typical corner, 37 s
   PASS supply trace: 0 of 364878 supply pins not reached, 0 of 20455 crossings below the expected array, ...
   PASS clock report: utilization 46.80% (limit 47%); largest offset from the mean arrival 0.159 ns ...
   PASS reset report: 4 rows, 4 s

The reset report of the release commit gives the slow and fast corners;
the typical corner's figures in record 019 come from the report of
e01d4be on the same layout.

The views' read-back check and the abstract against release 1.0's pins and
taps::

   PASS views
   PASS abstract: 327 pins and taps with 992 lines of direction, use and shape, and the size equal

A first release run of the same commit, in a checkout that had no copy of
the locked limits beside it, gave the same layout and SIGNOFF PASS with 29
checks, ``lock`` having nothing to compare; this run, beside them, checked
the lock too.
