Layout runs
===========

Each row is a run of the layout flow that decided something, with its record
beside it. Setup (WNS, TNS) and hold are the worst slack over every mode and
corner. Where sign-off's timing groups ran, the figures are sign-off's: the
four modes of ``constraints/rtmr.sdc`` at the slow, typical and fast corners
with extracted parasitics. Otherwise they are the flow's own: the same file
without a mode, at the slow and fast corners, on the wires of the stage
reached. Overflow is that of global routing against the layers' real
capacity, the DRC count the router's markers, and area and utilization count
standard cells and SRAMs over the core, without fill.

=== ================ ================ ========= ======== ========== ======== ===== =========== =====
run commit           stage reached    WNS (ns)  TNS (ns) hold (ns)  overflow DRC   area (um2)  util
=== ================ ================ ========= ======== ========== ======== ===== =========== =====
001 c3ec6b8, trunk   clock tree,      -0.41     -0.59    -0.33      --       --    1,481,435   44.2%
    (scratch)        before repair
002 c3ec6b8, trunk   detailed route   +1.04     0        +0.10      0        3     1,492,136   44.5%
003 c3ec6b8, grid    final, floorplan +0.90     0        not run    0        0     1,488,482   44.4%
                     check fails
04a c3ec6b8, corners final, sign-off  +0.861    0        -1.046     0        0     1,487,713   44.3%
                     timing
04b 4addf68          final, sign-off  met       0        met        0        0     1,490,612   44.4%
                     timing
04c cdfc497          final, sign-off  +0.452    0        +0.017     0        0     1,487,557   44.3%
                     timing, layout
06a 087a8d4, scan    final, sign-off  not kept  0        -0.003     0        0     1,487,047   44.3%
    output gates     timing
06b d976f27          final, sign-off  +0.770    0        +0.076     0        0     1,495,689   44.6%
                     timing, layout
09a 013ebb5, unit    global route     not kept  --       --         3,282    --    --          --
    regions          fails                                          nets
07a 013ebb5, unit    final report     not kept  --       --         0        0     not kept    --
    fences           stops on VDD
10a 013ebb5, corner  final, floorplan not kept  not kept not run    0        0     not kept    46.6%
    buffers          check fails
10b d3d9144 RTL,     final, floorplan not kept  not kept not run    0        0     not kept    46.5% to
    fence routes     check fails                                                               46.8%
10c d3d9144 RTL,     final, sign-off  +0.509    0        +0.084     0        0     1,490,393   46.6%
    this layout      timing, layout
10d d3d9144, same    final            +0.94     0        not run    0        0     1,483,466   44.2%
    netlist
13a 322671e, reset   final, sign-off  +0.085    0        +0.066     --       0     not kept    --
    synchronizer     timing
12a 013ebb5          whole sign-off,  +0.770    0        +0.076     0        0     1,495,689   44.6%
                     3 checks fail
14a 322671e          whole sign-off,  -2.214    -19.04   +0.060     0        0     1,499,249   46.9%
                     3 checks fail
14b 7ec10b1          whole sign-off,  +0.085    0        +0.066     0        0     1,490,492   46.6%
                     clocks fails
14c 615c614          whole sign-off,  +0.684    0        +0.091     0        0     1,493,655   46.7%
                     SIGNOFF PASS
15a 7357dc2          whole sign-off,  not kept  not kept not kept   --       --    not kept    --
                     electrical fails
15b 1be68b2          whole sign-off,  not kept  not kept not kept   --       --    not kept    --
                     electrical fails
15c acc0f1a          whole sign-off,  +0.506    0        +0.061     0        0     1,490,287   46.6%
                     SIGNOFF PASS,
                     every script
16a 30c3f65, v1.0    release run,     +0.506    0        +0.061     0        0     1,490,287   46.6%
                     SIGNOFF PASS,
                     every script,
                     views pass
17a 98489d1, ECO     ECO of 1.0,      +0.506    0        +0.061     --       0     1,491,750   46.7%
                     SIGNOFF PASS
                     (rtmr_eco1),
                     every script
18a a74c992, v1.1    release run of   +0.506    0        +0.061     --       0     1,491,750   46.7%
                     1.1, both levels
                     SIGNOFF PASS,
                     every script,
                     views pass
19a 9391f81, fold    final            +0.50     0        not run    0        --    1,493,604   46.71%
    alone (scratch)
19b 4074214 to       final, floorplan not kept  not kept not run    0        --    not kept    46.76% to
    23dd033, spares  check, reset                                                              47.13%
    and trees        report
19c 23dd033          whole sign-off   +0.410    0        +0.076     0        0     1,496,277   46.80%
                     with --record,
                     SIGNOFF PASS,
                     every script
20a 45ab3b7, v2.0    release run,     +0.410    0        +0.076     0        0     1,496,277   46.80%
                     SIGNOFF PASS,
                     every script,
                     views pass
21a 4e64dc6, ECO     metal-only ECO   +0.410    0        +0.076     0        0     1,496,277   46.80%
    of 2.0           of 2.0, SIGNOFF
                     PASS (rtmr_eco2)
                     with --record,
                     every script
21b aec0d97, v2.1    release run,     +0.410    0        +0.076     0        0     1,496,277   46.80%
                     both levels
                     SIGNOFF PASS,
                     every script,
                     views pass
23a 35e078c, trial   placement,       -0.736    --       not run    --       --    1,454,030   45.47%
    at 6.4 ns        placed timing
23b 35e078c          final, sign-off  +0.383    0        +0.079     --       --    1,493,092   46.70%
                     timing at 6.4 ns
23c 1e4d468          final, sign-off  +0.428    0        +0.034     --       --    1,493,072   46.70%
                     timing at 6.4 ns
23d 5bef67b          final, sign-off  +0.392    0        +0.075     --       --    1,492,927   46.69%
                     timing at 6.4 ns
24a 744c9da          whole sign-off   +0.439    0        +0.093     0        0     1,494,316   46.73%
                     of both grades
                     with --record,
                     SIGNOFF PASS,
                     every script,
                     views pass
25a 59e3698          final, floorplan +0.61     0        not run    --       0     not kept    --
                     check fails
25b d6d1608          final, floorplan +0.49     0        not run    --       0     not kept    --
    (working copy)   check passes
25c d6d1608          whole sign-off,  +0.270    0        +0.063     0        0     1,493,863   46.72%
                     SIGNOFF PASS,
                     clock report
                     fails
25d 0759f25          final, clock     +0.48     0        not run    --       0     not kept    46.69%
    (working copy)   report passes
25e 0759f25          whole sign-off   +0.217    0        +0.065     0        0     1,493,011   46.69%
                     of both grades
                     with --record,
                     SIGNOFF PASS,
                     every script,
                     views pass
28a 01b4c75, eecfa93 final, trial     +0.24     0        not run    --       0     1,492,402   46.68%
28b 28a, slack for   final, trial     +0.09     0        not run    --       0     1,491,933   46.66%
    area
28c c1af5aa          final, trial     +0.35     0        not run    --       0     1,455,005   45.51%
28d 6aaa657          final, trial     +0.27     0        not run    --       0     1,448,718   45.31%
28e 28d, placement   final, trial     +0.16     0        not run    --       0     1,454,199   45.48%
    keeps no repair
28f 26593b0          final, trial     +0.25     0        not run    --       0     1,446,198   45.23%
28g 4652ef8, new     final, floorplan +0.39     0        not run    --       0     1,437,710   46.71%
    outline          check fails
28h eca46b2 (new     final, floorplan meets     0        not run    10       0     1,491,646   48.47%
    outline, 3.1's   check fails on
    RTL)             utilization
28i 0ad1253          sign-off of      -0.352    -0.850   not kept   --       0     1,440,980   46.82%
                     rtmr_g156 fails
                     slack and slew,
                     stopped
28j 8009402 (28i's   final, sign-off  +0.239    0        +0.083     --       0     1,441,108   46.82%
    routes)          slack and
                     electrical pass
29a 8009402          whole sign-off   +0.239    0        +0.083     0        0     1,441,108   46.82%
                     of both grades
                     with --record,
                     SIGNOFF PASS,
                     every script,
                     views pass
31h 013cb16 (4.0's   final, sign-off  +0.286    0        +0.073     0        0     1,440,952   46.82%
    netlist)         power, IR,
                     slack and
                     electrical pass
32a 358e139          whole sign-off   +0.286    0        +0.073     0        0     1,440,952   46.82%
                     of both grades
                     with --record,
                     SIGNOFF PASS,
                     every script,
                     views pass
33a 73c52d4          final, sign-off  +0.521    0        +0.070     --       --    1,454,257   47.25%
                     timing
33b 719c34a          whole sign-off   +0.665    0        +0.057     0        0     1,445,845   46.98%
                     of rtmr_g156
                     fails crossings
33c 1abfd84          final, sign-off  +0.243    0        +0.068     --       --    1,441,340   46.83%
                     crossings and
                     slack pass
33d 0ff2a9d          whole sign-off   +0.291    0        +0.074     0        0     1,444,867   46.95%
                     of rtmr_g156
                     passes, stopped
33e 89be83e          final, stopped   met       0        met        --       --    1,446,774   47.01%
                     over the
                     utilization
                     limit
33f 4e00b3a          final, floorplan --        --       --         --       --    1,439,902   46.79%
                     check passes
34a 4e00b3a          whole sign-off   +0.319    0        +0.080     0        0     1,439,902   46.79%
                     of both grades
                     with --record,
                     SIGNOFF PASS,
                     every script
                     but the clock
                     report, views
                     pass
35a 9a1ae17          final, sign-off  +0.354    0        +0.078     --       --    1,440,977   46.82%
                     timing
35b b3be281          final, floorplan --        --       --         --       --    1,446,880   47.01%
                     check fails
                     utilization
35c working copy     final, floorplan --        --       --         --       --    1,448,077   47.05%
    of b3be281       check fails
                     utilization
35d ac7860c          final, sign-off  -0.208    -0.425   +0.060     --       0     1,444,022   46.92%
                     timing fails
                     at 6.4 ns
35e e84ce64          final with the   +0.352    0        +0.060     --       0     1,445,691   46.97%
                     timing ECO,
                     sign-off timing
36a e84ce64          whole sign-off   +0.352    0        +0.060     0        0     1,445,691   46.97%
                     of both grades
                     with --record,
                     SIGNOFF PASS,
                     every script,
                     views pass
37a working copy     final, sign-off  +0.438    0        +0.080     --       0     1,446,666   47.01%
    of 605910c,      timing; fails
    straps in the    slew and
    grid script      utilization
37b 605910c with     final, wide      --        --       --         --       0     1,445,691   46.97%
    the flow files   metal check
    of 32fe0b3       and its fault
                     case
37c 32fe0b3          whole sign-off   +0.352    0        +0.060     0        0     1,445,691   46.97%
                     of both grades
                     with --record,
                     SIGNOFF PASS,
                     every script,
                     views pass
=== ================ ================ ========= ======== ========== ======== ===== =========== =====

The first four rows ran on working copies of c3ec6b8 with the change named
in the commit column. Run 001's figures are the flow's right after the tree,
before any repair, on placement estimates, run 002's are the flow's after
repair at global routing, and run 003's setup is the flow's final report on
extracted wires. Runs 04a to 04c are the three sign-off runs of record 004,
and 04c is also the layout run of record 005. Run 06a ran with the scan
output gates before they were committed (82418af), and 06b is the layout
before the smaller die. Of runs 04b and 06a only the verdicts and the
failing lines were kept. Runs 09a to 10c ran on working copies with the
flow changes of records 007 to 010, on the netlist of the RTL named. Run 09a
failed with 3,282 nets over one edge of its south-east corner. Run 10b
stands for seven runs. Run 10c is the current layout, and 10d is the flow of
d3d9144 on 10c's netlist, to compare with; its setup slack is the flow's
final report. Run 13a is record 013's, whose overflow and area were not kept. Runs 12a, 14a to 14c and 15a to 15c are whole runs of ``make signoff`` on
clean checkouts (records 012, 014 and 015); their DRC column is the
router's, and the kit's DRC deck found 14 markers in run 12a and none after
it. Of runs 15a and 15b only the verdicts and the failing lines were kept.
Run 15c is the closure's run with every project script passing, in 38
minutes 41 s on 8 threads. Run 16a is the release run of 1.0 (record 016),
``make signoff`` and ``make views`` on a clean checkout of the tagged commit,
in 41 minutes 55 s and 2 minutes 5 s on 8 threads; its layout is byte for
byte that of run 15c. Run 17a is the ECO of release 1.0 (record 017),
``make eco-signoff`` with ``--record`` on the working tree of 98489d1, in
36 minutes 38 s on 8 threads; the ECO stage routes only the changed nets
with every other net held, so it has no global-route overflow of its own.
Run 18a is the release run of 1.1 (record 018), ``make signoff`` and ``make
views`` on a clean checkout of the tagged commit, in 66 minutes 15 s and 3
minutes 3 s on 8 threads; both layouts are byte for byte those of runs 15c
and 17a.
Runs 19a to 19c are record 019's. Run 19a is the flow of release 1.1 on
the RTL with the STATUS fix, in a folder of its own, and its setup slack is
the flow's final report. Runs 19b stand for the layouts of the working
copies between the commits named, of which only the floorplan check's and
scripts' verdicts were kept. Run 19c is the whole sign-off of release 2.0's
layout, with every project script. Run 20a is the release run of 2.0
(record 020), ``make signoff`` and ``make views`` on a clean checkout of
the tagged commit, in 31 minutes 56 s and 1 minute 49 s on 8 threads; its
layout is byte for byte that of run 19c.
Run 21a is record 021's: the whole sign-off of ``rtmr_eco2`` with
``--record`` on the layout that ``make eco`` built from the map and patch
of 4e64dc6, in 27 minutes 37 s, and every project script on that layout.
The figures of its row are sign-off's on the ECO's layout, whose cells and
area are release 2.0's.
Run 21b is the release run of 2.1 (record 022), ``make signoff`` and ``make
views`` on a clean checkout of the tagged commit, in 63 minutes 16 s and 4
minutes 7 s on 8 threads; release 2.0's layout is held to its sums, and the
ECO's layout is byte for byte that of run 21a.
Runs 23a to 23d are record 023's, whole layouts at 6.4 ns on fixed copies
of the RTL named, judged at placement or by sign-off's timing groups at
6.4 ns; their setup is at 6.4 ns, and their overflow and DRC counts were not
kept. Run 24a is release 3.0's run (record 024), ``make signoff`` with
``--record`` on a clean checkout of 744c9da, in 51 minutes 38 s on 8
threads, with ``make views`` on 96cb729 in 3 minutes 27 s. Its setup is
``rtmr_g156``'s at 6.4 ns; ``rtmr`` gives +1.285 ns at 7.2727 ns on the same
layout.

Runs 25a to 25e are record 025's. Runs 25a, 25b and 25d are ``make final``
with the floorplan check, and 25d also the clock report, whose setup is the
flow's final report at 6.4 ns. Run 25c is ``make signoff`` with
``--record`` on a clean checkout of d6d1608, in 2 hours 5 minutes on 8
threads beside a CI dry run, whose clock report failed. Run 25e is release
3.1's run, ``make signoff`` with ``--record`` on a clean checkout of
0759f25 in 2 hours 9 minutes 46 s on 8 threads, with ``make views`` on the
same checkout. Their setup is ``rtmr_g156``'s at 6.4 ns. On this machine the
flow to GDS takes 5 to 7 minutes and each sign-off about 55. Record 026
traces the views' setup figure on run 25e's layout and adds no row.

Runs 28a to 28j are record 028's. Runs 28a to 28g are ``make final`` in
scratch build folders at 3 to 5 threads, with the flow's final report of
setup at 6.4 ns; 28b and 28e ran with a setting named in the commit column
that is not in the flow, and 28a to 28f are in release 3.1's outline. Run
28h is ``make final`` in the new outline at 4 threads. Run 28i is ``make
signoff`` with ``--record`` on a clean checkout of 0ad1253, stopped after
``rtmr_g156``'s timing groups failed. Run 28j is the routed timing repair
on 28i's global routes, judged by ``signoff run --only slack,electrical``
of ``rtmr_g156``. Record 027 breaks release 3.1's area down and adds no row. Run 29a is release
4.0's run (record 029), ``make signoff`` with ``--record`` on a clean
checkout of 8009402 in 2 hours 2 minutes 24 s on 8 threads, with ``make
views`` on the same checkout; its setup is ``rtmr_g156``'s at 6.4 ns.

Records 030 and 031 measure release 4.0's layout under sustained traffic
and compare grids for it. Run 30a is ``signoff run --only power,ir`` of both
grades on release 4.0's final layout and run 30b ``make grid-trace`` on it;
runs 31a to 31g draw trial grids under release 4.0's cells and add no row,
since they build no layout. Run 31h is ``make final THREADS=8`` at 013cb16
in a scratch build folder holding release 4.0's synthesized netlist, 12
minutes 52 s to GDS, judged by ``signoff run --only power,ir`` of both
grades and ``--only slack,electrical`` of ``rtmr_g156``; global routing left
20 tracks over on 19 gcell edges, none short of tracks (11 on 9 in release
4.0). Run 32a is release 4.1's run (record 032), ``make signoff`` with
``--record`` on a clean checkout of 358e139 in 2 hours 53 minutes 20 s on 8 threads, with
``make views`` on the same checkout; its setup is ``rtmr_g156``'s at 6.4 ns.

Runs 33a to 33f are the trial layouts of release 4.2's RTL repairs (record
033), each ``make final THREADS=8`` on a clean clone in 7 to 8 minutes to
GDS, judged by the sign-off groups named in the row at 6.4 ns; the setup
and hold of 33d are from its ``--only`` run, and run 33d's whole sign-off
of ``rtmr_g156`` was the first release attempt on the same DEF. Run 34a is
release 4.2's run (record 034), ``make signoff`` with ``--record`` on a
clean checkout of 4e00b3a in 62 minutes on 8 threads, with ``make views`` on
the same checkout; its setup is ``rtmr_g156``'s at 6.4 ns, and global
routing left 17 tracks over on 16 gcell edges, all with free tracks.

Runs 35a to 35e are the trial layouts of release 4.3's hunt (record 035),
each ``make final THREADS=8`` on a clean clone, judged by sign-off's timing
groups at both grades where the row says so; their setup is the worst at
6.4 ns. Run 35c ran on a working copy of b3be281 whose candidates were
compared with the lowest and highest sighting of a word. Run 35e is run
35d's layout after the timing ECO stage, and its DEF is the one that
release run 36a built. Run 36a is release 4.3's run (record 036), ``make
signoff`` with ``--record`` on a clean checkout of e84ce64 in 76 minutes
on 8 threads, with ``make views`` on the same checkout; its setup is
``rtmr_g156``'s at 6.4 ns, and global routing left 10 tracks over on 10
gcell edges, all with free tracks.

Runs 37a and 37b are record 037's, each ``make final THREADS=8`` on a
clean clone. Run 37a drew the TopMetal2 tie straps 6 um apart in the grid
script, which gave a new placement, and was judged by sign-off's
``--only slack,electrical`` at both grades and by the floorplan check. Run
37b moves them on the routed layout instead; its final DEF is release
4.3's but for the straps and their cuts, and was not timed. Run 37c is
release 4.4's run, ``make signoff`` with ``--record`` on a clean checkout
of 32fe0b3 in 68 minutes on 8 threads, with ``make views`` on the same
checkout; its final DEF is 37b's byte for byte, its setup is
``rtmr_g156``'s at 6.4 ns, and global routing is release 4.3's.

The whole flow from floorplan to GDS takes one and a half to two minutes on
8 threads (clock trees 27 to 40 s, global routing 7 to 25 s, detailed
routing 6 to 8 s, final report 5 s, GDS merge 11 s), sign-off's timing
groups 4 to 5 minutes and its layout groups 4 to 5. Since run 10c it takes
2.3 to 2.6 minutes on 8 threads and 3.3 on 4, of which about 20 s route the
always-on nets again before detailed routing, and sign-off's timing groups
took 7 minutes with other jobs on the machine. In run 15c the layout stages from
floorplan to GDS took 266 s together on 8 threads.

=========================== ==================================================
record                      what it decided
=========================== ==================================================
001-clock-trunk.rst         core_clk's trunk laid by hand through the south
                            channel, skew bound 0.2 ns, no buffer distance
002-first-route.rst         grid jumpers kept clear of their own straps, fill
                            supply before the final report
003-clock-corners.rst       corner buffers keep always-on clock nets off the
                            FEC region
004-signoff-timing.rst      scan shift timed beside the flow's mode, buffers
                            at the scan ports kept through repair
005-signoff-layout.rst      final layout passes placement, macros, grid,
                            routing and antenna
006-sram-hold.rst           0.1 ns more hold asked for at the SRAM inputs
007-grid-cuts.rst           six rows of TopVia1 cuts over the macro straps,
                            jumpers that cover their own straps, VDD straps
                            up to the core's top
008-outline.rst             die and core from the final cell area
009-unit-fences.rst         north and east units fenced, with their unnamed
                            logic
010-fence-wires.rst         always-on nets routed around the FEC region
011-signoff-10c.rst         sign-off timing and layout checks of run 10c
012-first-signoff.rst       first whole sign-off: bench's power run on the
                            netlist, TopMetal1 jumpers over 30 um
013-reset-recovery.rst      core reset synchronizer fenced in the west zone
014-signoff-release.rst     whole runs to SIGNOFF PASS: configuration copies
                            load by an enable
015-closure.rst             clock gates split by zone and balanced, STATUS,
                            reload and snapshot fixes; whole sign-off with
                            every project script passing
016-release.rst             release 1.0: sign-off, project scripts and views
                            on a clean checkout of the tagged commit
017-eco1.rst                release 1.1: the STATUS fix as an ECO of release
                            1.0's database, with unchanged wires held
018-release-1.1.rst         release 1.1: both levels' sign-off, project scripts
                            and views on a clean checkout of the tagged commit
019-release-2.0.rst         release 2.0: spare cells and reset trees by script,
                            the reset trees held from repair, utilization
020-release-2.0-run.rst     release 2.0: sign-off, project scripts and views
                            on a clean checkout of the tagged commit
021-release-2.1.rst         release 2.1: the metal-only ECO of release 2.0 on
                            nine spares, held wires, the FEC block kept in the
                            ECO's synthesis, the views' extraction
022-release-2.1-run.rst     release 2.1: both levels' sign-off, project
                            scripts and views on a clean checkout of the
                            tagged commit
023-grade-156.rst           release 3.0: the first trial at 6.4 ns by class
                            of path, the read registers at their pins, the
                            SRAM clock offset, the FEC root gate's drive,
                            the tie premise, the counters' fence
024-release-3.0-run.rst     release 3.0: both grades' sign-off on one
                            layout, project scripts and views, against
                            release 2.0
025-release-3.1.rst         release 3.1: the slip window's cap, the four
                            placements and the STATUS spare groups made by
                            design, the clock gate copies by SRAM channel,
                            and the release run against releases 2.0 and 3.0
026-views-setup.rst         the hand-off models' setup against sign-off's on
                            release 3.1's layout, traced to the port driver
027-area-breakdown.rst      release 4.0: release 3.1's standard-cell area by
                            unit and by kind at each layout stage
028-area-trials.rst         release 4.0: the area trials, the first layouts
                            in the smaller outline and the first release
                            run, which missed setup at 6.4 ns
029-release-4.0-run.rst     release 4.0: both grades' sign-off on one
                            layout, project scripts and views, against
                            release 3.1
030-sustained-power-4.0.rst release 4.0's power and IR drop under sustained
                            traffic, a miss of the IR target
031-grid-trials.rst         the grid of release 4.1, compared on release
                            4.0's cells and routed in trial 31h
032-release-4.1-run.rst     release 4.1: both grades' sign-off, project
                            scripts and views, against release 4.0
033-rtl-repairs.rst         release 4.2: the RTL repairs, their trial
                            layouts and the flow's ``scan_en`` check
034-release-4.2-run.rst     release 4.2: both grades' sign-off, project
                            scripts and views, against release 4.1, and
                            the clock report's miss
035-hunt-candidates.rst     release 4.3: the hunt's two candidates, their
                            area in synthesis, the trial layouts and the
                            timing ECO stage
036-release-4.3-run.rst     release 4.3: both grades' sign-off, project
                            scripts and views, against release 4.2
037-topmetal2-space.rst     release 4.4: the tie straps' space on
                            TopMetal2, the trial that drew them apart in
                            the grid script, the step that moves them on
                            the routed layout, and the release run
=========================== ==================================================
