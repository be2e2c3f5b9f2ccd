Closure: the clock tree, the STATUS crossing and the whole sign-off
=====================================================================

Record 014 left one item open: the project's clock report, which holds every
register to 0.300 ns from its domain's mean arrival, found the always-on
``core_clk`` registers of the receive unit 0.434 ns from that mean at the
slow corner. This record covers the changes that closed it, the faults that
a reading of the hand-off found beside it (design review R20 to R25), and
the whole run of ``make signoff`` on a clean checkout of commit acc0f1a that
passed with every project script.

Changes
-------

Clock tree and layout, each judged on the flow's final report at 8 threads
before it was committed:

- The clock gates are split by zone and by 400 um square, so that no gate
  drives registers on both sides of the FEC fence or across the die; the
  north strip has a tap of its own on the trunk, and the tree's drivers are
  upsized where their slew was high (commit aadba96). The flow then repairs
  slew and capacitance again after the split (0c07ea8).
- The clock report holds every clock and domain (``core_clk`` always-on and
  FEC, ``tx_clk``, ``bc_clk``, ``tck``) to the same 0.300 ns at the slow and
  fast corners (5c1d102).
- Each clock gate is kept in its zone's fence, and the flow balances the
  branches against the registers behind the trunk, first the west zone and
  the north strip, then the FEC side, by delay buffers at the branch roots
  (9abc2db, 87eaa68). The scan enable tree is kept out of the repair that
  follows the gate split, which had broken its leaves for the library's
  fanout of 8 (87eaa68).
- The test-mode reset mux behind the core reset synchronizer is fenced with
  it in the west zone (2406c80), and repair cells that the router's repair
  placed just outside a unit fence are taken into it (cfe1e3f).
- Slew and capacitance are repaired once more before detailed routing, and
  each SRAM output whose net runs more than 200 um is buffered at its pin
  (acc0f1a).

RTL, each with its reason in its commit:

- STATUS carries the power state as a held copy qualified by a synchronized
  toggle, as the counter snapshots are (04d0761, review R21).
- The configuration reload request is a level, so that a core or tx reset
  shorter than the synchronizer still reloads (2062011, R24).
- Each counter unit's snapshot takes the bc reset as its source reset
  (7416745, R25).

Constraints: in ``shift`` each scan port is timed against the clock of its
chain (ae8e58d, R22), and the case values are set before the port budgets
are resolved (50f3e19).

Trial runs
----------

Two whole runs of ``make signoff`` on clean checkouts came before the
passing one. Only their verdicts and failing lines were kept:

- 7357dc2: the ``electrical`` check failed on a clock gate's scan enable
  pin at 3.3 ns of slew, where the repair after the gate split had broken
  up the scan enable tree.
- 1be68b2: the ``electrical`` check failed on SRAM input pins at 0.70 ns
  against 0.60 ns, driven by repair buffers that stood outside the north
  fence. The clock report passed there at 0.285 ns.

Clock insertion and skew
------------------------

The project's clock report (``make owncheck``) on the final layout, with its
own extraction: mean arrival at the registers (insertion delay) and the
largest offset of a register from that mean, in ns. Before is commit 615c614
(record 014), after is acc0f1a. The register spread (latest less earliest)
was not kept for 615c614, nor the fast corner of each ``core_clk`` domain.

=========================== ================= ================= ==========
clock, domain, corner       615c614           acc0f1a           acc0f1a
                            mean / offset     mean / offset     spread
=========================== ================= ================= ==========
core_clk all, slow          2.452 / 0.434     2.267 / 0.131     0.255
core_clk FEC, slow          2.422 / 0.104     2.262 / 0.134     0.250
core_clk always-on, slow    2.547 / 0.339     2.283 / 0.140     0.255
core_clk all, fast          1.100 / 0.245     1.013 / 0.099     0.166
core_clk FEC, fast          not kept          1.009 / 0.071     0.133
core_clk always-on, fast    not kept          1.024 / 0.110     0.162
tx_clk, slow                0.894 / 0.143     0.932 / 0.123     0.201
tx_clk, fast                0.419 / 0.060     0.414 / 0.056     0.091
bc_clk, slow                0.877 / 0.259     0.890 / 0.086     0.170
bc_clk, fast                0.394 / 0.125     0.397 / 0.040     0.074
tck, slow                   0.620 / 0.012     0.590 / 0.009     0.017
tck, fast                   0.278 / 0.005     0.269 / 0.004     0.007
=========================== ================= ================= ==========

The report's limit is 0.300 ns at every row; the worst row is now
``core_clk`` always-on at the slow corner, 0.140 ns. The ten SRAMs' clock
pins arrive 2.243 to 2.334 ns at the slow corner. Sign-off's own port-skew
figure, the port registers' largest offset from the mean, fell from 0.367 ns
to 0.155 ns for ``core_clk`` in ``fec`` (limit 0.5 ns) and from 0.446 ns to
0.155 ns in ``shift`` (limit 1.2 ns).

Sign-off, before and after
--------------------------

=================================== ============ ============
figure                              615c614      acc0f1a
=================================== ============ ============
sign-off checks failed              0            0
project scripts failed              1            0
worst setup, slow (ns)              +0.684       +0.506
worst hold, fast (ns)               +0.091       +0.061
core reset recovery, slow (ns)      +2.228       +1.092
port skew core_clk, fec (ns)        0.367        0.155
utilization                         46.7%        46.6%
idle power                          10.6%        10.3%
IR drop VDD, VDD_FEC, VSS           0.76, 1.07,  0.74, 0.98,
                                    0.90%        0.95%
cells synthesized                   43,729       43,642
=================================== ============ ============

The core reset recovery figure is sign-off's, at the slow corner in ``fec``,
from ``u_core_rst/stage2`` to ``u_rx/emitting`` (to
``u_rx/emit_position[0]`` in 615c614); the flow's own report had read
+0.085 ns on this path at commit 7ec10b1. The reset now runs from the test-mode mux through a chain of 30 buffers
that the timing repair strung (``rebuffer*``, ``load_slew*``, ``fanout*``),
5.2 ns of the path, which costs it 1.1 ns against 615c614; it still keeps
more slack than the worst setup path. The
worst setup path is an SRAM read into the transmit buffer
(``u_txbuf/u_ram1`` ``B_DOUT[4]`` to ``u_txbuf/rd_word[12]``).

The passing run
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
acc0f1a took 38 minutes 41 s of wall time on 8 threads, with a CI run on
the same machine for 8 minutes of it; sign-off's DRC group reported
2,068 s, with a peak
of 6.0 GB, and wrote ``runs/signoff.csv``::

   SIGNOFF PASS rtmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts on the same layout::

   PASS: 32 chains shift in fec_on, fec_off (9 s)
   PASS: bypass bit-exact with 100 FEC outputs unknown, no output unknown after reset (4 s)
   PASS: no control output unknown after reset (2 s)
   PASS idle power: standard-cell power (SRAM macros left out) with fill 6.496 mW, workload 62.827 mW,
        ratio 10.3% (limit 15%), typical corner, 47 s
   PASS supply trace: 0 of 365992 supply pins not reached, 0 of 20455 crossings below the expected array,
        0 pins on the wrong rail, 0 VDD vias in the FEC region, 0 VDD_FEC shapes outside the region and
        north strip (limit 0 each, 3 s)
   PASS clock report: utilization 46.61% (limit 47%); largest offset from the mean arrival 0.140 ns
        at core_clk always-on slow (limit 0.300 ns), 5 s

``make check-final`` passed every floorplan, domain and scan item on the
final layout. Sign-off's mutant draw kept four survivors: 11
(``u_core_cfg.loaded`` stuck at 1), 15 (a syndrome clock gate's enable
stuck at 1), 99 (a stage-busy term) and 108 (``u_regs.core_pending`` never
reset). The unit tests ``fec_clocks`` and ``bypass_path`` catch 15 and the
bypass valid mutant; the sign-off bench cannot see inside the block, so the
draw still counts them. Survivor 99 was shown to change no output
(design review R23), and 11 and 108 change no behaviour that the
specification states.

Worst endpoints
---------------

The three worst endpoints of each check in each mode at the slow and fast
corners of the passing run, from sign-off's timing reports
(``build/signoff/rtmr/timing/MODE/CORNER/sta.tsv``), slack in ns. Setup
includes the output ports' checks and hold the output ports' hold. The
``fec``, ``bypass`` and ``mbist`` modes share their worst endpoints. The
worst hold endpoints are scan data pins, whose hold is timed in every mode::

   fec    slow setup    +0.506 u_txbuf/rd_word[12]/D; +0.531 u_txbuf/u_bist_b/dout_q[20]/D; +0.531 u_txbuf/rd_word[55]/D
   fec    slow hold     +0.250 u_fec/stage[3][3]/SCD; +0.293 u_fec/u_bist/dout_q[35]/SCD; +0.296 u_fec/u_kes/omega[136]/SCD
   fec    slow recovery +1.092 u_rx/emitting/RESET_B; +1.092 u_rx/emit_position[0]/RESET_B; +1.093 u_rx/emit_position[1]/RESET_B
   fec    fast setup    +3.223 tx_data[1]; +3.241 tx_data[30]; +3.243 tx_data[26]
   fec    fast hold     +0.061 u_fec/u_kes/omega[136]/SCD; +0.072 u_fec/u_kes/iteration[4]/SCD; +0.074 u_fec/u_kes/lambda[166]/SCD
   fec    fast recovery +4.706 u_rx/emitting/RESET_B; +4.706 u_rx/emit_position[0]/RESET_B; +4.706 u_rx/emit_position[1]/RESET_B
   bypass slow setup    +0.506 u_txbuf/rd_word[12]/D; +0.531 u_txbuf/u_bist_b/dout_q[20]/D; +0.531 u_txbuf/rd_word[55]/D
   bypass slow hold     +0.250 u_fec/stage[3][3]/SCD; +0.293 u_fec/u_bist/dout_q[35]/SCD; +0.296 u_fec/u_kes/omega[136]/SCD
   bypass slow recovery +1.092 u_rx/emitting/RESET_B; +1.092 u_rx/emit_position[0]/RESET_B; +1.093 u_rx/emit_position[1]/RESET_B
   bypass fast setup    +3.223 tx_data[1]; +3.241 tx_data[30]; +3.243 tx_data[26]
   bypass fast hold     +0.061 u_fec/u_kes/omega[136]/SCD; +0.072 u_fec/u_kes/iteration[4]/SCD; +0.074 u_fec/u_kes/lambda[166]/SCD
   bypass fast recovery +4.706 u_rx/emitting/RESET_B; +4.706 u_rx/emit_position[0]/RESET_B; +4.706 u_rx/emit_position[1]/RESET_B
   shift  slow setup    +2.331 tdo; +10.068 u_regs/reg_rdata[0]/D; +11.131 u_regs/reg_rdata[5]/D
   shift  slow hold     +0.250 u_fec/stage[3][3]/SCD; +0.293 u_fec/u_bist/dout_q[35]/SCD; +0.296 u_fec/u_kes/omega[136]/SCD
   shift  slow recovery +1.893 u_tap/tdo/RESET_B; +16.115 u_fec/u_lane0/u_reencode/remainder[114]/RESET_B; +16.116 u_fec/u_lane0/u_reencode/remainder[124]/RESET_B
   shift  fast setup    +2.607 tdo; +17.840 u_tap/tdo/D; +18.404 u_regs/reg_rdata[0]/D
   shift  fast hold     +0.061 u_fec/u_kes/omega[136]/SCD; +0.072 u_fec/u_kes/iteration[4]/SCD; +0.074 u_fec/u_kes/lambda[166]/SCD
   shift  fast recovery +2.436 u_tap/tdo/RESET_B; +20.170 u_fec/u_lane0/u_reencode/remainder[114]/RESET_B; +20.171 u_fec/u_lane0/u_reencode/remainder[124]/RESET_B
   mbist  slow setup    +0.506 u_txbuf/rd_word[12]/D; +0.531 u_txbuf/u_bist_b/dout_q[20]/D; +0.531 u_txbuf/rd_word[55]/D
   mbist  slow hold     +0.250 u_fec/stage[3][3]/SCD; +0.293 u_fec/u_bist/dout_q[35]/SCD; +0.296 u_fec/u_kes/omega[136]/SCD
   mbist  slow recovery +1.092 u_rx/emitting/RESET_B; +1.092 u_rx/emit_position[0]/RESET_B; +1.093 u_rx/emit_position[1]/RESET_B
   mbist  fast setup    +3.223 tx_data[1]; +3.241 tx_data[30]; +3.243 tx_data[26]
   mbist  fast hold     +0.061 u_fec/u_kes/omega[136]/SCD; +0.072 u_fec/u_kes/iteration[4]/SCD; +0.074 u_fec/u_kes/lambda[166]/SCD
   mbist  fast recovery +4.706 u_rx/emitting/RESET_B; +4.706 u_rx/emit_position[0]/RESET_B; +4.706 u_rx/emit_position[1]/RESET_B

In ``shift`` the scan ports are timed on the clock of their chain at every
corner. Their worst slacks in the same run: setup into a chain from
``scan_in`` +21.18 ns (slow), out to ``scan_out`` +21.18 ns (slow); hold from
``scan_in[17]`` (a ``bc_clk`` chain) +0.331, +0.172 and +0.085 ns at the
slow, typical and fast corners, and to ``scan_out[20]`` +0.621, +0.346 and
+0.197 ns.
