Release 4.0: the release run
============================

Run 29a is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 8009402 with an empty home folder. It took 2 hours 2
minutes 24 s on 8 threads: synthesis, the layout to GDS, the sign-off
command for ``rtmr_g156`` (6.4 ns) and ``rtmr`` (7.2727 ns) on the same
layout, and every project script. ``make views THREADS=8`` then wrote both
grades' views on the same checkout. The layout is the one that record 028
built from a clean build folder of the same commit, and its flow report
is the same.

::

   SIGNOFF PASS rtmr_g156: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS outline: die 2297.28 x 1436.40 um, 1.599:1 against 1.6:1, long east-west
   PASS utilization: 46.82% of the core of 2236.80 x 1375.92 um in cells and macros, 46.5% to 47.0% on the final layout
   74 passed, 0 failed
   FAIL utilization: 46.33% of the core of 2260.80 x 1375.92 um in cells and macros, 46.5% to 47.0% on the final layout
   PASS clock report: utilization 46.82% (limit 47%); largest offset from the mean arrival 0.215 ns at core_clk all slow (limit 0.300 ns); SRAM clock offsets 0.287 to 0.520 ns at slow, 0.199 to 0.305 ns at typ, 0.135 to 0.189 ns at fast

The failing utilization line is ``make check-final-fault``, whose copy of
the final DEF has a core 24 um wider and must fail on utilization alone;
the target passed. ``lock`` is not applicable to a run in a checkout
without the lock beside it, and ``record`` wrote both configurations'
figures to ``runs/signoff.csv``. Every other project script passed: scan
shift through all 32 chains (longest 212 flops) in both power states, the
two four-state runs, the STATUS core-reset test at 7.2727 and 6.4 ns, the
stopped-clock bc reset test and the fill-gap test on the final netlist,
idle power at both grades, the supply trace, the clock report and the reset
report at both grades.

Against release 3.1
-------------------

Release 3.1's figures are from run 25e (record 025). Setup, hold and
recovery are sign-off's worst over the four modes at the slow corner for
setup and recovery and at every corner for hold.

================================== ========================= =========================
figure                             release 3.1 (25e)         release 4.0 (29a)
================================== ========================= =========================
die                                2,340.48 x 1,462.86 um,   2,297.28 x 1,436.40 um,
                                   3,423,795 um2             3,299,813 um2
core                               2,280.00 x 1,402.38 um    2,236.80 x 1,375.92 um
standard cells                     917,805 um2               865,902 um2
utilization                        46.69%                    46.82%
cells synthesized, placed          43,882, 52,621            39,803, 48,448
setup at 6.4 ns, 7.2727 ns         +0.217, +1.064 ns         +0.239, +1.086 ns
hold                               +0.065 ns                 +0.083 ns
recovery, functional and shift     +2.040 (6.4 ns), +2.886   +2.064 (6.4 ns), +2.910
                                   (7.2727 ns), +1.688 ns    (7.2727 ns), +1.493 ns
power at the workload, 6.4 ns      71.60, 63.71 mW           70.30, 62.55 mW
and 7.2727 ns
IR at 6.4 ns: VDD, VDD_FEC, VSS    0.83, 1.08, 1.07%         0.78, 1.12, 0.93%
IR at 7.2727 ns                    0.74, 0.96, 0.96%         0.69, 0.99, 0.83%
idle power at 6.4 ns, 7.2727 ns    10.9%, 11.0%              10.5%, 10.6%
clock report                       0.258 ns                  0.215 ns
SRAM clock offsets                 0.240 to 0.534 ns slow,   0.287 to 0.520 ns slow,
                                   0.121 ns lowest (fast)    0.135 ns lowest (fast)
spare distance, VDD_FEC and VDD    523.8, 515.4 um           510.7, 516.2 um
STATUS fifth spare flop            100.2 um                  74.3 um
================================== ========================= =========================

The IR drop on ``VDD_FEC`` at 6.4 ns rose by 0.04 points, where the plan
expected it to fall with the shorter straps: the worst drop moved to
``u_fec/u_lane1/u_reencode/read_q[15]`` at the region's east edge, and the
taps stand where the new table puts them. It stays 0.48 points under the
limit of 1.6%. The other rails fell.

Standard cells by kind, final layouts, in um2 (``make area-breakdown``):

============================= ========= =========
kind                          3.1 (25e) 4.0 (29a)
============================= ========= =========
synthesized cells             705,602   666,415
scan swap                     101,949   95,924
resizing of synthesized cells 408       441
repair buffers                43,845    42,833
hold cells                    7,504     8,014
clock buffers                 23,638    24,384
clock gates (copies)          1,295     1,234
scan buffers                  10,865    9,547
reset trees                   2,883     2,892
port buffers                  1,825     1,787
fence buffers                 508       494
tie cells                     11,511    5,951
spares                        5,906     5,906
diodes                        65        82
total                         917,805   865,902
============================= ========= =========

Release 4.0 holds 51,903 um2 (5.7%) fewer standard cells than release
3.1, 2,391 um2 below the budget of 868,293 um2 and 5,391 um2 below 47%.

Views and what was not run
--------------------------

``make views`` passed at both grades in 6 min 2 s (``PASS views``, and
``PASS abstract`` against the new pin and tap table, size included). The
models' own runs give a worst setup at the slow corner of +0.254 ns at 6.4
ns and +1.101 ns at 7.2727 ns, 15 ps better than sign-off's, for the
reason of record 026. The mutant draw keeps the four survivors of release
3.1 (11, 15, 99 and 111) with their explanations. The CI dry run ran on a
clean clone of 0ad1253 (19 min 18 s, beside the first release run) and not
on 8009402, whose change lies in the detailed routing step, which CI does
not reach.
