Release 2.0: spare cells and reset trees
========================================

Release 2.0 is a full build of the block from its RTL. It holds release
1.1's STATUS fix in ``rtl/rtmr_regs.sv`` (design review R26 and R27), 428
spare cells in 23 groups for a later metal-only fix, and core and FEC
reset trees laid by script (*Link retimer datapath*, sections Spare cells
and Reset trees). The outline, pins and taps are those of release 1.0, and
the constraints and UPF are unchanged.

Runs
----

Run 19a is the trial layout of commit 9391f81, the fold alone with the flow
of release 1.1, in a folder of its own: 1,493,604 um2, 46.71% of the core,
which set the room for the spares. Runs 19b are the layouts of the working
copies between 4074214 and 23dd033, each on 8 threads from the same
synthesis (43,780 cells), judged by ``make check-final``, ``make
reset-report`` and the owncheck scripts; one of them also went through a
whole sign-off run, whose results were not kept, because its layout was
rebuilt under it. Run 19c is the layout of 23dd033, with the pins of
release 1.0 and the STATUS catch flop out of the chains: a whole sign-off
run with ``--record`` and every project script on it.

What failed on the way
----------------------

- **Repair rebuilt the reset trees.** With the trees left free, power
  recovery shrank their buffers (the core root buffer to ``sg13g2_buf_2``,
  the FEC entry buffer to ``sg13g2_buf_1``, the FEC root buffer removed),
  and slew and fanout repair strung chains of its own below them: the core
  reset ran through 199 buffers, 7 to 23 deep, and the FEC reset through
  188. The trees' buffers and nets are now held from repair, and the reset
  report fails on any buffer in a tree that the script did not lay, which
  it did on that layout (209 and 308 such buffers)::

     FAULT the core reset holds 209 buffers other than those laid, such as {core_reset_root_t_0 resized to sg13g2_buf_2} ...
     FAULT the fec reset holds 308 buffers other than those laid, such as {fec_reset_root_t_0 resized to sg13g2_buf_1} ...

- **Utilization.** The first spare plan (25 groups, 7,423 um2) gave 47.1%
  and failed the floorplan check. The repairs vary by about 3,000 um2
  between layouts whose inputs differ in a few cells (46.76% to 46.98% for
  spares of 5,104 to 5,267 um2), so the mixes were cut to about 5,100 um2,
  and the review's changes brought them back to 5,652 um2. The layout of
  8bde917 filled 46.99% of the core, 250 um2 below the limit; run 19c,
  with release 1.0's pins, fills 46.80%, 1,496,277 um2 against the limit of
  1,502,790 um2.
- **Sites.** The first site search moved an east FEC group between the
  delay SRAM's halo and its pin channel without end, and a group that fit
  by its site point spilled into the channel. A site must now hold the
  group's whole footprint with 8 um to spare; with 3 um, legalization still
  pushed two of the power controller's flops into the far queue SRAM's
  channel.
- **Review.** The review of the plan's sections (design review T1 to T9)
  found the power controller's spare flops on ``bc_clk``, the aligner
  without a group of three flops, the FEC groups short of XORs, and the
  trees rebuilt by repair; each was mended before run 19c. T2 is met only
  in part: in run 19c the STATUS logic at the register file's east end has
  three ``bc_clk`` spare flops within 48 um, and the fourth and fifth at
  634 and 720 um.
- **Always-on wires.** In two of the runs 19b one always-on net (a clamp's
  output near the fence's north-east corner, and a status net) was wired up
  to 0.25 um inside the FEC fence by the detailed router, and the floorplan
  check failed ``aon_signal_wires``. Run 19c has none. The cause, a track
  just inside the fence's edge beside a corner square, is not mended, so a
  later layout can show it again.
- **Record.** A whole sign-off run of the layout of 8bde917 passed every
  check but ``record``: the spare flops and the fix's registers raised the
  endpoints under exceptions from 1,054 to 1,072, beyond the 2% that the
  record allows. Run 19c is therefore a run with ``--record``, which
  renewed ``runs/signoff.csv``.
- **Pins.** That layout's pins were placed afresh by the flow, each on its
  edge and layer as planned, but only 34 of the 324 signal pins stood where
  release 1.0 has them, which the chip's floorplan would not take. The
  floorplan now places every signal pin from ``flow/pins.txt``, release
  1.0's abstract written as a table, and ``make views`` holds the abstract
  to it.
- **Scan.** The scan swap took ``u_regs/status_core_caught``, the flop that
  catches the core reset for STATUS, into a ``bc_clk`` chain, where release
  1.1 and the plan keep it out. It is now left out, and the floorplan check
  fails a layout whose chains hold it, as that layout did.

Results
-------

Run 19c, against release 1.1 (run 18a). Sign-off's slack is the worst of
each check over its mode at the corner named; the reset trees' figures are
the project's reset report, on its own extraction.

=============================================== ======================= =======================
figure                                          release 1.1             release 2.0
=============================================== ======================= =======================
cells placed, without fill                      53,206                  53,315
registers (scanned)                             7,178 (7,006)           7,211 (7,039)
spare cells, area                               none                    428, 5,652 um2
utilization                                     46.65%                  46.80%
setup, fec, bypass and mbist, slow and fast     +0.506, +3.672 ns       +0.410, +3.500 ns
setup, shift, slow and fast                     +9.288, +17.770 ns      +10.333, +18.019 ns
hold, every mode, slow and fast                 +0.250, +0.061 ns       +0.307, +0.076 ns
recovery, fec, bypass and mbist, slow and fast  +1.093, +4.706 ns       +2.607, +5.291 ns
recovery, shift, slow and fast                  +1.891, +2.435 ns       +2.001, +2.472 ns
removal, fec, bypass and mbist, slow and fast   +0.770, +0.251 ns       +0.767, +0.279 ns
removal, shift, slow and fast                   +0.323, +0.090 ns       +0.307, +0.098 ns
core reset tree: levels, buffers                29, 191 (from repair)   10, 101
FEC reset tree: levels, buffers                 14, 225 (from repair)   5, 145
core reset: spread, recovery, removal           not reported            1.557 ns, +4.080 ns,
at slow; at fast                                                        +1.280 ns; 0.713 ns,
                                                                        +5.833 ns, +0.465 ns
FEC reset: the same                             not reported            0.738 ns, +4.556 ns,
                                                                        +1.353 ns; 0.318 ns,
                                                                        +6.026 ns, +0.519 ns
static IR drop, VDD, VDD_FEC, VSS               0.74%, 0.98%, 0.95%     0.64%, 1.06%, 0.99%
workload power, typical                         62.78 mW                63.15 mW
idle power ratio                                10.4%                   10.7%
clock report, largest offset from the mean      0.142 ns                0.159 ns
floorplan check                                 56 of 56                63 of 63
=============================================== ======================= =======================

At the typical corner, which the reset report takes since e01d4be, the
core reset has a spread of 1.018 ns, recovery +5.200 ns and removal
+0.779 ns, and the FEC reset 0.476 ns, +5.491 ns and +0.812 ns, on the
same layout.

Release 1.1's tree figures are walks of its final DEF from the same roots:
repair buffered both resets there, and no project script reported them.
The layout of 8bde917, with its pins placed afresh, had +0.406 ns of
recovery in ``shift`` at the slow corner, where the reset ports reach the
registers through the test-mode choice and the whole tree against the 16 ns
input budget; with release 1.0's pins it is +2.001 ns. The worst setup path
of run 19c is in ``fec`` at the slow corner, +0.410 ns, from
``u_rx/stat_lost_block`` to ``u_core_stat/count[111]``: a status bit that
crosses from the west zone to the north strip. The timing model's own run
in ``make views`` times the same path at +0.209 ns.

The spares by zone and kind in run 19c:

================ ===== ======== ==================================================
zone             cells um2      kinds
================ ===== ======== ==================================================
FEC region       168   2,032.1  8 flops, 16 NAND2, 16 NOR2, 16 inverters, 8 BUF4,
                                8 MUX2, 16 XOR2, 16 XNOR2, 8 AOI21, 8 OAI21,
                                8 diodes, 40 tie cells
north strip      92    1,417.0  11 flops (6 ``bc_clk`` in the register file's
                                groups, 3 ``core_clk`` for the power controller,
                                2 ``bc_clk``), 3 BUF8, 2 BUF4, 3 XOR2
west zone        36    535.2    4 flops (3 for the aligner), 1 BUF8, 1 BUF4
south channel    52    723.9    5 flops (3 for the aligner), 1 BUF8, 2 BUF4
east column      32    377.4    2 flops, 2 BUF4
east SRAM column 48    566.1    3 flops on ``tx_clk``, 3 BUF4
total            428   5,651.9  33 flops, 46 NAND2, 46 NOR2, 46 inverters,
                                5 BUF8, 18 BUF4, 23 MUX2, 21 XOR2, 16 XNOR2,
                                23 AOI21, 23 OAI21, 23 diodes, 105 tie cells
================ ===== ======== ==================================================

Every always-on group also holds two NAND2, two NOR2, two inverters, a
MUX2, an AOI21, an OAI21 and a diode. The equivalence of the placed netlist
lets the 33 spare flops through by name and passes. Sign-off gives
SIGNOFF PASS with 29 checks, ``record`` renewing ``runs/signoff.csv`` and
``frozen``, ``rebuilt``, ``levels`` and ``faults`` having nothing to judge.
The STATUS core-reset test passes on the final netlist, and so do the scan shift through all 32
chains in both power states, both four-state runs, the supply trace and
``make check-floorplan-fault``, which fails the floorplan check on a copy
with one FEC spare moved to ``VDD``::

   FAIL supplies: power pins on the wrong rail: 1, such as u_fec/u_kes/spare_g1_nand2_0/VDD=VDD
   FAIL spares:supply: spares on a rail other than their zone's: 1, such as {u_fec/u_kes/spare_g1_nand2_0/VDD=VDD in zone fec}
   the floorplan check fails the FEC spare on VDD, as it must

Not run
-------

No metal-only fix was tried on this database, so the antenna check of such
a fix (S4), the clearing of ``dont_touch`` (T7) and the unchaining of a
spare flop (T8) are untried.
