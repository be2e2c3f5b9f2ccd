Release 1.0: the release run
============================

Release 1.0 is commit 30c3f65, tagged ``v1.0``. Its RTL, constraints and
layout flow are those of acc0f1a, whose closure run is record 015 (run
15c); the commits between them change only documents, the records in
``runs/``, ``runs/signoff.csv`` (written by run 15c) and the empty
``signoff/pending``. This record is the
release run (run 16a): ``make signoff THREADS=8`` and then
``make views THREADS=8`` on a clean checkout of 30c3f65 with an empty build
folder, without ``--record``, so that sign-off compared its figures with
``runs/signoff.csv`` as run 15c wrote them.

Time: ``make signoff`` took 41 minutes 55 s of wall time on 8 threads with
a peak of 5.7 GB, sign-off's DRC group reporting 2,192 s, and ``make views``
2 minutes 5 s. The STATUS unit test ran beside it for about ten minutes, on
one thread.

Sign-off::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts on the same layout::

   56 passed, 0 failed   (make check-final: floorplan, domain and scan targets)
   PASS: 32 chains shift in fec_on, fec_off (5 s)
   PASS: bypass bit-exact with 100 FEC outputs unknown, no output unknown after reset (2 s)
   PASS: no control output unknown after reset (1 s)
   PASS idle power: standard-cell power (SRAM macros left out) with fill 6.496 mW, workload 62.827 mW,
        ratio 10.3% (limit 15%), typical corner, 43 s
   PASS supply trace: 0 of 365992 supply pins not reached, 0 of 20455 crossings below the expected array,
        0 pins on the wrong rail, 0 VDD vias in the FEC region, 0 VDD_FEC shapes outside the region and
        north strip (limit 0 each, 3 s)
   PASS clock report: utilization 46.61% (limit 47%); largest offset from the mean arrival 0.140 ns
        at core_clk always-on slow (limit 0.300 ns), 4 s

The views' read-back check::

   GDS rtmr.gds: 64.5 MB, top cell rtmr found, RM_IHPSG13_2P_256x16_c2_bm_bist merged, same size as the
        final layout's
   LEF rtmr.lef: 2340.48 by 1462.86 um, 324 signal pins as placed (north 154, east 85, west 85), taps VDD 4,
        VDD_FEC 4, VSS 6 on TopMetal2, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 obstructed over the
        block, TopMetal2 over 91 grid shapes in 9 rectangles
   Liberty rtmr_slow.lib: 324 pins against 324 in the abstract, 553 arc sets, 50 pins without an arc
        (scan_out, scan_en, test_mode, reg_wdata[31:16])
   Liberty rtmr_typ.lib: (the same)
   Liberty rtmr_fast.lib: (the same)
   Liberty clock-to-output tx_clk to tx_data[0] with 20 fF: 1.007 ns slow, 0.599 ns typical, 0.363 ns fast
   Netlist rtmr.v: 324 ports against 324 in the abstract, 32 chains from scan_in to scan_out through 7003
        of 7003 scan flops, longest 226
   UPF rtmr.upf: supply ports VDD VDD_FEC VSS against the abstract's VDD VDD_FEC VSS, FEC domain u_fec
        with 37111 cells in the netlist, clamps by ISO_FEC_OUT
   SPEF rtmr_slow.spef: 53536 nets, capacitance unit 1.12 PF, wires as rtmr_typ.spef but for that unit
   SPEF rtmr_typ.spef: 53536 nets, capacitance unit 1 PF, wires as the reference
   SPEF rtmr_fast.spef: 53536 nets, capacitance unit 0.88 PF, wires as rtmr_typ.spef but for that unit
   SDC rtmr_fec.sdc: stands alone, delays at 165 inputs and 150 outputs as the source gives them
        (0 differ), 5 asynchronous inputs bounded
   SDC rtmr_bypass.sdc: (the same)
   SDC rtmr_shift.sdc: stands alone, delays at 170 inputs and 150 outputs as the source gives them
        (0 differ), 0 asynchronous inputs bounded
   SDC rtmr_mbist.sdc: (as fec)
   IR ir/drop.txt: VDD 0.74%, VDD_FEC 0.98%, VSS 0.95% at the workload's power, against 1.6%, which is
        the specification's 2% at 1.25 times that power
   Supply trace supply_trace.txt: PASS supply trace: 0 of 365992 supply pins not reached, ...
   PASS views

Each mode's SDC was also read back alone in a fresh session: 2,630 facts
in ``fec`` and ``bypass``, 2,611 in ``shift`` and 2,629 in ``mbist``, none
missing or added, and the slack at every endpoint (30,412 to 30,558 a mode)
equal to that of the source constraints.

Repeatability: the synthesized netlist, the final DEF and the final
netlist of this run are byte for byte those of run 15c (same MD5 sums), and
the worst three setup, hold and recovery endpoints of every mode at the
slow and fast corners, listed in record 015, are the same with the same
slack. Every figure of run 15c therefore stands for the release, and the
README's figures are this run's.

The release bars
----------------

``signoff run signoff/rtmr.toml -j 8 --release --out build/signoff/release``
then ran on the same checkout and layout, in 17 minutes 36 s, with a CI run
of ``.ci/run`` on a clone of the main line beside it for its first
9 minutes::

   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC group ran the kit's main decks but not the kit's extra rules, and
said so (``note: the kit's extra rules were not run: this is a release of
over 10,000 cells``), which is why it took 790 s against the 2,192 s of the
run above. The run of ``make signoff`` above did run the extra rules, six
decks, and passed them.
