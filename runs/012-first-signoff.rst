First whole sign-off run
========================

``make signoff`` ran once on a clean checkout of commit 013ebb5 (layout as
run 06b, before the clock gates for idle power and the smaller die). It
took 38 minutes on 8 threads. Sign-off passed 27 checks and failed three::

   FAIL  gatesim      23 of 24 items passed
           fail final/test=power: fails from seed1, seed2, seed3, ones: BENCH FAIL bc_tx_valid fell
           after 1 words of a packet ... test_mode and scan_en with FEC on
   FAIL  drc          3 of 4 items passed
           fail rule/Slt.c.TM1: 14 of 'Max. TopMetal1 width without requiring a slit = 30.00'
           at (90.24, 1446.88) in rtmr, (224.88, 1471.88) in rtmr, (352.94, 1459.38) in rtmr and 11 more
   ERROR record       0 of 1 items passed

The project's own scripts on the same layout::

   FAIL idle power: standard-cell power (SRAM macros left out) with fill 13.404 mW, workload
        65.198 mW, ratio 20.6% (limit 15%), typical corner
   FAIL supply trace: 0 of 391000 supply pins not reached, 305 of 21621 crossings below the
        expected array
   PASS clock report: utilization 44.58% (limit 47%); largest offset from the mean arrival
        0.183 ns at core_clk all slow (limit 0.300 ns)

Causes and fixes:

- The power run shifts random data through the chains with ``test_mode``
  and ``scan_en`` high. In the RTL nothing is scanned, but on the final
  netlist every scanned register of the back channel took random values and
  the bench's back-channel monitor saw a broken packet. The bench now gives
  the power controller its functional inputs (a CONTROL write and a
  power-good drop) under ``test_mode`` before shifting, and rests its port
  monitors while random data is shifted, until the functional reset that
  follows (commit effaf24). Gate simulation of all twelve runs then passed
  24 of 24 on the same netlists.
- The 14 markers are the TopMetal1 jumpers, 50 um wide, from each tap to its
  header. Above 30 um the kit wants slits, so the jumpers are now 28 um wide
  (commit 322671e). Their TopVia2 arrays shrink with them, which the drop
  budget of the specification allows.
- ``record`` needs ``runs/signoff.csv``, which a run with ``--record`` writes.
- Idle power and the supply trace were fixed before the next whole run by
  the clock gates of commits 7de2ce3, 6703662 and 8a17a4a (9.2% on a layout
  of their own) and by the cut step of record 007.

============================== =============== =========================
figure                         this run        limit
============================== =============== =========================
setup slack, all modes         +0.770 ns       0
hold slack, all modes          +0.076 ns       0
IR drop VDD, VDD_FEC, VSS      0.78, 0.73,     1.6% at the workload
                               0.81%
power at the workload          68.4 mW
coverage, lines and branches   98.4%, 95.8%    90%
mutants caught, all, control   93%, 80%        85%, 70%
============================== =============== =========================
