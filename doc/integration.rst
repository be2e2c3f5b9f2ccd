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

Every figure below that a layout run can change comes from the sign-off run
of commit acc0f1a recorded in *Layout runs* (run 15c): its final DEF and
abstract, its sign-off reports and the output of the project's scripts in
the same run. The release run of 1.0 reproduced the same layout. Release
1.1 changes only what the next section lists.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0 in the register file. It changes what
STATUS shows after a core reset, as *Link retimer interface*, section
Registers, states: from the fourth ``bc_clk`` edge after ``core_rst_n``
falls, ``power_state`` and ``fec_path`` read 0 or a state held since the
fall, for a reset of any length. Release 1.0 can show the state from before
the reset for up to 10 ``bc_clk`` cycles after ``core_rst_n`` rises, so
software that reads STATUS after a core reset must allow for it there.

The ECO was made on release 1.0's routed database, with no spare cells, so
it adds cells on every layer (run 17a in *Layout runs*). Each hand-off view
of release 1.1 is built by ``make views`` from the ECO's layout under
``build/eco/final/views``, beside release 1.0's.

================= ===================================================================
view              release 1.1 against release 1.0
================= ===================================================================
netlist           242 cells added and 95 removed, all in the register file's fence
                  in the north strip; no cell of release 1.0 moved or resized. Five
                  new registers (``u_regs/status_core_caught``,
                  ``u_regs/status_core_steady``, ``u_regs/u_status_reset_sync/stage1``
                  and ``stage2``, ``u_regs/status_blank``) make 7,178 registers, of
                  which 7,006 are scanned: ``status_core_steady``, ``stage2`` and
                  ``status_blank`` join one ``bc_clk`` chain, 3 flops longer
GDS, SPEF         the new cells and the wires of 389 nets of release 1.0 routed again,
                  all in and near the north strip; every other net keeps its wires
timing models     rebuilt from the ECO's layout; sign-off's worst slacks are those of
                  release 1.0 within 2 ps
abstract          unchanged: outline, every pin and tap and the obstructions equal
                  release 1.0's, which ``make views`` checks
constraints, UPF  unchanged in the source. Each mode's written-out SDC names other
                  reference registers for ``core_clk``, ``bc_clk`` and ``tck``, the
                  ones nearest each clock's mean arrival, which the ECO moved by under
                  1 ps; every delay, case value and exception is as in release 1.0
IR drop           unchanged to 0.01% (``VDD`` 0.74%, ``VDD_FEC`` 0.98%, ``VSS``
                  0.95%)
================= ===================================================================

Pins
----

The abstract carries the pins of the final DEF. Signals use Metal2 on the
north edge and Metal3 on the east and west edges, each pin 0.20 by 0.72 um
with its long side across the edge, and TopMetal2 carries power only. A
position is the pin's centre along its edge, in um from the lower-left
corner of the die. Route each interface to its own edge without crossing
the block, so that a clock and the data it times arrive together.

West edge, Metal3:

================= === ===== ========================
port              dir width y (um)
================= === ===== ========================
``rx_valid``      in  1     642.18
``rx_data``       in  64    643.02 to 695.94
``core_rst_n``    in  1     820.26
``core_clk``      in  1     821.10
``bc_tx_last``    out 1     1,198.26
``bc_tx_valid``   out 1     1,201.62
``bc_tx_data``    out 16    1,208.34 to 1,243.62
================= === ===== ========================

East edge, Metal3, in the gap between the transmit SRAMs and above them:

================= === ===== ========================
port              dir width y (um)
================= === ===== ========================
``tx_data``       out 64    642.18 to 695.10
``tx_valid``      out 1     695.94
``tx_clk``        in  1     708.54
``tx_rst_n``      in  1     821.10
``bc_rx_data``    in  16    1,289.82 to 1,325.10
``bc_rx_last``    in  1     1,341.90
``bc_rx_valid``   in  1     1,371.30
================= === ===== ========================

North edge, Metal2:

================= === ===== ========================================
port              dir width x (um)
================= === ===== ========================================
``scan_en``       in  1     450.72
``reg_wdata``     in  32    451.68 to 1,372.32
``bc_clk``        in  1     826.08
``tms``           in  1     956.64
``trst_n``        in  1     960.48
``tdi``           in  1     961.44
``tdo``           out 1     964.32
``bc_rst_n``      in  1     966.24
``tck``           in  1     977.76
``fec_pwr_ok``    in  1     1,060.32
``fec_pwr_en``    out 1     1,090.08
``test_mode``     in  1     1,105.44
``reg_rdata``     out 32    1,127.52 to 1,400.16
``reg_addr``      in  12    1,153.44 to 1,385.76
``reg_write``     in  1     1,369.44
``reg_req``       in  1     1,395.36
``reg_ack``       out 1     1,399.20
``scan_in``       in  32    105.12 (chain 0) to 2,295.84 (chain 31)
``scan_out``      out 32    106.08 (chain 0) to 2,294.88 (chain 31)
================= === ===== ========================================

The two scan pins of each chain lie side by side, 0.96 um apart, in chain
order from west to east, each pair above the part of the die where its
chain runs. That makes 324 signal pins. The meaning and timing of each port are in *Link
retimer interface*, section Ports.

Supplies
--------

The block has 14 supply taps, all TopMetal2 pins of 60 by 20 um at the north
edge of the die (y 1,442.86 to 1,462.86). The ``VDD_FEC`` taps lie over the
FEC region and the ``VDD`` taps over the always-on zones.

=========== ====================================================================
rail        taps, x from and to (um)
=========== ====================================================================
``VDD``     64.24 to 124.24, 636.88 to 696.88, 1,157.52 to 1,217.52,
            1,975.20 to 2,035.20
``VDD_FEC`` 313.98 to 373.98, 701.46 to 761.46, 1,090.94 to 1,150.94,
            1,482.42 to 1,542.42
``VSS``     190.24 to 250.24, 570.24 to 630.24, 950.24 to 1,010.24,
            1,330.24 to 1,390.24, 1,710.24 to 1,770.24, 2,096.24 to 2,156.24
=========== ====================================================================

Feed every tap from the north with TopMetal2 at least as wide as the tap,
and keep the chip's other TopMetal2 off the block, which the abstract
obstructs. The block's grid was analysed with all 14 taps as its only
sources, so a tap left open moves its current to the others and raises the
drop. ``VDD`` and ``VSS`` come from the chip's always-on grid. ``VDD_FEC``
comes from the output of the chip's switch and must never be tied to
``VDD``. Both run at 1.2 V, so the block has no level shifters.

Sign-off's power check measured 62.76 mW on the workload run (sustained
FEC-on video with error bursts at the correction limit) at the typical
corner. The check splits it by instance, as the grid connects them. Every
cell and SRAM inside ``u_fec`` draws from ``VDD_FEC``, every other one from
``VDD``, and ``VSS`` returns both.

=========== =========== ============== =================== ===============
rail        power (mW)  current (mA)   current at 1.25     cells and SRAMs
                        at the         times the workload
                        workload       (mA)
=========== =========== ============== =================== ===============
``VDD_FEC`` 40.49       33.7           42.2                ``u_fec``
``VDD``     22.27       18.6           23.2                the rest
``VSS``     62.76       52.3           65.4                all
=========== =========== ============== =================== ===============

The specification allows a static drop of 2% on each rail at 1.25 times
the workload's power. The block is flat, so it was held to the whole 2%,
and no part of the limit was kept back for a level above it. Static drop is
linear in current, so the limit is 1.6% at the workload's power, where
sign-off's ir check measured it from ideal sources at the taps.

=========== ================ ============== ===============================
rail        worst drop (mV)  % of 1.2 V     % at 1.25 times the workload,
                                            against 2%
=========== ================ ============== ===============================
``VDD``     8.91             0.74           0.93
``VDD_FEC`` 11.8             0.98           1.23
``VSS``     11.4             0.95           1.19
=========== ================ ============== ===============================

The figures check against each other. The power of the two supplies adds
up, to rounding, to the 62.76 mW that ``VSS`` returns, each current is its
power over 1.2 V, and each percentage is its drop over 1.2 V. The drop of the chip's own grid from its supply to
the taps comes on top of the block's. The block leaves 0.77% of its 2%
unused on its worst rail (``VDD_FEC``), so the chip's budget must hold the
chip's drop to the taps and the block's drop together.

FEC supply switch
-----------------

The switch is outside the block. ``fec_pwr_en`` asks for ``VDD_FEC`` and
``fec_pwr_ok`` reports that it is up. ``fec_pwr_en`` comes from a
``core_clk`` flop, so it is free of glitches. It is low while ``core_rst_n``
is asserted and keeps its value while ``test_mode`` is 1. ``fec_pwr_ok``
passes two ``core_clk`` flops, so each of its levels must last at least two
``core_clk`` periods (14.5 ns) to be seen.

The power controller changes the supply in these steps, counted in
``core_clk`` cycles:

========== ===================================================================
change     steps in order
========== ===================================================================
FEC on     wait at least 4 cycles and until ``fec_pwr_ok`` is seen low, raise
           ``fec_pwr_en``, wait for ``fec_pwr_ok`` high for as long as it
           takes, count 64 settle cycles (465 ns), run the FEC clock for 4
           cycles with the FEC reset asserted, release the FEC reset, after 4
           more cycles release the clamps, and tag blocks FEC from the next
           block start
FEC off    switch to bypass at a block start (after two fill blocks, or
           forced after ``SWITCH_TIMEOUT`` blocks), wait until the FEC path is
           empty (``FEC_DELAY`` + 8 cycles after its last word) and any
           delay-buffer BIST has ended, stop the FEC clock, after 4 cycles
           enable the clamps, after 4 more assert the FEC reset, and after 4
           more drop ``fec_pwr_en``
========== ===================================================================

The switch must therefore do this:

- Connect ``VDD_FEC`` while ``fec_pwr_en`` is high. The ramp may take any
  time, and ``fec_pwr_ok`` rises only when ``VDD_FEC`` is within its
  operating range.
- Keep ``VDD_FEC`` up for as long as ``fec_pwr_en`` is high. The block
  watches ``fec_pwr_ok`` only during the settle count, which starts again
  from 0 when ``fec_pwr_ok`` falls and rises again. After the count the
  block trusts the rail, and a collapse of ``VDD_FEC`` is a fault of the
  chip. The clamps then pass the unknown outputs of the domain to the
  transmit buffer until software clears ``CONTROL.fec_request`` or the chip
  asserts ``core_rst_n``, which closes the clamps at once.
- Disconnect ``VDD_FEC`` at any time after ``fec_pwr_en`` falls. By then the
  clamps have been closed for 8 cycles (58 ns) and the FEC reset asserted
  for 4, so the rail may collapse at once.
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

============ ========== ================== ====================================
clock        period     interface          maximum delay at the block's ports
============ ========== ================== ====================================
``core_clk`` 7.2727 ns  forward receive    2.9 ns on ``rx_data``, ``rx_valid``
``core_clk`` 7.2727 ns  supply switch      1.818 ns on ``fec_pwr_en``
``tx_clk``   7.2727 ns  forward transmit   3.3 ns on ``tx_data``, ``tx_valid``
``bc_clk``   80 ns      back channel,      40 ns on ``bc_rx_*``, ``bc_tx_*``,
                        register port      ``reg_*``
``tck``      40 ns      JTAG               10 ns on ``tms``, ``tdi``, ``tdo``
============ ========== ================== ====================================

``core_clk`` is the clock recovered by the upstream PHY, and ``rx_data``
and ``rx_valid`` are launched from it. ``tx_clk`` comes from the transmit
PLL, which follows the recovered clock in frequency on average. The
transmit buffer absorbs phase wander within 6 words (44 ns) either side of
the set lag, and a frequency offset that is not tracked out causes slips,
each of which costs the block in flight. ``bc_clk`` is the back-channel PHY
clock, also used by the register host, and ``tck`` the test clock of the
chip's JTAG chain, at most 25 MHz.

Each delay counts from the clock's mean arrival at the block's registers,
not from its pin, so the chip's clock tree must balance the block's own
insertion delay. The asynchronous inputs (the four resets and
``fec_pwr_ok``) reach only synchronizers and are bounded by one period of
their clock, with no hold check. In scan shift every clock runs at 40 ns
and every port takes 16 ns.

============ ========== =========== ==========
clock        sign-off's mean arrival (ns)
------------ ---------------------------------
\            slow       typical     fast
============ ========== =========== ==========
``core_clk`` 2.287      1.445       0.978
``tx_clk``   0.946      0.594       0.392
``bc_clk``   0.910      0.573       0.381
``tck``      0.602      0.379       0.253
============ ========== =========== ==========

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
end through clamps. The TAP, the first stage of every synchronizer and the
power controller's state and output flops stay out of the chains, so 7,003
of the 7,173 registers are scanned.

========= ============ ============================================ ========== =======
domain    clock        chains                                       flops each flops
========= ============ ============================================ ========== =======
VDD_FEC   ``core_clk`` 2, 4 to 11, 13 to 16, 18, 19, 21, 22,        219, 220   4,397
                       24 to 26
VDD       ``core_clk`` 0, 3, 20, 27 to 29                           226        1,356
VDD       ``bc_clk``   1, 12, 17, 23                                208, 209   833
VDD       ``tx_clk``   30, 31                                       208, 209   417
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
  40 ns. The longest chain needs 226 shift cycles (9.04 us).
- Hold the four reset ports high while shifting, since under ``test_mode``
  they reach the flops directly.

The project's scan shift simulation shifts every chain on the final netlist
with the FEC domain on and off.

Memory BIST
-----------

Memory BIST runs March C- on all ten SRAMs, each port in its own clock and at
speed. You start it by writing 1 to bit 0 of ``BIST_CONTROL``, or through
the TAP with an Update-DR of ``MBIST_START`` holding 1, which keeps its
request up for four ``tck`` cycles. A start reaches all four controllers
together. You read the result in ``BIST_STATUS`` (done in [9:0], fail in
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
ends by a time-out 20,000 ``core_clk`` cycles after the start and its done
and fail bits stay 0. Run BIST with the link sending fill if you need the
traffic intact.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout under
``build/flow/final/views``, after ``make final`` has built the layout and a
sign-off run its IR reports. Each view comes with the run that supports it,
and a check that did not run supports no claim, as *Power Planning:
Connectivity, Grid Creation, Checks and Handoff* (section 15, Acceptance,
restore proof and handoff) requires.

=============================================== ==================================================
file                                            content
=============================================== ==================================================
``rtmr.gds``                                    the merged layout with the ten SRAMs
``rtmr.lef``                                    abstract with the outline, the 324 signal pins, the 14
                                                supply taps and obstructions over the block
``rtmr_slow.lib``, ``rtmr_typ.lib``,            timing model of each corner, built in the ``fec``
``rtmr_fast.lib``                               mode
``rtmr.v``                                      netlist after scan insertion and repair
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
driver to every arc. It is built in a session of its own for each corner,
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
``scan_in[1]``, ``[12]``, ``[17]`` and ``[23]`` have setup and hold arcs to
``bc_clk``, and ``scan_in[30]`` and ``[31]`` to ``tx_clk``, where the
constraints bound them by one period and check no hold. The 10 exceptions
on the asynchronous inputs are kept: ``core_rst_n``, ``tx_rst_n``,
``fec_pwr_ok``, ``trst_n`` and ``bc_rst_n`` each have a setup arc to their
own clock and no hold arc.

Each SPEF carries the wires extracted once with the kit's extraction
rules, which hold a single process model (no corner and no temperature of
their own). The three files are the same but for their capacitance unit,
``*C_UNIT`` 1.12 PF in ``rtmr_slow.spef``, 1 PF in ``rtmr_typ.spef`` and
0.88 PF in ``rtmr_fast.spef``, which scales every wire capacitance as
sign-off's corners take it. Resistance is the same in all three.

Points to know when using the views:

- The SDC files name internal clock pins of port registers as reference
  points for the port budgets, so they are meant for timing the block flat,
  with ``rtmr.v`` and a SPEF, not for the abstract alone. The reference
  pins were chosen with every corner loaded.
- The SPEF and the DEF hold the 17 antenna diodes that the router placed,
  which the netlist leaves out, since they have no logic function.
- The UPF names the FEC domain by its instance ``u_fec``, as in the RTL. The
  netlist is flat, so there ``u_fec`` is not an instance but the prefix of
  every cell name of the domain (``\u_fec/...``): a tool that reads the UPF
  with ``rtmr.v`` must take the domain's cells by that prefix.
- The slack that each model's own run prints (``make views``) differs
  slightly from sign-off's, since it is timed with the model's constraints
  and its own extraction: 0.495 ns of setup at the slow corner against
  sign-off's 0.506 ns.

Every extra supply adds an owner, a source, a set of pins and a set of
crossings, as section 13 of the same guide puts it, and the views name each
of them for ``VDD_FEC``. Its owner is the chip's switch and its source the
four north taps. It feeds the cells of ``u_fec`` and the four delay SRAMs,
and it crosses the north strip on TopMetal1 without cuts. Cell supply pins
in the netlist and the layout are tied by domain, never by a blanket rule
on the pin name, which would join the two rails.
