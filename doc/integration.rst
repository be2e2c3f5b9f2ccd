Link retimer integration
========================

The retimer sits in the chip between the two link PHYs. The upstream PHY, on
the west side, delivers the recovered clock and the received words. The
downstream PHY, on the east side, takes the transmitted words on the local
transmit clock. The back channel runs the other way, from the far end on the
east side to the near end on the west side. The register port, the supply
switch handshake, the test access and all supply taps are on the north edge,
and the south edge has no pins. The block is flat and is handed over as one
hard macro with its own power grid. Its outline is the die of *Link retimer
datapath*, section Floorplan, 1.6 times as wide as it is tall.

The main line builds release 4.4, which runs at 137.5 MHz or at 156.25 MHz
on one layout in release 4.0's outline (section Releases). Its layout
figures in sections Releases and Supplies come from the sign-off run of
commit 32fe0b3 at both grades (run 37c, record 037) and the project's
scripts on the same layout, release 4.3's from run 36a (record 036),
release 4.2's from run 34a (record 034),
release 4.1's from run 32a (record 032),
release 4.0's from run 29a (record 029) and
its power and drop under sustained traffic from run 30a (record 030),
release 3.1's from run 25e (record 025) and release 3.0's from run 24a
(record 024). Where a later section gives the figures of an earlier
release, it names its run. The other figures that a layout run can change,
in the sections Clocks and port budgets, Resets, Scan test and Spare cells,
come from the sign-off run of release 2.0 recorded in *Layout runs* (run
19c, record 019). Release 2.1, the metal-only ECO built on it, has the same
figures unless a section says otherwise (run 21a, record 021). They are
read from its final DEF, its sign-off reports and the output of the
project's scripts on the same layout. Releases 1.0 to 3.1 have release 1.0's outline, pins and taps.
Releases 4.0 to 4.4 keep each edge's pins in release 1.0's order, spread
over their own edges (section Pins).

Releases
--------

Release 4.4 is release 4.3 with its TopMetal2 tie straps 6 um apart. At
each of the three lane-band boundaries of the FEC region the ``VDD_FEC``
and ``VSS`` tie straps, 10 um wide, stood 4 um apart, which breaks kit rule
TM2.bR (5 um beside a line wider than 5 um over a run of more than 50 um).
Each strap moved 1 um away from its boundary with its cuts, on the routed
layout, so the cells, the wires and the netlist are release 4.3's.

================= ===================================================================
view              release 4.4 against release 4.3
================= ===================================================================
abstract          the same outline, pins and taps; the TopMetal2 obstructions over
                  the tie straps now span y 363.11 to 373.11 and 379.11 to 389.11
                  um, 625.82 to 635.82 and 641.82 to 651.82 um, and 888.53 to
                  898.53 and 904.53 to 914.53 um, each from x 150.24 to 1,656.96 um
                  (1 um further from each boundary)
netlist, timing   the same netlist and the same timing figures at both grades
power, IR drop    the same power and currents. Worst static drop at 156.25 MHz:
                  ``VDD`` 0.69%, ``VDD_FEC`` 0.81%, ``VSS`` 0.83% (0.61%, 0.71%
                  and 0.73% at 137.5 MHz), against the limit of 1.6% (0.69%,
                  0.81%, 0.82%; 0.61%, 0.71%, 0.72%)
================= ===================================================================

Release 4.3 is release 4.2 with its receive hunt repaired. The hunt follows
two candidates, so a data word that carries the sync pattern in every
block, or a single false match, no longer keeps or delays lock, as *Link
retimer datapath*, section Receive alignment and lock, states with its
limits. Nothing else changes at the ports. The layout gains a timing ECO
stage on the routed database, which buffered the receive unit's shifter.

================= ===================================================================
view              release 4.3 against release 4.2
================= ===================================================================
abstract          the same outline, pins and taps (``flow/pins.txt``), as ``make
                  views`` compares them at both grades
netlist           40,351 cells synthesized, 49,107 placed without fill (40,058 and
                  48,647)
timing            sign-off's worst setup slack is 0.352 ns at 156.25 MHz and 1.199 ns
                  at 137.5 MHz, hold 0.060 ns, in all four modes at every corner
                  (0.319, 1.165 and 0.080 ns)
utilization       46.97% (1,445,691 um2) of the same core (46.79%, 1,439,902 um2)
power, IR drop    under sustained traffic 125.59 mW at 156.25 MHz and 110.61 mW at
                  137.5 MHz (124.89 and 110.00 mW). Worst static drop at 156.25
                  MHz: ``VDD`` 0.69%, ``VDD_FEC`` 0.81%, ``VSS`` 0.82% (0.61%,
                  0.71% and 0.72% at 137.5 MHz), against the limit of 1.6%
idle power        11.5% of the workload at 156.25 MHz and 11.6% at 137.5 MHz,
                  against 15% (11.2% and 11.3%)
clocks            ``core_clk`` registers up to 0.272 ns from their mean arrival at
                  the slow corner, within the project's own 0.300 ns; SRAM clock
                  offsets 0.300 to 0.487 ns at the slow corner (0.340 ns; 0.233 to
                  0.480 ns)
================= ===================================================================

Release 4.2 is release 4.1 with seven faults of its RTL repaired. What you
see at the ports changes in these cases, as *Link retimer interface*
states them:

- A stop of ``tx_clk`` alone gives one slip at the restart and then whole,
  bit-exact blocks. The write side watches ``tx_clk`` through a new
  ``tx_clk`` to ``core_clk`` synchronizer and a stall level back.
- At the end of a local reply a closed reply behind it goes first when the
  space rule holds, and the merge may send up to 3 idle cycles while it
  fetches that reply's length word.
- A tx reset during port B's transmit-buffer BIST run no longer starts port
  B again.
- ``STATUS.snapshot_busy`` stays 0 after a core or tx reset with no
  SNAPSHOT on the way, and a counter read at the start of such a reset
  returns the last SNAPSHOT or, from the caught reset on, waits and
  returns 0.
- A second phase change inside the first sighted block no longer delays
  lock by a block.

================= ===================================================================
view              release 4.2 against release 4.1
================= ===================================================================
abstract          the same outline, pins and taps (``flow/pins.txt``), as ``make
                  views`` compares them at both grades
netlist           40,058 cells synthesized, 48,647 placed without fill (39,803 and
                  48,591)
timing            sign-off's worst setup slack is 0.319 ns at 156.25 MHz and 1.165 ns
                  at 137.5 MHz, hold 0.080 ns, in all four modes at every corner
                  (0.286, 1.133 and 0.073 ns)
utilization       46.79% (1,439,902 um2) of the same core (46.82%, 1,440,952 um2)
power, IR drop    under sustained traffic 124.89 mW at 156.25 MHz and 110.00 mW at
                  137.5 MHz (124.78 and 109.90 mW). Worst static drop at 156.25
                  MHz: ``VDD`` 0.68%, ``VDD_FEC`` 0.75%, ``VSS`` 0.85% (0.60%,
                  0.66% and 0.75% at 137.5 MHz), against the limit of 1.6%
idle power        11.2% of the workload at 156.25 MHz and 11.3% at 137.5 MHz,
                  against 15% (the same)
clocks            ``core_clk`` registers up to 0.340 ns from their mean arrival at
                  the slow corner, over the project's own 0.300 ns; SRAM clock
                  offsets 0.233 to 0.480 ns at the slow corner (0.208 ns; 0.318 to
                  0.454 ns)
================= ===================================================================

Release 4.1 is release 4.0 with a power grid sized for sustained traffic.
Sign-off now takes power, and the IR drop with it, from the workload's
first data word on ``tx_data`` to its last on ``rx_data``, where every unit
holds data and the eight streaming SRAMs write and read every cycle. Up to
release 4.0 it averaged the whole workload run, about half of which is fill,
reset and register reads. Under the window release 4.0's grid drops 2.03%
on ``VDD_FEC`` and 1.68% on ``VSS`` at 156.25 MHz, over the limit of 1.6%, so
releases 1.0 to 4.0 missed the specification's IR target. Release 4.1 has
ten groups of wider TopMetal1 straps over the FEC region, spread over its
whole width, and five pairs east of it. The taps, pins, outline, abstract,
function and RTL are release 4.0's.

================= ===================================================================
view              release 4.1 against release 4.0
================= ===================================================================
abstract          the same outline, pins and taps (``flow/pins.txt``), as ``make
                  views`` compares them at both grades
netlist           the same synthesized netlist, 39,803 cells; 48,591 placed without
                  fill (48,448)
timing            sign-off's worst setup slack is 0.286 ns at 156.25 MHz and 1.133 ns
                  at 137.5 MHz, hold 0.073 ns, in all four modes at every corner
                  (0.239, 1.086 and 0.083 ns)
utilization       46.82% (1,440,952 um2) of the same core (46.82%, 1,441,108 um2)
power, IR drop    under sustained traffic 124.78 mW at 156.25 MHz and 109.90 mW at
                  137.5 MHz (release 4.0: 125.53 and 110.55 mW; 70.30 and 62.55 mW
                  over the whole run). Worst static drop at 156.25 MHz: ``VDD``
                  0.68%, ``VDD_FEC`` 0.73%, ``VSS`` 0.79% (0.60%, 0.64% and 0.70%
                  at 137.5 MHz), against the limit of 1.6%. Release 4.0 under the
                  same window: 1.40%, 2.03% and 1.68% (1.24%, 1.79% and 1.48%)
idle power        11.2% of the workload at 156.25 MHz and 11.3% at 137.5 MHz,
                  against 15% (10.5% and 10.6%)
clocks            every register within 0.208 ns of its domain's mean arrival; SRAM
                  clock offsets 0.318 to 0.454 ns at the slow corner (0.215 ns;
                  0.287 to 0.520 ns)
================= ===================================================================

Release 4.0 is release 3.1 in a smaller die, 2,297.28 by 1,436.40 um
(3,299,813 um2) against 2,340.48 by 1,462.86 um, with the same edges, the
pins of each edge in release 1.0's order spread over the new edge, and the
14 taps on the new north edge (sections Pins and Supplies). To fit, it
holds 5.7% fewer standard cells: the solver keeps each lane's result where
it already stands instead of in a second register, synthesis runs at its
highest effort, and the ties of SRAM pins are shared. Nothing seen at the
ports changes, and the forward latency stays 225 cycles in both modes.

================= ===================================================================
view              release 4.0 against release 3.1
================= ===================================================================
abstract          new outline, pins and taps from ``flow/pins.txt``, as ``make views``
                  compares them at both grades; release 1.0's order on each edge
netlist           39,803 cells synthesized, 48,448 placed without fill, with 432
                  spare cells, all unused (43,882 and 52,621)
timing            sign-off's worst setup slack is 0.239 ns at 156.25 MHz and 1.086 ns
                  at 137.5 MHz, hold 0.083 ns, in all four modes at every corner
                  (0.217, 1.064 and 0.065 ns)
utilization       46.82% of the smaller core (1,441,108 um2 of cells and SRAMs)
power, IR drop    70.30 mW on the workload at 156.25 MHz and 62.55 mW at 137.5 MHz.
                  Worst static drop at 156.25 MHz: ``VDD`` 0.78%, ``VDD_FEC``
                  1.12%, ``VSS`` 0.93% (0.69%, 0.99% and 0.83% at 137.5 MHz),
                  against the limit of 1.6%
idle power        10.5% of the workload at 156.25 MHz and 10.6% at 137.5 MHz,
                  against 15%
clocks            every register within 0.215 ns of its domain's mean arrival; SRAM
                  clock offsets 0.287 to 0.520 ns at the slow corner
================= ===================================================================

Release 3.1 is release 3.0 with the slip window's top edge capped at a read
level of 25, so that the forward latency stays within 240 core cycles in
every case (*Link retimer interface*, section Forward stream, gives the
window at each ``LATENCY``), and with the register file's two spare groups
at the STATUS logic. Its layout is built anew with the same floorplan,
pins and taps.

================= ===================================================================
view              release 3.1 against release 3.0
================= ===================================================================
netlist           43,882 cells synthesized, 52,621 placed without fill, with 432
                  spare cells, all unused
timing            sign-off's worst setup slack is 0.217 ns at 156.25 MHz and 1.064 ns
                  at 137.5 MHz, hold 0.065 ns, in all four modes at every corner
utilization       46.69% (1,493,011 um2 of cells and SRAMs)
power, IR drop    71.60 mW on the workload at 156.25 MHz and 63.71 mW at 137.5 MHz.
                  Worst static drop at 156.25 MHz: ``VDD`` 0.83%, ``VDD_FEC``
                  1.08%, ``VSS`` 1.07% (0.74%, 0.96% and 0.96% at 137.5 MHz),
                  against the limit of 1.6%
idle power        10.9% of the workload at 156.25 MHz and 11.0% at 137.5 MHz,
                  against 15%
clocks            every register within 0.258 ns of its domain's mean arrival; SRAM
                  clock offsets 0.240 to 0.534 ns at the slow corner
abstract          equal to release 1.0's pins and taps, as ``make views`` compares
                  them at both grades
================= ===================================================================

Release 3.0 is a full build of the block from its RTL, in release 1.0's
outline with its pins and taps, and adds the 10 Gb/s grade: ``core_clk``
and ``tx_clk`` at 156.25 MHz (6.4 ns) beside 137.5 MHz (7.2727 ns). The one
layout is built at 6.4 ns and signed off under ``signoff/rtmr_g156.toml``
at 156.25 MHz and ``signoff/rtmr.toml`` at 137.5 MHz, with no register to
tell the grades apart (*Link retimer interface*, section Grades). Release
2.1's fix of a bc reset while a clock is stopped is part of its RTL. Every
SRAM read register stands at its macro's pins, the macros' clocks come
early by about 0.4 ns, the FEC clock enable is a flop beside the FEC root
gate, and the core counters take their events through a register beside
them (*Link retimer datapath*, sections Memories, Timing budgets and Clock
wake). The forward latency stays 225 cycles in both modes.

================= ===================================================================
view              release 3.0 against release 2.1
================= ===================================================================
netlist           synthesized, placed, repaired and stitched anew: 52,619 cells
                  placed without fill against 53,315, with the 428 spare cells of
                  release 2.0 all unused and tied off again. 7,052 flops are scanned
                  in 32 chains of at most 231, and ``fec_clk_en`` stays out of them
GDS, SPEF         rebuilt, with every cell placed and every net routed anew
timing            sign-off's worst setup slack is 0.439 ns at 156.25 MHz and 1.285 ns
                  at 137.5 MHz, hold 0.093 ns, in all four modes at every corner
utilization       46.73% (1,494,316 um2 of cells and SRAMs) against 46.80%
power, IR drop    71.07 mW on the workload at 156.25 MHz and 63.24 mW at 137.5 MHz.
                  Worst static drop at the workload's power at 156.25 MHz: ``VDD``
                  0.83%, ``VDD_FEC`` 1.20%, ``VSS`` 1.07% of 1.2 V (0.74%, 1.07% and
                  0.95% at 137.5 MHz), against the limit of 1.6%
idle power        10.6% of the workload at 156.25 MHz (7.624 of 71.846 mW) and
                  10.7% at 137.5 MHz (6.763 of 63.284 mW), standard cells at the
                  typical corner, against 15%
abstract          pins placed from release 1.0's list and taps as planned, as
                  ``make check-final`` finds, and equal to release 1.0's as ``make
                  views`` compares them at both grades
================= ===================================================================

Sign-off passed at both grades with 28 checks each, and the project's
scripts passed on the final layout.

Release 2.0 is a full build of the block from its RTL. The STATUS fix of
release 1.1 is part of that RTL, so the interface behaves as in release
1.1, and STATUS after a core reset reads as *Link retimer interface*,
section Registers, states for both releases. The layout adds 428 spare
cells in 23 groups (5,652 um2), so that a later fix can be made in the
metal layers alone (section Spare cells), and lays the core and FEC resets
as designed trees (section Resets).

================= ===================================================================
view              release 2.0 against releases 1.0 and 1.1
================= ===================================================================
netlist           placed, repaired and stitched anew, and the names of repair
                  buffers and scan nets differ from both. It adds 405 spare cells
                  (the 23 spare antenna diodes are in the layout only) and the 246
                  buffers of the two reset trees, with 53,315 cells placed without
                  fill against 53,206 in release 1.1. The 7,178 registers of
                  release 1.1 and 33 spare flops make 7,211 flops, of which 7,039
                  are scanned. The chains are longer, and nine of them have
                  another clock or domain (section Scan test)
GDS, SPEF         rebuilt, with every cell placed and every net routed anew
timing models     rebuilt. Sign-off's worst setup slack in ``fec`` at the slow
                  corner is 0.410 ns (0.506 ns in releases 1.0 and 1.1), and the
                  mean clock arrivals have changed (section Clocks and port
                  budgets)
abstract          held to the outline, pins and taps of release 1.0 by
                  ``make views``, which fails on any difference
constraints, UPF  unchanged in the source. The written-out SDC of each mode takes
                  its reference registers from the new layout
power, IR drop    63.15 mW on the workload (62.76 mW in release 1.0, 62.78 mW in
                  1.1). ``VDD`` 0.64%, ``VDD_FEC`` 1.06% and ``VSS`` 0.99% of
                  1.2 V at the workload's power, against 0.74%, 0.98% and 0.95%
                  in releases 1.0 and 1.1 (section Supplies)
================= ===================================================================

Release 2.1 is a metal-only ECO of release 2.0. It changes what a bc reset
does while ``core_clk`` or ``tx_clk`` is stopped (*Link retimer interface*,
section Stopped clocks), on nine spare cells of the north strip, and its
views drop into the place of release 2.0's.

================= ===================================================================
view              release 2.1 against release 2.0
================= ===================================================================
netlist           the same cells under the same names, with nine spares of groups 10
                  and 8 connected, 17 pins of release 2.0's cells moved to new nets,
                  and two nets removed, so that the XNOR2 ``_17053_`` and the AND2
                  ``_09907_`` have open outputs. The flops and scan chains are
                  unchanged
GDS, SPEF         Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 differ on 35
                  nets; cells, pins, Via4 and the layers above are release 2.0's
timing models     sign-off's slack is unchanged (0.410 ns of setup in ``fec`` at the
                  slow corner); the models are written from sign-off's extraction
                  (section Hand-off views)
abstract          equal to release 2.0's, and so to release 1.0's pins and taps
constraints, UPF  unchanged
power, IR drop    unchanged to the figures given: 63.15 mW on the workload, ``VDD``
                  0.64%, ``VDD_FEC`` 1.06% and ``VSS`` 0.99%
================= ===================================================================

Release 1.1 was an ECO of release 1.0 on every layer, made on release 1.0's
routed database without spare cells, and it changed only the register
file's STATUS logic. Release 1.0 can show the power state from before a
core reset for up to 10 ``bc_clk`` cycles after ``core_rst_n`` rises, so
software that may run on it must allow for that.

The main line builds release 4.0 alone. Each earlier release rebuilds from
its commit on a clean checkout, as the README lists: 0759f25 (3.1),
6e294ce (3.0), aec0d97 (2.1), 45ab3b7 (2.0), a74c992 (1.1) and 30c3f65
(1.0). aec0d97 rebuilds release 2.0 byte for byte, holds it to its sums and
makes and signs off the metal-only ECO on it, a74c992 does the same for
release 1.0 and its ECO, and the others build their releases alone.

Pins
----

The abstract carries the pins of the final DEF. The tables give release
4.0's positions, which ``flow/pins.txt`` holds: ``scripts/pin_table.py``
writes it from release 1.0's table (``flow/pins_release1.txt``), keeping
each edge's signal pins in release 1.0's order and spreading them over the
new edge on their layer's tracks, and ``make views`` holds the abstract to
it and fails on any pin or tap that differs. Signals use Metal2 on the
north edge and Metal3 on the east and west edges, each pin 0.20 by 0.72 um
with its long side across the edge, and TopMetal2 carries power only. A
position is the pin's centre along its edge, in um from the lower-left
corner of the die (2,297.28 by 1,436.40 um). Route each interface to its
own edge without crossing the block, so that a clock and the data it times
arrive together. Releases 1.0 to 3.1 have the positions of release 1.0's
table, in a die of 2,340.48 by 1,462.86 um.

West edge, Metal3:

================= === ===== ========================
port              dir width y (um)
================= === ===== ========================
``rx_valid``      in  1     630.42
``rx_data``       in  64    631.26 to 684.18
``core_rst_n``    in  1     805.56
``core_clk``      in  1     806.40
``bc_tx_last``    out 1     1,176.42
``bc_tx_valid``   out 1     1,179.78
``bc_tx_data``    out 16    1,186.50 to 1,220.94
================= === ===== ========================

East edge, Metal3, in the gap between the transmit SRAMs and above them:

================= === ===== ========================
port              dir width y (um)
================= === ===== ========================
``tx_data``       out 64    630.42 to 683.34
``tx_valid``      out 1     684.18
``tx_clk``        in  1     695.52
``tx_rst_n``      in  1     806.40
``bc_rx_data``    in  16    1,266.30 to 1,301.16
``bc_rx_last``    in  1     1,317.54
``bc_rx_valid``   in  1     1,346.52
================= === ===== ========================

North edge, Metal2:

================= === ===== ========================================
port              dir width x (um)
================= === ===== ========================================
``scan_en``       in  1     442.56
``reg_wdata``     in  32    443.52 to 1,347.36
``bc_clk``        in  1     810.72
``tms``           in  1     938.88
``trst_n``        in  1     942.72
``tdi``           in  1     943.68
``tdo``           out 1     946.56
``bc_rst_n``      in  1     948.48
``tck``           in  1     959.52
``fec_pwr_ok``    in  1     1,040.64
``fec_pwr_en``    out 1     1,069.92
``test_mode``     in  1     1,084.80
``reg_rdata``     out 32    1,106.88 to 1,375.20
``reg_addr``      in  12    1,132.32 to 1,360.80
``reg_write``     in  1     1,344.48
``reg_req``       in  1     1,370.40
``reg_ack``       out 1     1,374.24
``scan_in``       in  32    103.20 (chain 0) to 2,253.60 (chain 31)
``scan_out``      out 32    104.16 (chain 0) to 2,252.64 (chain 31)
================= === ===== ========================================

The two scan pins of each chain lie side by side, 0.96 um apart, in chain
order from west to east. That makes 324 signal pins. The meaning and timing
of each port are in *Link retimer interface*, section Ports.

Supplies
--------

The block has 14 supply taps, all TopMetal2 pins of 60 by 20 um at the north
edge of the die (y 1,416.40 to 1,436.40 in release 4.0). The ``VDD_FEC``
taps lie over the FEC region and the ``VDD`` taps over the always-on zones.
The taps keep release 1.0's order among themselves, and each stands where
its rail's header can be reached between the other rails' straps, at least
5 um from the next. They are placed apart from the signal pins, which lie
on Metal2 below them, so three taps now stand on the other side of a
signal pin than in release 1.0: the second ``VSS`` tap west of
``scan_in[7]``, the third ``VDD_FEC`` tap west of ``test_mode`` and the
third ``VDD`` tap west of ``scan_in[16]``.

=========== ====================================================================
rail        taps, x from and to (um), release 4.0
=========== ====================================================================
``VDD``     64.24 to 124.24, 588.48 to 648.48, 1,112.72 to 1,172.72,
            1,932.00 to 1,992.00
``VDD_FEC`` 308.58 to 368.58, 697.26 to 757.26, 1,045.94 to 1,105.94,
            1,438.62 to 1,498.62
``VSS``     186.64 to 246.64, 523.44 to 583.44, 932.24 to 992.24,
            1,305.04 to 1,365.04, 1,685.84 to 1,745.84, 2,054.64 to 2,114.64
=========== ====================================================================

Releases 1.0 to 3.1 have their taps at y 1,442.86 to 1,462.86, at x 64.24,
636.88, 1,157.52 and 1,975.20 (``VDD``), 313.98, 701.46, 1,090.94 and
1,482.42 (``VDD_FEC``) and 190.24, 570.24, 950.24, 1,330.24, 1,710.24 and
2,096.24 (``VSS``), each 60 um wide from there.

Feed every tap from the north with TopMetal2 at least as wide as the tap,
and keep the chip's other TopMetal2 off the block, which the abstract
obstructs. Keep 5 um between the feeds of neighbouring taps where they run
side by side for more than 50 um, as kit rule TM2.bR asks beside a
TopMetal2 line wider than 5 um. The technology LEF gives TopMetal2 a
spacing of 2 um only, so a router does not hold the chip to it. The block's grid was analysed with all 14 taps as its only
sources, so a tap left open moves its current to the others and raises the
drop. ``VDD`` and ``VSS`` come from the chip's always-on grid. ``VDD_FEC``
comes from the output of the chip's switch and must never be tied to
``VDD``. Both run at 1.2 V, so the block has no level shifters.

Sign-off's power check measures the workload under sustained traffic: FEC
on, every codeword at the correction limit, counted from the first data
word on ``tx_data`` to the last on ``rx_data`` (2,893 core cycles at either
grade), at the typical corner. The check splits it by instance, as the grid
connects them. Every cell and SRAM inside ``u_fec`` draws from ``VDD_FEC``,
every other one from ``VDD``, and ``VSS`` returns both. The SRAMs draw a
third of it, half on each supply.

=========== ============ ============ ============ ============ ===============
rail        156.25 MHz   156.25 MHz   137.5 MHz    137.5 MHz    cells and SRAMs
            power (mW)   current (mA) power (mW)   current (mA)
=========== ============ ============ ============ ============ ===============
``VDD_FEC`` 82.77        69.0         72.85        60.7         ``u_fec``
``VDD``     42.82        35.7         37.76        31.5         the rest
``VSS``     125.59       104.7        110.61       92.2         all
=========== ============ ============ ============ ============ ===============

At 1.25 times these, the currents the chip's grid must deliver to the taps
are 86.2, 44.6 and 130.8 mA at 156.25 MHz. Releases up to 4.0
gave the whole run's average, about 57% of these figures (release 2.0: 40.53,
22.63 and 63.15 mW at 137.5 MHz), so a chip budget taken from them is short.

The specification allows a static drop of 2% on each rail at 1.25 times
that power. The block is flat, so it was held to the whole 2%, and no part
of the limit was kept back for a level above it. Static drop is linear in
current, so the limit is 1.6% at the sustained power, where sign-off's ir
check measured it from ideal sources at the taps.

=========== ================= =========== ================= =========== ==============
rail        156.25 MHz worst  % of 1.2 V  137.5 MHz worst   % of 1.2 V  % at 1.25
            drop (mV)                     drop (mV)                     times, 156.25
                                                                        MHz, against 2%
=========== ================= =========== ================= =========== ==============
``VDD``     8.29              0.69        7.29              0.61        0.86
``VDD_FEC`` 9.66              0.81        8.50              0.71        1.01
``VSS``     9.94              0.83        8.75              0.73        1.04
=========== ================= =========== ================= =========== ==============

The figures check against each other. The power of the two supplies adds
up, to rounding, to the power that ``VSS`` returns, each current is its
power over 1.2 V, and each percentage is its drop over 1.2 V. The drop of
the chip's own grid from its supply to the taps comes on top of the
block's. The block leaves 0.96% of its 2% unused on its worst rail
(``VSS`` at 156.25 MHz), so the chip's budget must hold the chip's drop to
the taps and the block's drop together. Under the same load release 4.0's
grid dropped 2.03% on ``VDD_FEC`` and 1.68% on ``VSS`` at 156.25 MHz (run 30a),
which its views' IR reports, written at the whole run's power, did not
show.

FEC supply switch
-----------------

The switch is outside the block. ``fec_pwr_en`` asks for ``VDD_FEC`` and
``fec_pwr_ok`` reports that it is up. ``fec_pwr_en`` comes from a
``core_clk`` flop, so it is free of glitches. It is low while ``core_rst_n``
is asserted, also with ``test_mode`` at 1, and otherwise keeps its value
while ``test_mode`` is 1. ``fec_pwr_ok``
passes two ``core_clk`` flops, so each of its levels must last at least two
``core_clk`` periods to be seen (14.5 ns at 137.5 MHz, 12.8 ns at 156.25
MHz).

The power controller changes the supply in these steps, counted in
``core_clk`` cycles, with the times at 137.5 MHz and 156.25 MHz:

========== ===================================================================
change     steps in order
========== ===================================================================
FEC on     wait at least 4 cycles and until ``fec_pwr_ok`` is seen low, raise
           ``fec_pwr_en``, wait for ``fec_pwr_ok`` high for as long as it
           takes, count 64 settle cycles (465.5 ns or 409.6 ns), run the FEC
           clock for 4 gated edges with the FEC reset asserted (a step of 5
           cycles), release the FEC reset, after 4 more cycles release the
           clamps, and tag blocks FEC from the next block start
FEC off    switch to bypass at a block start (after two fill blocks, or
           forced after ``SWITCH_TIMEOUT`` blocks), wait until the FEC path is
           empty (``FEC_DELAY`` + 8 cycles after its last word) and any
           delay-buffer BIST has ended, stop the FEC clock, after 3 cycles
           enable the clamps (4 in releases 1.0 to 2.1), after 4 more assert
           the FEC reset, and after 4 more drop ``fec_pwr_en``
========== ===================================================================

The switch must therefore do this:

- Connect ``VDD_FEC`` while ``fec_pwr_en`` is high. The ramp may take any
  time, and ``fec_pwr_ok`` rises only when ``VDD_FEC`` is within its
  operating range. The block trusts the rail after the settle count, 409.6
  ns at 156.25 MHz, so a rail that needs longer to settle after it reports
  good must have ``fec_pwr_ok`` held back for the difference.
- Keep ``VDD_FEC`` up for as long as ``fec_pwr_en`` is high. The block
  watches ``fec_pwr_ok`` only during the settle count, which starts again
  from 0 when ``fec_pwr_ok`` falls and rises again. After the count the
  block trusts the rail, and a collapse of ``VDD_FEC`` is a fault of the
  chip. The clamps then pass the unknown outputs of the domain to the
  transmit buffer until software clears ``CONTROL.fec_request`` or the chip
  asserts ``core_rst_n``, which closes the clamps at once.
- Disconnect ``VDD_FEC`` at any time after ``fec_pwr_en`` falls. By then the
  clamps have been closed for 8 cycles (58.2 ns or 51.2 ns) and the FEC
  reset asserted for 4, so the rail may collapse at once.
- Drop ``fec_pwr_ok`` at some time after ``fec_pwr_en`` falls. It may stay
  high while the rail discharges (a stale power-good), but the next FEC-on
  sequence raises ``fec_pwr_en`` only after it has seen ``fec_pwr_ok`` low.
  A ``fec_pwr_ok`` that never falls keeps the FEC domain off.

A core reset closes the clamps, asserts the FEC reset and drops
``fec_pwr_en`` together, asynchronously. Every ``u_fec`` output, 80 in the
RTL and 20 scan chain ends, passes an AND clamp to 0 in the always-on
region, so the always-on logic reads 0 from a domain that is off.

Clocks and port budgets
-----------------------

The four clocks are asynchronous to each other, and none is divided or
generated inside the block, so each port is timed to the clock that it
enters with. Every input is timed with ``sg13g2_buf_4`` driving it and
every output with 20 fF of load. Minimum delays are 0 ns on every port.

============ =========== ================== ====================================
clock        period      interface          maximum delay at the block's ports
============ =========== ================== ====================================
``core_clk`` 7.2727 or   forward receive    2.9 ns on ``rx_data``, ``rx_valid``
             6.4 ns
``core_clk`` 7.2727 or   supply switch      1.818 ns or 1.6 ns on ``fec_pwr_en``,
             6.4 ns                         a quarter of the period
``tx_clk``   7.2727 or   forward transmit   3.3 ns on ``tx_data``, ``tx_valid``
             6.4 ns
``bc_clk``   80 ns       back channel,      40 ns on ``bc_rx_*``, ``bc_tx_*``,
                         register port      ``reg_*``
``tck``      40 ns       JTAG               10 ns on ``tms``, ``tdi``, ``tdo``
============ =========== ================== ====================================

``core_clk`` and ``tx_clk`` always have the same period, 7.2727 ns at the
137.5 MHz grade and 6.4 ns at the 156.25 MHz grade, with a setup
uncertainty of 3% (0.2182 ns or 0.192 ns). The block's constraints take the
period from ``LINK_PERIOD``. The port budgets in ns are the same at both
grades, so the block's share of a ``core_clk`` or ``tx_clk`` path shrinks at
156.25 MHz.

``core_clk`` is the clock recovered by the upstream PHY, and ``rx_data``
and ``rx_valid`` are launched from it. ``tx_clk`` comes from the transmit
PLL, which follows the recovered clock in frequency on average. The
transmit buffer absorbs phase wander within 6 words either side of the set
lag (43.6 ns at 137.5 MHz, 38.4 ns at 156.25 MHz), and a frequency offset
that is not tracked out causes slips, each of which costs the block in
flight. ``bc_clk`` is the back-channel PHY
clock, also used by the register host, and ``tck`` the test clock of the
chip's JTAG chain, at most 25 MHz.

Each delay counts from the clock's mean arrival at the block's registers,
not from its pin, so the chip's clock tree must balance the block's own
insertion delay. The asynchronous inputs (the four resets and
``fec_pwr_ok``) reach only synchronizers and are bounded by one period of
their clock, with no hold check. In scan shift every clock runs at 40 ns
and every port takes 16 ns.

The mean arrivals below are sign-off's on release 2.0's layout and the
project's clock report's on release 3.0's (run 24a), which times the
trees on sign-off's extracted wires without the derates and reports the
slow and fast corners only.

============ ========== =========== ========== ========== ==========
clock        release 2.0 (ns)                  release 3.0 (ns)
------------ --------------------------------- ---------------------
\            slow       typical     fast       slow       fast
============ ========== =========== ========== ========== ==========
``core_clk`` 2.139      1.358       0.919      2.391      1.019
``tx_clk``   1.130      0.705       0.465      0.905      0.386
``bc_clk``   0.806      0.511       0.341      0.901      0.377
``tck``      0.500      0.315       0.210      0.587      0.257
============ ========== =========== ========== ========== ==========

Resets
------

The four resets are active low and independent. Each may be asserted at any
time, with or without its clock, and released at any time, because the
block synchronizes the release with two flops of its clock. Hold all four
asserted at power-up until ``VDD`` is stable and the clocks run. The FEC
domain needs no reset from the chip, because the power controller gives it
its own. No port accepts a transfer while the logic behind it is in reset.
*Link retimer interface*, section Resets, gives the full outcome of each.

================ ==========================================================
reset            a reset of that domain alone
================ ==========================================================
``core_rst_n``   The receiver drops lock, the FEC domain is switched off at
                 once, and the write side of the transmit buffer stops, so
                 ``tx_data`` carries fill blocks. After it the receiver
                 locks again, blocks go by the bypass path, and the FEC-on
                 sequence runs again if ``CONTROL.fec_request`` is 1.
``tx_rst_n``     ``tx_valid`` is low and the read side restarts. The core
                 side keeps writing, and the output starts again with fill
                 blocks up to the next block start.
``bc_rst_n``     The registers return to their reset values, both
                 back-channel queues are emptied and ``bc_tx_valid`` is low.
                 When it ends ``core_clk`` and ``tx_clk`` take the default
                 configuration, so FEC mode ends.
``trst_n``       The TAP returns to Test-Logic-Reset. A running BIST goes on.
================ ==========================================================

Inside the block the core reset and the FEC reset each reach their
registers through a tree that is laid after global placement and held from
repair. Every net of a tree has at most 8 loads, which a buffer at their
middle drives, ``sg13g2_buf_2`` at the loads and ``sg13g2_buf_8`` above.
The core reset tree starts at its synchronizer and test-mode choice in the
west zone and serves only the always-on ``core_clk`` registers: a branch
for the west zone, a trunk up the west zone to the north strip, and a trunk
along the south channel to the east column. It has no branch in the FEC
region, whose registers are reset only by the FEC reset of the power
sequence. The FEC reset tree starts at the power controller's test-mode
choice in the north strip, and one entry buffer takes it into the FEC fence
from the north. Every buffer below its root buffer is on ``VDD_FEC``
inside the fence.

The project's reset report gives each tree on the final layout in the
``fec`` mode. Arrivals are those of the reset's release at the reset pins,
and the slacks are the worst recovery and removal checks among them. The
first table is release 2.0's at 137.5 MHz.

====== ====== ====== ======= ======== ======== ======== ========== =========
tree   loads  levels buffers corner   first    last     recovery   removal
                                      arrival  arrival  slack      slack
                                      (ns)     (ns)     (ns)       (ns)
====== ====== ====== ======= ======== ======== ======== ========== =========
core   614    10     101     slow     3.198    4.755    +4.080     +1.280
\      \      \      \       fast     1.366    2.079    +5.833     +0.465
FEC    995    5      145     slow     3.415    4.153    +4.556     +1.353
\      \      \      \       fast     1.500    1.818    +6.026     +0.519
====== ====== ====== ======= ======== ======== ======== ========== =========

The release spreads over the core reset's loads by 1.557 ns at the slow
corner and 0.713 ns at the fast one, and over the FEC reset's by 0.738 ns
and 0.318 ns.

On release 3.0's layout (run 24a) the trees have the same shape, and
recovery is timed at both grades:

====== ====== ====== ======= ======== ======== ======== =========== =========== =========
tree   loads  levels buffers corner   first    last     recovery,   recovery,   removal
                                      arrival  arrival  137.5 MHz   156.25 MHz  slack
                                      (ns)     (ns)     (ns)        (ns)        (ns)
====== ====== ====== ======= ======== ======== ======== =========== =========== =========
core   630    10     104     slow     3.481    4.922    +4.193      +3.346      +1.172
\      \      \      \       fast     1.421    2.021    +5.957      +5.110      +0.406
FEC    995    5      145     slow     4.113    4.969    +3.955      +3.109      +1.713
\      \      \      \       fast     1.751    2.079    +5.841      +4.995      +0.667
====== ====== ====== ======= ======== ======== ======== =========== =========== =========

Test access port
----------------

The TAP joins the chip's JTAG chain through ``tck``, ``tms``, ``tdi``,
``tdo`` and ``trst_n``. It has a 4-bit instruction register and selects
IDCODE 32'h1000_4D53 after reset. ``tdo`` changes on the falling edge of
``tck`` and is driven to 0 outside Shift-IR and Shift-DR, never left
floating, so it must not share a wire with another ``tdo``. ``trst_n`` is
released through two ``tck`` flops, so the TAP ignores ``tms`` on the first
two rising edges of ``tck`` after ``trst_n`` rises. Keep ``tms`` at 1 on
them.

Scan test
---------

Scan uses 32 mux-D chains on ``scan_in[31:0]`` and ``scan_out[31:0]``. Each
chain lies within one power domain and one clock domain, and the FEC chains
end through clamps. The TAP, the first stage of every synchronizer, the
power controller's state and output flops, from release 3.0 on the FEC
clock enable ``fec_clk_en``, from release 1.1 on the first of the two
flops that catch the core reset for STATUS (``u_regs/status_core_caught``),
and the first of the two that catch the tx reset for the tx counters
(``u_regs/tx_reset_caught``) stay out of the chains. In release 2.0, 7,039 of the 7,211 flops are
scanned, 7,006 of the 7,178 registers and all 33 spare flops, in the chains
below. Release 3.0 scans 7,052 flops, and its longest chain holds 231.

========= ============ ============================================ ========== =======
domain    clock        chains                                       flops each flops
========= ============ ============================================ ========== =======
VDD_FEC   ``core_clk`` 1, 4 to 11, 13 to 15, 17, 18, 20, 21,        220, 221   4,405
                       23 to 26
VDD       ``core_clk`` 0, 2, 19, 27 to 29                           228, 229   1,370
VDD       ``bc_clk``   3, 12, 16, 22                                211        844
VDD       ``tx_clk``   30, 31                                       210        420
========= ============ ============================================ ========== =======

Drive the test pins as follows:

- ``test_mode`` is static. Keep it at 0 in operation, where every
  ``scan_out`` reads 0. Raise it for the whole test and set the power state
  you want before you raise it, because it opens every clock gate, hands
  the reset ports straight to the flops, and freezes the power controller,
  so the FEC domain keeps its power state. To test the FEC chains, turn the
  FEC domain on through ``CONTROL`` first. With ``VDD_FEC`` off they read 0
  through their clamps.
- ``scan_en`` is 1 to shift and 0 to capture, with all four clocks at
  40 ns. The longest chain needs 231 shift cycles in release 3.0 (9.24 us)
  and 229 in release 2.0.
- Hold the four reset ports high while shifting, since under ``test_mode``
  they reach the flops directly.

The project's scan shift simulation shifts every chain on the final netlist
with the FEC domain on and off.

Memory BIST
-----------

Memory BIST runs March C- on all ten SRAMs, each port in its own clock and at
speed. You start it by writing 1 to bit 0 of ``BIST_CONTROL``, or through
the TAP with an Update-DR of ``MBIST_START`` holding 1, which keeps its
request up for four ``tck`` cycles. A start reaches the delay-buffer,
port A and queue controllers together, and port B starts when port A is
done. You read the result in ``BIST_STATUS`` (done in [9:0], fail in
[25:16]) or in the 20-bit ``MBIST_STATUS`` register of the TAP (done in
[9:0], fail in [19:10]). *Link retimer datapath*, section Test, lists the
instructions.

==================== ============ ================== ========================================
controller           clock        macros             cycles of its clock
==================== ============ ================== ========================================
``u_fec/u_bist``     ``core_clk`` 4 delay buffers    5,132 for both ports, from 5 cycles after
                                                     the request is seen
``u_txbuf/u_bist_a`` ``core_clk`` transmit buffer,   2,566, from 5 cycles after the request is
                                  port A             seen
``u_txbuf/u_bist_b`` ``tx_clk``   transmit buffer,   2,566, once the done of port A has
                                  port B             reached ``tx_clk``
``u_bc/u_bist``      ``bc_clk``   2 back-channel     5,132 (410.6 us) for both ports, once the
                                  queues             packet being sent has ended
==================== ============ ================== ========================================

The back-channel queues take the longest, so a whole run ends about 411 us
after the start. The testbench measured 411.3 us from the ``reg_ack`` of the
``BIST_CONTROL`` write to ``BIST_STATUS`` reading all ten done bits. During
a run ``tx_data`` carries fill blocks while the transmit buffer is under
test, and the back channel discards far-end packets while its queues are.
With ``VDD_FEC`` off, the delay-buffer part
ends by a time-out 20,000 ``core_clk`` cycles after the start (145.5 us or
128.0 us) and its done
and fail bits stay 0. Run BIST with the link sending fill if you need the
traffic intact.

Spare cells
-----------

Release 3.1 carries 432 spare cells in 23 groups (5,906 um2), so that a
later fix can be made in the metal layers alone, with every cell where it
is. Releases 2.0 to 3.0 carried 428, with three flops in each of the
register file's groups. *Link retimer datapath*, section Spare cells, derives their number,
mix and places. Each group stands near the logic of its zone and on that
logic's supply. The FEC groups stand inside the FEC region on ``VDD_FEC``,
and the always-on groups on ``VDD``.

================ ======== ====== ===== ==========================================
zone             supply   groups cells spare flops
================ ======== ====== ===== ==========================================
FEC region       VDD_FEC  8      168   8 on ``core_clk`` below the FEC root gate
north strip      VDD      5      96    12 on ``bc_clk``, 3 on ``core_clk``
west zone        VDD      2      36    4 on ``core_clk``
south channel    VDD      3      52    5 on ``core_clk``
east column      VDD      2      32    2 on ``core_clk``
east SRAM column VDD      3      48    3 on ``tx_clk``
total                     23     432   37
================ ======== ====== ===== ==========================================

Release 2.1 uses nine of them: in group 10 (``u_regs``) both NOR2, one
NAND2, the XOR2 and both inverters, and in group 8 (``u_power_ctrl``) both
NOR2 and one inverter, with inputs on functional nets and outputs driving
new nets named ``eco2_*`` (the spare map ``eco/spare_map.txt`` at tag
``v2.1``). The other 419 stay as release 2.0 left them, and no spare flop is
used. Release 3.0 holds the fix in its RTL, so its layout has all 428
spares unused and tied off again, in the same 23 groups. In release 3.1
the register file's two groups stand at the STATUS logic, one on each side
of the far-end queue SRAM, with five ``bc_clk`` flops each (groups 8 and 9).
All 432 spares are unused.

The 432 cells are 37 flops (``sg13g2_sdfrbpq_1``), 46 NAND2, 46 NOR2, 46
inverters, 5 BUF8, 18 BUF4, 23 MUX2, 21 XOR2, 16 XNOR2, 23 AOI21, 23
OAI21, 23 antenna diodes and 105 tie cells. Each is named
``UNIT/spare_gG_KIND_N`` after the unit that it serves or that most cells
around it belong to, its group and its kind, for example
``u_regs/spare_g9_flop_0`` or ``u_fec/u_lane1/spare_g0_xor2_0``. In the
netlist and the layout you will find them as follows:

- Every gate input and every antenna diode is tied low through a tie cell
  of its group, and every output is left open.
- Each spare flop has its data tied low and its reset tied high. Its clock
  comes from the clock tree of its unit or of most of the registers around
  it, so it is balanced with them, and the scan stitch takes it into a
  chain of its own clock and domain. The chains are longer for that
  (section Scan test).
- The FEC spares and their tie cells are named under ``u_fec/`` and are
  powered from ``VDD_FEC`` like the rest of the domain.
- ``rtmr.v`` holds the 409 spares other than the antenna diodes. The 23
  diodes, like the router's, are in the DEF, the SPEF and the GDS only.

The spares draw power while the block runs. All 432 cells leak, and the 37
flops load their clock trees. The 29 always-on flops are clocked whenever
their clock runs, and the 8 FEC flops stop with the FEC root gate when the
FEC domain is off. In release 3.0's sign-off power check of the workload
(run 24a, 33 flops) the spare cells draw 0.15 mW, almost all of it in the flops' clock pins, and the
buffers and wires that clock them count with the clock trees. Every power,
IR-drop and clock figure in this document includes them. With the link
sending fill and the FEC domain on, the project's idle-power check measures
6.788 mW of standard-cell power, 10.7% of the 63.171 mW that it measures on
the workload. The clock report counts the spare flops among the sinks of
their clocks, and its largest offset from a clock's mean arrival is
0.159 ns (the always-on ``core_clk`` registers at the slow corner).

The spare flops are registers that nothing reads and that the RTL does not
have. The project's equivalence step refuses every unread register but
these, which it lets through by name, and an equivalence check of your own
between ``rtmr.v`` and the RTL must do the same.

A metal fix first clears ``dont_touch`` on the spares that it uses, since
the database refuses to rewire them otherwise (*Link retimer datapath*,
section Spare cells). A spare flop that takes the place of a
synchronizer's first stage or of the first flop that catches a reset
leaves its chain, which is then one flop shorter.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout for each
grade, under ``build/flow/final/views_156`` (6.4 ns) and
``build/flow/final/views_138`` (7.2727 ns), after ``make final`` has built the layout and a
sign-off run its IR reports. Each view comes with the run that supports it,
and a check that did not run supports no claim, as *Power Planning:
Connectivity, Grid Creation, Checks and Handoff* (section 15, Acceptance,
restore proof and handoff) requires.

The timing models, the SDC files and the IR reports are written for one
``core_clk`` period, so each grade has its own folder. The layout, the
abstract, the netlist, the power intent and the parasitics are the same in
both. Release 3.0's views were written after its sign-off run (run 24a),
and each model's own run gave the worst setup at the slow corner as
sign-off did, +0.439 ns at 6.4 ns and +1.285 ns at 7.2727 ns. Release 3.1's
model runs (run 25e) gave +0.235 and +1.081 ns, 17.2 ps more than sign-off
on the same path, for the reason given at the end of this section. The
other figures of this section are those of releases 2.0 and 2.1.

=============================================== ==================================================
file                                            content
=============================================== ==================================================
``rtmr.gds``                                    the merged layout with the ten SRAMs
``rtmr.lef``                                    abstract with the outline, the 324 signal pins, the 14
                                                supply taps and obstructions over the block
``rtmr_slow.lib``, ``rtmr_typ.lib``,            timing model of each corner, built in the ``fec``
``rtmr_fast.lib``                               mode
``rtmr.v``                                      netlist after scan insertion and repair, with the
                                                spare cells
``rtmr.upf``                                    supplies ``VDD``, ``VDD_FEC`` and ``VSS``, the two
                                                domains, their power states and the clamp strategy
                                                on the existing clamp cells
``rtmr_slow.spef``, ``rtmr_typ.spef``,          parasitics of the routed block at each corner
``rtmr_fast.spef``
``rtmr_fec.sdc``, ``rtmr_bypass.sdc``,          constraints of each mode in plain SDC
``rtmr_shift.sdc``, ``rtmr_mbist.sdc``
``ir/``                                         sign-off's static IR reports of ``VDD``,
                                                ``VDD_FEC`` and ``VSS`` at the workload's power
``supply_trace.txt``                            each rail traced from its taps to every cell and
                                                SRAM supply pin, with the cuts counted at every
                                                strap crossing
=============================================== ==================================================

Each Liberty model is built in the ``fec`` mode, the mode of operation
with the FEC engine on: ``test_mode`` and ``scan_en`` are held at 0 and the
BIST enables off by case analysis, the FEC path is selected, and the
inputs have no driving cell, since the model would add the clock port's
driver to every arc. It is built in a timer run of its own for each corner,
since with several corners loaded the fast model takes the slow corner's
clock-to-output. The models therefore hold no arc for the 50 pins that
``fec`` leaves constant or unread: ``scan_out[31:0]`` (0 while
``test_mode`` is 0), ``scan_en``, ``test_mode`` and ``reg_wdata[31:16]``,
which no register field takes. Time scan and BIST with the matching mode's
SDC and the netlist with its SPEF, not with the models.

The models leave out the 24 exceptions between clocks that the constraints
give each crossing (a ``set_max_delay -ignore_clock_latency`` of one
destination period and a ``set_false_path -hold`` for each of the 12
ordered pairs of the four clocks), because the model's writer drops
exceptions given with ``-to``. That changes no arc of a functional port,
since each of them is captured or launched by the clock that it is timed
to. It does change the scan inputs of the chains that run on another
clock than ``core_clk``, which ``fec`` times against ``core_clk``:
``scan_in[3]``, ``[12]``, ``[16]`` and ``[22]`` have setup and hold arcs to
``bc_clk``, and ``scan_in[30]`` and ``[31]`` to ``tx_clk``, where the
constraints bound them by one period and check no hold. The 10 exceptions
on the asynchronous inputs are kept: ``core_rst_n``, ``tx_rst_n``,
``fec_pwr_ok``, ``trst_n`` and ``bc_rst_n`` each have a setup arc to their
own clock and no hold arc.

Each SPEF carries the wires extracted once with the kit's extraction
rules, in the same extractor as sign-off's, which hold a single process model (no corner and no temperature of
their own). The three files are the same but for their capacitance unit,
``*C_UNIT`` 1.12 PF in ``rtmr_slow.spef``, 1 PF in ``rtmr_typ.spef`` and
0.88 PF in ``rtmr_fast.spef``, which scales every wire capacitance as
sign-off's corners take it. Resistance is the same in all three.

Points to know when using the views:

- The SDC files name internal clock pins of port registers as reference
  points for the port budgets, so they are meant for timing the block flat,
  with ``rtmr.v`` and a SPEF, not for the abstract alone. The reference
  pins were chosen with every corner loaded.
- The SPEF and the DEF hold 44 antenna diodes, the 21 that the router
  placed and the 23 of the spare groups, which the netlist leaves out,
  since they have no logic function.
- The UPF names the FEC domain by its instance ``u_fec``, as in the RTL. The
  netlist is flat, so there ``u_fec`` is not an instance but the prefix of
  every cell name of the domain (``\u_fec/...``): a tool that reads the UPF
  with ``rtmr.v`` must take the domain's cells by that prefix.
- The slack that each model's own run prints (``make views``) is timed on
  sign-off's wires with the model's constraints. On the layouts of releases
  2.0 and 2.1 it is +0.415 ns of setup at the slow corner on sign-off's
  worst path, ``u_rx/stat_lost_block`` to ``u_core_stat/count[111]``,
  against sign-off's +0.410 ns. The 5 ps between them are the driving cell
  (``sg13g2_buf_4``) that sign-off puts on the clock port ``core_clk``,
  which the models leave out. The models first handed over with release 2.0
  were written on the router's own extraction, which has 3.4% more wire
  capacitance than sign-off's: their run gave +0.209 ns, and their
  ``core_clk`` minimum period is 7.067 ns where sign-off's paths need
  6.862 ns, so use the models of release 2.1, or release 2.0's rebuilt
  from this line. In the model's run, port paths differ from sign-off by up
  to 0.25 ns, because its inputs have no driving cell; the port budgets are
  not part of the model.
- The same driving cell costs more where a path's launch and capture
  clocks part at the clock port itself. In release 3.1 the worst setup path,
  ``u_rx/offset[5]`` to ``u_rx/aligned[0]``, is launched through
  ``core_clk``'s delay buffer and the main tree and captured through the
  trunk to the south, and the port is their only common point, so nothing
  of the driver cancels. In sign-off the driver adds 73.8 ps to the launch
  (late derate) and 69.0 ps to the capture (early derate), and its 0.108 ns
  slew at the port slows the launch's first buffer (``sg13g2_buf_4``) by
  61.6 ps and the capture's (``sg13g2_buf_16``) by 49.1 ps. With 0.1 ps
  from the slew further down and -0.2 ps in the data path, the model's run
  has 17.2 ps more setup slack at both grades. The wires, derates,
  uncertainty, setup time and clock reconvergence (0) are the same in both
  runs. The models are unaffected, because their arcs are tabled against
  the clock pin's transition, which the chip's own driver sets.

Every extra supply adds an owner, a source, a set of pins and a set of
crossings, as section 13 of the same guide puts it, and the views name each
of them for ``VDD_FEC``. Its owner is the chip's switch and its source the
four north taps. It feeds the cells of ``u_fec`` and the four delay SRAMs,
and it crosses the north strip on TopMetal1 without cuts. Cell supply pins
in the netlist and the layout are tied by domain, never by a blanket rule
on the pin name, which would join the two rails.
