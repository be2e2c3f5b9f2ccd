Sign-off timing of the routed layout
====================================

Sign-off's timing groups (slack, electrical, clocks) were run on the final
DEF, each mode at the slow, typical and fast corners with extracted
parasitics.

The first run (layout of run 3) met setup everywhere and hold in the fec,
bypass and mbist modes, but missed hold in scan shift, and 36 scan ports
had no buffer::

   fail hold/shift/slow_1p08V_125C: -1.0464 ns (at least 0), u_regs/cfg_core_toggle$_DFFE_PP0P_/Q
        to u_core_cfg/u_toggle_sync/stage1$_DFF_PP0_/D; 15 of 15042 endpoints miss, by 10.5 ns in all
   fail output_hold/shift/slow_1p08V_125C: -0.75201 ns (at least 0), u_tx_stat/snapshot[3]$_DFFE_PP0P_/Q
        to scan_out[26]; 6 of 150 endpoints miss, by 4.098 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.53116 ns (at least 0), u_tap/bist_req$_DFFE_PP0P_/Q
        to u_txbuf/u_request_sync/stage1[1]$_DFF_PP0_/D; 17 of 15042 endpoints miss, by 5.949 ns in all
   fail port_buffers: 36 ports meet logic with no buffer or pad between: scan_in[10], scan_in[15], ...

The flow repairs timing against its own constraints, which keep the
crossing exceptions of the functional modes. In shift every clock runs at
40 ns and the constraints have no exceptions, so each crossing into a
synchronizer is timed for hold between two trees of different latency
(``bc_clk`` and ``tck`` at about 0.9 ns, ``core_clk`` at 2.2 ns), and every
``scan_out`` is timed against ``core_clk``, also for the chains on
``tx_clk`` and ``bc_clk``. The flow now times scan shift as a second mode
beside its own at both corners, from the clock tree step on, so that every
repair sees both.

The scan ports meet the chains directly, because the flow buffers its ports
before global placement and the chains are stitched to the ports after it.
The clock tree step now gives each such port a buffer. In the second run six
of them were gone again, since timing repair removes a lone buffer behind an
input that it did not put in itself, and they are now kept with
``set_dont_touch``.

====================================== =============== =============== ===============
figure (all modes, worst corner)       first run       second run      third run
====================================== =============== =============== ===============
setup slack                            +0.861 ns       met             +0.452 ns
hold slack                             -1.046 ns       met             +0.017 ns
hold misses (shift, slow)              15, -10.5 ns    0               0
scan ports without a buffer            36              6               0
clock checks                           56 of 56        not kept        56 of 56
====================================== =============== =============== ===============

In the third run the worst setup path runs from the core reset synchronizer
(``u_core_rst/stage2``) to ``u_txbuf/u_bist_a/bist_men`` at the slow corner,
and the worst hold is a scan-shift path at the fast corner. The SRAM
address pins keep 46 ps of hold at the fast corner (``u_fec/u_lane1/u_delay``
port B, ``B_ADDR[3]``) against the 0.1 ns that the flow aims for on
estimated wires. The mean clock latency is 2.18 ns, the spread of the
port registers 0.27 ns, and the largest clock slew at typical 62 ps. The
second run's figures were not kept beyond its verdict.
