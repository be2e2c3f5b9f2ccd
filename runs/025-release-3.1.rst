Release 3.1: the latency cap and the floorplan's open weaknesses
================================================================

Release 3.1 is release 3.0 with two kinds of change. In the RTL, the slip
window's top edge is capped at a read level of 25 (design review Y1), so
that the forward latency at ``LATENCY`` 20 stays within 240 core cycles in
both crossing phases. In the flow, four placements that release 3.0 left to
the draw of the tools are now made by design, and one check was added. Both
grades are signed off on one layout, as in release 3.0.

First layout of the capped RTL
------------------------------

Run 25a is ``make final`` and ``make check-final`` on commit 59e3698, the cap
applied to release 3.0's RTL and flow. The flow took about 5 minutes on 8
threads. The slip window's cap changed a few cells, enough to move the
placement, and five items of the floorplan check failed::

   FAIL read:u_txbuf/u_ram0/u_macro: 47 read registers in the channel at their pins, 1 not: {B_DOUT[15] drives u_txbuf/rd_word[39]$_DFF_P_ at 2251.92, 412.02}
   FAIL aon_signal_wires: 15388 always-on signal nets; wired over the fence: 1, such as fence_corner15937
   FAIL scan_outputs: 31 of 32 scan outputs gated by test_mode within 300.0 um; faults: 1, such as {u_scan_out_gate_19 303.51 um from its port}
   FAIL spares:distance:VDD: farthest cell 556.97 um from a group on its rail (input6500), limit 550 um, ...

Each came from a placement that release 3.0's layout met by margin, not by
design.

- **Read registers.** The transmit buffer's read registers lie in the
  ``tx_clk`` fence, which ends 25 um short of the core's east edge, and its
  BIST comparators in none. The packing took its east limit from the first
  register's fence only, so registers of the last pins were packed to the
  core's edge, and legalization pushed ``rd_word[39]`` and ``rd_word[63]``
  56 um from their pins. Each register is now packed within its own fence.
- **Always-on wire over the fence.** The rerouting of the always-on nets
  round the fence found one net still over it after its corner buffers: a
  scan net from the north-west corner's buffer to ``u_rx/aligned_valid``
  south of the fence, which runs round one corner and so had no buffer. Its
  guides stopped at the fence's edges, and the detailed router bridged the
  gap with a TopMetal1 wire straight across the FEC region. The corner
  buffering and rerouting now repeat until no net is left over the fence
  (a second round buffered it at the south-west corner), and the flow stops
  if one is left after three. This is a case of the always-on wire inside
  the fence that release 2.0's trial layouts showed, and the first one
  that was reproduced and traced.
- **Scan output gate.** Two gates whose ports lie over the far-end queue
  SRAM were moved to the same place beside it, and the tree's legalization
  pushed one 30 um further, to 303.5 um from its port. The gates now take
  free places on their row, and are held from the clock tree on.
- **Spare distance and T2.** The port buffers at the north strip's
  north-east end were 557 um from the nearest group. They stand beside the
  STATUS logic's east half: placement splits the STATUS logic either side
  of the far-end queue SRAM, about 500 um apart, and the register file's two
  control groups both stood west of it. Those two groups now stand at the
  STATUS logic, one at each side of the widest gap in its cells, each with
  five ``bc_clk`` flops. A new item, ``spares:status``, fails a STATUS cell
  with fewer than five ``bc_clk`` spare flops within 550 um. On run 25a's
  layout it fails, with the fifth flop 834.8 um from
  ``u_regs/u_status_ack_sync/stage2[0]``.

Run 25b is the same flow with the four changes (d6d1608): every item of the
floorplan check passed (74), with the fifth STATUS flop at most 100.2 um
away and the second rerouting round taking the scan net round the corner::

   Fence routes, round 1: 9 always-on nets still over the fence, such as net6724 net16018 net16021 net16052
   Fence routes, round 2: 1 always-on nets still over the fence, such as fence_corner15928
   Fence routes: 15204 of 15220 always-on nets routed around the fence, 0 still over it, 57 s

Sign-off of d6d1608
-------------------

Run 25c is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of d6d1608, in 2 hours 5 minutes on 8 threads, part of it beside a
CI dry run. Sign-off gave SIGNOFF PASS for ``rtmr_g156`` and ``rtmr``, 28
checks each, with setup +0.270 ns at 6.4 ns and +1.116 ns at 7.2727 ns and
hold +0.063 ns. Every project script passed but the clock report::

   FAULT core_clk all at slow: u_txbuf/u_bist_a/dout_q[23]$_DFF_P_/CLK is 0.396 ns from the mean of 2.288 ns, limit 0.300 ns

The always-on clock gates are copied for each zone and 400 um square their
registers stand in. In the SRAM column one square holds the channels above
two transmit SRAMs, and the tree builder drove that flop, in the channel
above ``u_ram1``, from a leaf in the channel below it, so the leaf's wire
went round the SRAM. The gates in the SRAM column are now copied for each
channel between the SRAMs (0759f25). Run 25d, that flow on a working copy,
gave 0.258 ns in the clock report, and run 25e is the release run.

Release run
-----------

Run 25e is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 0759f25 beside the locked limits, with an empty build
folder and home folder. It built the layout from synthesis to GDS at 6.4 ns,
ran the sign-off command for ``rtmr_g156`` (156.25 MHz) and then ``rtmr``
(137.5 MHz) on the same layout, each with ``--record``, and every project
script. It took 2 hours 9 minutes 46 s of wall time on 8 threads, of which
the layout took about 7 minutes and each sign-off about 55 (``drc`` most of
it, slower than in run 24a's 24 minutes on this machine). ``make views
THREADS=8`` then ran on the same checkout.

Sign-off::

   SIGNOFF PASS rtmr_g156: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   setup/fec/slow_1p08V_125C 0.21735 ns (at least 0), u_rx/offset[5]$_DFFE_PP0P_/Q to u_rx/aligned[0]$_DFF_P_/D
   hold/shift/fast_1p32V_m40C 0.06486 ns (at least 0), scan_in[15] to u_bc_rst/stage2$_DFF_PN0_/SCD
   recovery/fec/slow_1p08V_125C 2.0397 ns (at least 0), u_tx_rst/stage2$_DFF_PN0_/Q to u_tx/tx_data[14]$_DFFE_PP0P_/RESET_B

The three lines are ``rtmr_g156``'s. ``rtmr`` gives +1.0639 ns of setup on
the same path, the same hold and +2.8862 ns of recovery. The worst setup
path is the receive unit's sync search, as in release 3.0, and 0.222 ns
worse than there. Its cells moved with the new placement, and the path
keeps 3.4% of the period.

The project's scripts::

   PASS aon_signal_wires: 15170 always-on signal nets; wired over the fence: none
   PASS spares:distance:VDD_FEC: farthest cell 523.81 um from a group on its rail ...
   PASS spares:distance:VDD: farthest cell 515.41 um from a group on its rail ...
   PASS spares:status: 29 STATUS cells, 12 bc_clk spare flops; farthest fifth flop 100.20 um ...
   PASS: 32 chains shift in fec_on, fec_off (6 s)
   PASS: status_reset
   PASS: bc_stopped
   PASS: fill_gap
   PASS idle power: ... ratio 11.0% (limit 15%), core period 7.2727 ns, typical corner, 76 s
   PASS idle power: ... ratio 10.9% (limit 15%), core period 6.4 ns, typical corner, 67 s
   PASS clock report: utilization 46.69% (limit 47%); largest offset from the mean arrival 0.258 ns at core_clk all slow (limit 0.300 ns); SRAM clock offsets 0.240 to 0.534 ns at slow, ...
   PASS reset report: 6 rows, 4 s

``make views`` took 7 minutes 3 s and passed at both grades::

   PASS views
   PASS abstract: 327 pins and taps with 992 lines of direction, use and shape, and the size equal
   Timing at slow in fec mode: setup 0.235 ns, hold 0.174 ns
   Timing at slow in fec mode: setup 1.081 ns, hold 0.174 ns

The models' worst setup at the slow corner is 18 ps and 17 ps better than
sign-off's at 6.4 and 7.2727 ns, where run 24a's equalled it. The cause was
not traced.

Before and after
----------------

Release 2.0's figures are those of run 19c (record 019) and release 3.0's
those of run 24a (record 024).

============================= ========== ========== ========== ========== ==========
figure                        2.0        3.0 at     3.0 at     3.1 at     3.1 at
                                         137.5 MHz  156.25 MHz 137.5 MHz  156.25 MHz
============================= ========== ========== ========== ========== ==========
setup, slow (ns)              +0.410     +1.285     +0.439     +1.064     +0.217
hold, fast (ns)               +0.076     +0.093     +0.093     +0.065     +0.065
recovery, functional (ns)     +2.607     +3.758     +2.912     +2.886     +2.040
recovery, shift (ns)          +2.001     +1.633     +1.633     +1.688     +1.688
power, workload, typ (mW)     63.15      63.24      71.07      63.71      71.60
IR drop VDD (%)               0.64       0.74       0.83       0.74       0.83
IR drop VDD_FEC (%)           1.06       1.07       1.20       0.96       1.08
IR drop VSS (%)               0.99       0.95       1.07       0.96       1.07
idle power ratio              10.7%      10.7%      10.6%      11.0%      10.9%
cells synthesized             43,780     43,714     43,714     43,882     43,882
cells placed, without fill    53,315     52,619     52,619     52,621     52,621
utilization                   46.80%     46.73%     46.73%     46.69%     46.69%
spare cells                   428        428        428        432        432
fifth STATUS spare flop (um)  720        720        720        100.2      100.2
SRAM clock offset, slow (ns)  none       0.308 to   0.308 to   0.240 to   0.240 to
                                         0.546      0.546      0.534      0.534
clock report, largest offset  0.159      0.240      0.240      0.258      0.258
(ns)
============================= ========== ========== ========== ========== ==========

The hold figure fell from +0.093 to +0.065 ns and the setup at 6.4 ns from
+0.439 to +0.217 ns with the new placement, both still met. The fifth
STATUS flop of release 2.0 is run 19c's figure, and release 3.0's a probe's
on run 24a's layout.

Not checked: the GDS files of two runs were not compared. The STATUS
core-reset test runs at one period on the final netlist.
