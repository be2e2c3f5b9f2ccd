Release 4.0: area recovery and the first layouts in the smaller outline
=======================================================================

Record 027 breaks release 3.1's standard-cell area down. This record gives
the trials that measured each recovery and the first layouts in the new
outline. Each trial is ``make final`` at 6.4 ns in a scratch build folder,
judged by ``scripts/area_breakdown.py`` on its saved stages. The trials ran
at 3 to 5 threads beside each other, so their layouts differ from a run at
8 threads, and layouts whose inputs differ in a few cells vary by about
3,000 um2 in repair. Setup is the flow's own figure at the slow corner on
the final layout. The release needs at most 871,293 um2 of standard cells
in the new core, and 868,293 um2 with the swing kept in hand.

Trials
------

==== ====================================== ============ ========== ======== ==========================
run  change against the one before          placed um2   final um2  setup    result
==== ====================================== ============ ========== ======== ==========================
25e  release 3.1 (record 025)               880,590      917,805    +0.217   sign-off's setup
28a  synthesis at high effort, ties of      867,661      917,196    +0.24    ties back to 11,322 um2
     SRAM pins shared (01b4c75, eecfa93)                                     at the clock tree step
28b  28a with slack given for area in       869,422      916,727    +0.09    no gain, left out
     placement and repair
28c  28a with the solver's output           833,769      879,799    +0.35    37,397 um2 below 28a
     registers removed (c1af5aa)
28d  28c with the shared ties held          833,769      873,512    +0.27    ties stay at 6,031 um2
     (6aaa657)
28e  28d without placement's buffers        842,279      878,993    +0.16    5,481 um2 above 28d,
     (placement keeps no repair)                                             left out
28f  28d at the highest synthesis effort    830,533      870,992    +0.25    under 871,293, over the
     (26593b0)                                                               budget
28g  28f with the top theta cell as one     827,288      862,504    +0.39    46.71%, three items of
     bit, in the new outline (4652ef8)                                       check-final fail
28h  the new outline with release 3.1's     placed       final      meets    48.47%; every class
     RTL and flow (eca46b2)                 47.22%       48.47%     after    meets after the tree
                                                                    the tree
==== ====================================== ============ ========== ======== ==========================

- **Ties (28a, 28d).** ``flow/tie_cells.tcl`` shares the ties of SRAM pins,
  up to eight pins on one SRAM within 60 um, after the placement's repair.
  840 ties became 150, but the clock tree step's repair split them to one
  pin each again (``RSZ-9912``), as it put buffers behind release 3.0's
  shared ties. Held after their domain is sorted, they stay: 5,951 um2 of
  tie cells on the release layout against 11,511 um2.
- **Slack for area (28b).** Letting placement and repair spend slack
  beyond the target on area gave 1,761 um2 more at placement and 469 um2
  less on the final layout, with 0.15 ns less setup. It is not in the
  flow.
- **Placement's buffers (28e).** With placement keeping none of its own
  repair, the repair after it added more: 8,510 um2 more placed and 5,481
  um2 more final. It is not in the flow.
- **Solver registers (28c).** The solver's output registers held each
  lane's result for one cycle until the search took it. Removing 408 of
  them saved 29,605 um2 at synthesis and 37,397 um2 on the final layout,
  with their scan swap, ties, scan enable buffers and clock leaves.

The new outline
---------------

Trial 28h laid release 3.1's RTL and flow in the new outline with the new
pin and tap table. The zones fit as planned (lane bands of 262.71 um,
north strip 241.92 um, east SRAM column 1,148 of 1,375.92 um), global
routing left an overflow of 10 and detailed routing no violation. Placed
timing at 6.4 ns was worse than in the old outline, mostly on long wires
that placement had not repaired yet (solver iteration -0.570 ns, syndrome
and Chien -0.492 ns, ``u_rx/fec_wake`` -0.952 ns), and every class met
after the clock trees. Its floorplan check failed utilization, as
expected, and ``spares:count`` on the final layout, because the clock tree
step's repair upsized two spare flops. Two spare distances had failed on
earlier placements in the new outline (581 um on ``VDD_FEC``, 550 to 552
um on ``VDD``), which the new group sites mend. The spare flops are now
held at their size through the tree's repairs.

Trial 28g put the recovered RTL and flow into the new outline: 862,504 um2
of standard cells, 46.71%, and +0.39 ns. Its final layout failed three
items of the floorplan check::

   FAIL read:u_txbuf/u_ram0/u_macro: 47 read registers in the channel at their pins, 1 not: {B_DOUT[15] drives u_txbuf/u_bist_b/dout_q[15]$_DFF_P_ at 2210.64, 404.46}
   FAIL aon_clock_wires: 762 always-on clock nets; wired over the fence: 1, such as clknet_leaf_12_core_clk_north14687
   FAIL aon_signal_wires: 14174 always-on signal nets; wired over the fence: 1, such as _05578_

- The read register had been held on its site through placement and was
  released at the clock tree step, whose legalization moved it 22.6 um. The
  read registers are now held to the end of the flow.
- The signal net's guides went round the fence's south-west corner, but
  the detailed router left them and ran it on Metal5 125 um across the
  fence. The clock leaf ran along Metal5 tracks 3.8 to 4.6 um inside the
  fence's north edge, where the guide of the row above reaches. A scripted
  stage on the routed database (``flow/fence_wires.tcl``) now takes the
  wires of every always-on net over the fence, cuts its guides at the
  fence's edge and routes it again. On 28g's routed database it rerouted
  both nets in 6 s with no violation and none left over the fence.

First release run
-----------------

Run 28i was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of 0ad1253, the first commit with both fixes. Its final layout
passed every item of the floorplan check (46.82%, the fence wire stage
found no always-on net over the fence), but the flow's own final report
gave only +0.01 ns of setup, against +0.39 ns in trial 28g at fewer
threads, and sign-off of ``rtmr_g156`` failed two groups::

   FAIL  electrical   33 of 37 items passed
           fail slew/fec/slow_1p08V_125C: 2 pins over; worst _15995_/B1 2.978 ns (at most 2.507)
   FAIL  slack        81 of 84 items passed
           fail setup/fec/slow_1p08V_125C: -0.35216 ns (at least 0), u_rx/raw_word[16]$_DFF_P_/Q to u_rx/aligned[43]$_DFF_P_/D; 6 of 14382 endpoints miss

The run was stopped there. The slew fault is a 1.1 mm net from a
``sg13g2_nor2_1`` in the west zone to the power controller's ``fec_pass``
flop in the north strip, which no repair had buffered: on the global
routes its slew stayed under the repair's limit less the 20% margin. The
setup misses are six endpoints of the receive unit's sync search, whose
worst path runs through an ``sg13g2_a22oi_1`` into 104 fF. Sign-off reads
the slow corner's wires about 0.36 ns later on this path than the flow's
own extraction, and the flow had repaired to zero. In the flow's view 8
endpoints lay below 0.4 ns and 10 below 0.5 ns.

The detailed routing hook now repairs timing on the routed wires first,
with a setup margin of 0.45 ns and the flow's slew and capacitance margins
(``tools/routed_repair.tcl``, ``ROUTED_SETUP_MARGIN`` in ``flow/config.mk``),
and routes again. On 28i's global routes it found 9 setup endpoints, 1
slew and 1 hold violation, resized 19 cells and added 11 buffers, and the
flow's final report gave +0.47 ns with no slew violation. ``signoff run
--only slack,electrical`` of ``rtmr_g156`` on that layout (run 28j) passed
both groups, with setup +0.239 ns and hold +0.083 ns at 6.4 ns. The layout
was built again from a clean build folder of commit 8009402 at 8 threads
and gave the same final report, and ``make check-final`` passed 74 of 74
items at 46.82%.

The release run (record 029) is that commit's.
