Release 3.0: the sign-off run
=============================

Run 24a is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 744c9da beside the locked limits, with an empty build
folder. It built the layout from synthesis to GDS at 6.4 ns, ran the
sign-off command for ``rtmr_g156`` (156.25 MHz) and then ``rtmr`` (137.5
MHz) on the same layout, each with ``--record``, and every project script.
It took 51 minutes 38 s of wall time on 8 threads, of which the layout took
about 3 minutes and each sign-off about 24 (``drc`` alone about 23).
``make views THREADS=8`` then ran on commit 96cb729, which changes only the
views' rule so that both grades get their own views, in 3 minutes 27 s.

An earlier run of the same flow on commit b9e2d3c had failed one check at
both grades, ``crossings``, on the six ``bc_clk`` flops whose reset the core
and tx reset states gate (design review X8): their entry had stayed in
release 2.1's ECO configuration. 848528d moved it into
``signoff/rtmr_common.toml``, and its layout is byte for byte the same.

Sign-off::

   PASS  crossings    25 of 25 items passed, 167 s
   PASS  slack        84 of 84 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1418 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtmr_g156: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   setup/fec/slow_1p08V_125C 0.43898 ns (at least 0), u_rx/sync_seen[62]$_DFF_PP0_/Q to u_rx/offset[0]$_DFFE_PP0P_/D
   hold/fec/fast_1p32V_m40C 0.092779 ns (at least 0), u_fec/u_lane0/in_q[6]$_DFF_P_/Q to u_fec/u_lane0/g_delay_line.stage[5][8]$_DFF_P_/SC
   recovery/fec/slow_1p08V_125C 2.9117 ns (at least 0), u_tx_rst/stage2$_DFF_PN0_/Q to u_tx_stat/count[31]$_DFF_PP0_/RESET_B

The three lines are ``rtmr_g156``'s. ``rtmr`` gives +1.2855 ns
of setup on the same path, the same hold and +3.7582 ns of recovery. The
worst setup path of both grades is the receive unit's sync search, not an
SRAM read.

The project's scripts::

   PASS utilization: 46.7% of the core in cells and macros, limit 47.0%
   PASS aon_signal_wires: 15057 always-on signal nets; wired over the fence: none
   PASS spares:distance:VDD_FEC: farthest cell 530.20 um from a group on its rail ...
   PASS spares:distance:VDD: farthest cell 542.74 um from a group on its rail ...
   PASS: 32 chains shift in fec_on, fec_off (3 s)
   PASS: status_reset
   PASS: bc_stopped
   PASS: fill_gap
   PASS idle power: ... ratio 10.7% (limit 15%), core period 7.2727 ns, typical corner, 23 s
   PASS idle power: ... ratio 10.6% (limit 15%), core period 6.4 ns, typical corner, 18 s
   PASS clock report: utilization 46.73% (limit 47%); largest offset from the mean arrival 0.240 ns at tx_clk all slow (limit 0.300 ns); SRAM clock offsets 0.308 to 0.546 ns at slow, 0.205 to 0.320 ns at typ, 0.138 to 0.204 ns at fast, 3 s
   PASS reset report: 6 rows, 2 s
   PASS views
   PASS abstract: 327 pins and taps with 992 lines of direction, use and shape, and the size equal
   Timing at slow in fec mode: setup 0.439 ns, hold 0.205 ns

The reset report ran at both grades. The slowest reset release is the FEC
tree's at 4.969 ns (slow), with a recovery of 3.109 ns at 6.4 ns and 3.955
ns at 7.2727 ns. The views' models give the same worst setup as sign-off at
each grade (+0.439 and +1.285 ns).

Before and after
----------------

Release 2.0's figures are those of run 19c (record 019) at 137.5 MHz.

============================= ================ ================ ================
figure                        release 2.0      3.0 at 137.5 MHz 3.0 at 156.25 MHz
============================= ================ ================ ================
setup, slow (ns)              +0.410           +1.285           +0.439
hold, fast (ns)               +0.076           +0.093           +0.093
recovery, functional (ns)     +2.607           +3.758           +2.912
recovery, shift (ns)          +2.001           +1.633           +1.633
power, workload, typ (mW)     63.15            63.24            71.07
IR drop VDD / VDD_FEC / VSS   0.64 / 1.06 /    0.74 / 1.07 /    0.83 / 1.20 /
(%)                           0.99             0.95             1.07
idle power ratio              10.7%            10.7%            10.6%
cells synthesized             43,780           43,714           43,714
cells placed, without fill    53,315           52,619           52,619
utilization                   46.80%           46.73%           46.73%
SRAM clock offset, slow (ns)  none             0.308 to 0.546   0.308 to 0.546
clock report, largest offset  0.159            0.240            0.240
(ns)
============================= ================ ================ ================

Release 3.0's setup at 137.5 MHz is 0.875 ns better than release 2.0's, since
the layout was built for 6.4 ns. The largest clock offset grew from 0.159 to
0.240 ns with the SRAM offset buffers and the FEC root gate's new drive,
within the project's 0.300 ns.

Not checked in this run: the latency corner case that the review of the RTL
found (at ``LATENCY`` 20, read level 26 and a ``tx_clk`` edge inside the
crossing delay, up to 240.05 to 240.08 cycles), which no bench or unit test of
this commit reaches. The STATUS core-reset test ran at 7.2727 ns only. GDS
files of two runs were not compared.
