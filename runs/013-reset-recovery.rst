Core reset recovery
===================

The release layout of commit 322671e failed sign-off's timing at the slow
corner in three groups::

   fail recovery/{fec,bypass,mbist}/slow_1p08V_125C: -2.2144 ns, u_core_rst/stage2$_DFF_PN0_/Q to u_rx/position[4]$_DFF_PP0_/RESET_B; 12 of 2449 endpoints miss, by 19.04 ns in all
   fail setup/{fec,bypass,mbist}/slow_1p08V_125C: -0.82956 ns, u_core_rst/stage2$_DFF_PN0_/Q to u_core_cfg/u_capture_gate/u_cell/GATE; 1 endpoint
   fail slew/*/slow_1p08V_125C: u_bc/u_far_ram/u_macro/A_DIN[11] 0.747 ns (at most 0.5952)

Cause
-----

The placer put the core reset synchronizer at the fence's north-east
corner, at (1700, 1202), because most of its 600 loads stand in the column
east of the fence. The receive unit's 70 reset loads are in the west zone,
so the reset went along the north strip, down the west zone, into the south
channel and back, about 11 mm through 78 buffers, and reached
``u_rx/position[4]`` 8.9 ns after the synchronizer's output. Two of those
buffers were added at the fence's corners when the always-on nets were routed
again before detailed routing, after the last timing repair.

Fix
---

The floorplan now fences ``u_core_rst`` in a small region of the west zone
beside the clock and reset pins (x 55 to 145 um, 80 um high at mid-height).
The reset tree then grows from the west, and the receive unit's resets are
near its root. The layout was built from the RTL with ``make final
FLOW_DIR=build/resetfix/flow THREADS=8``, and the floorplan check of the
final layout passes 56 of 56.

======================================= ============= =============
figure                                  322671e       this change
======================================= ============= =============
worst recovery, slow corner             -2.214 ns     +0.085 ns
recovery endpoints that miss            12            0
worst setup slack, all modes            -0.830 ns     +0.085 ns
worst hold slack, all modes             met           +0.066 ns
slew at ``u_far_ram`` ``A_DIN[11]``     0.747 ns      within limit
sign-off slack and electrical groups    fail          84 and 37 pass
======================================= ============= =============

The worst late check is still the reset to ``u_rx/position[6]``, with
+0.085 ns. The synchronizer's clock arrives at 2.82 ns, no earlier than at
the north-east corner, because the west zone hangs on a deep branch of the
tree. The test-mode reset mux behind it was left in the north fence by the
vote on unnamed logic, at the strip's west end, so the reset still turns
north before it reaches the receive unit. Fencing that mux with the
synchronizer is the next step if this margin shrinks.

A repair of slew and setup after the corner buffers of the second routing
pass was tried and dropped. It removed buffers whose nets still had guides,
and the guides could no longer be read back. The slew miss went away without
it, and its cause was not traced.

Not run: sign-off's clock, layout, drc and lvs groups, and the project's
clock report and supply trace.
