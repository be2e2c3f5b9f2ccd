Whole sign-off runs to the signed-off layout
============================================

Three more whole runs of ``make signoff`` followed record 012, each on a clean
checkout, with ``--record``.

Commit 322671e (tap jumpers 28 um, the idle-power clock gates and the layout
of records 007 to 010) cleared DRC, gate simulation, idle power (10.0%) and
the supply trace, and failed timing::

   fail recovery/fec/slow_1p08V_125C: -2.2144 ns (at least 0), u_core_rst/stage2$_DFF_PN0_/Q
        to u_rx/position[4]$_DFF_PP0_/RESET_B; 12 of 2449 endpoints miss, by 19.04 ns in all
   fail setup/fec/slow_1p08V_125C: -0.82956 ns (at least 0), u_core_rst/stage2$_DFF_PN0_/Q
        to u_core_cfg/u_capture_gate/u_cell/GATE; 1 of 15065 endpoints miss
   fail slew/fec/slow_1p08V_125C: 1 pins over; worst u_bc/u_far_ram/u_macro/A_DIN[11] 0.747 ns (at most 0.5952)
   fail port_skew/fec/slow_1p08V_125C/core_clk: 0.55549 ns (at most 0.5), u_core_cfg/data[6]$_DFF_PP1_/CLK
        at 3.248, mean 2.692; 1 of 92 port registers over

Record 013 gives the recovery cause and its fix (the core reset
synchronizer fenced in the west zone, commit 03ef364). The run of commit
7ec10b1 then passed 28 checks and failed only the port skew, now at
``u_core_cfg/data[4]``, 0.544 ns from the mean arrival against 0.5 ns, and
the project's clock report named the same registers (0.546 ns against its
0.300 ns). They sit behind the capture clock gate that the idle-power work
gave each configuration copy, and that gate's reset term was also the slowest
setup path. The copies now load by an enable (commit 615c614); they held
0.03 mW of the fill power, so the idle ratio hardly moves.

=============================== ============ ============ ============
figure                          322671e      7ec10b1      615c614
=============================== ============ ============ ============
sign-off checks failed          3            1            0             
worst setup or recovery (ns)    -2.214       +0.085       +0.684
worst hold (ns)                 +0.060       +0.066       +0.091
port skew, core_clk (ns)        0.555        0.544        0.367
DRC markers                     0            0            0
utilization                     46.9%        46.6%        46.7%
idle power                      10.0%        10.0%        10.6%
=============================== ============ ============ ============

The figures of 615c614 are taken from that run's report: setup at the slow
corner (recovery's worst was +0.850 ns, on the tx reset), hold at the fast
corner, and the port skew of the fec mode (0.446 ns in shift, whose limit
is 1.2 ns).

The run of commit 615c614 gave ``SIGNOFF PASS rtmr: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` in 34 minutes on 10
threads, DRC being 30 of them, and wrote ``runs/signoff.csv``. The project's
scripts on the same layout::

   PASS: 32 chains shift in fec_on, fec_off
   PASS: bypass bit-exact with 100 FEC outputs unknown, no output unknown after reset
   PASS: no control output unknown after reset
   PASS idle power: ... with fill 6.722 mW, workload 63.684 mW, ratio 10.6% (limit 15%), typical corner
   PASS supply trace: 0 of 366566 supply pins not reached, 0 of 20455 crossings below the expected array
   FAIL clock report: utilization 46.71% (limit 47%); largest offset from the mean arrival 0.434 ns
        at core_clk all slow (limit 0.300 ns), 2 faults
   FAULT core_clk all at slow: u_rx/sync_seen[16]$_DFF_PP0_/CLK is 0.434 ns from the mean of 2.452 ns

The clock report's limit is the project's own: sign-off's rule for port
registers (2% of the period or 300 ps, and 500 ps with macros) applied to
every register. Sign-off's clocks check passes with the port registers at
0.446 ns. The late registers are the receive unit's hunt registers behind
their clock gates, whose branch of the core_clk tree is deep. Placing those
gates by the trunk's west end, as the reset synchronizer now is, is the
next step; it was not tried, so the item stands in ``signoff/pending``.
