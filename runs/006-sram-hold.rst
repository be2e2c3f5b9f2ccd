Hold at the SRAM inputs
=======================

With the scan outputs gated by ``test_mode`` next to their ports (commit
82418af), the flow was run again from the floorplan and sign-off's timing
groups on its result. Hold failed by 3 ps at the fast corner, in every mode,
at a BIST data input of a transmit SRAM::

   fail hold/fec/fast_1p32V_m40C: -0.002915 ns (at least 0), u_txbuf/u_bist_a/write_data$_DFF_PP0_/Q
        to u_txbuf/u_ram0/u_macro/A_BIST_DIN[0]; 2 of 14983 endpoints miss, by 0.005749 ns in all

The path already held two hold buffers. The flow repairs hold to 0.1 ns on
estimated wires, and the SRAM's long hold time leaves little room for the
difference that extraction makes: in the run before, the tightest SRAM input
(``B_ADDR[3]`` of lane 1's delay SRAM) kept only 46 ps. The flow now puts a
hold uncertainty of 0.15 ns on the SRAMs' 40 clock pins in both of its
timing modes, 0.1 ns over the clocks' own, so that the repairs keep 0.2 ns
at every SRAM input and 0.1 ns elsewhere. The uncertainty stays in the
flow's written constraints and not in the project's.

================================== ============ ============
figure (all modes, worst corner)   before       after
================================== ============ ============
setup slack                        not kept     +0.770 ns
hold slack                         -0.003 ns    +0.076 ns
tightest SRAM input, fast corner   -0.003 ns    +0.107 ns
hold buffers after the tree        550          617
port register spread               not kept     0.19 ns
utilization                        44.3%        44.6%
================================== ============ ============

The worst hold is now a scan-shift path at the fast corner, and the worst
setup path at the slow corner runs from the core reset synchronizer into the
transmit-buffer BIST, as before.

Sign-off's layout groups passed again on the new layout: placement, macros,
grid, routing (no marker) and antenna, with 53,822 cells of 920,483 um2 and
3.41 m of signal wire. The floorplan check passed all 53 items.
