Link retimer integration
========================

The retimer sits in the chip between the two link PHYs. The upstream PHY, on
the west side, delivers the recovered clock and the received words. The
downstream PHY, on the east side, takes the transmitted words on the local
transmit clock. The back channel runs the other way, from the far end on the
east side to the near end on the west side. The register port, the supply
switch handshake, the test access and all supply taps are on the north edge,
and the south edge has no pins. The block is flat and is handed over as one
hard macro with its own power grid.

Pins
----

============== ================= =========================================================
edge           place             pins
============== ================= =========================================================
west           middle            ``rx_data[63:0]``, ``rx_valid``, ``core_clk``,
                                 ``core_rst_n``
west           top               ``bc_tx_data[15:0]``, ``bc_tx_valid``, ``bc_tx_last``
east           middle, in the    ``tx_data[63:0]``, ``tx_valid``, ``tx_clk``,
               SRAM column gap   ``tx_rst_n``
east           top               ``bc_rx_data[15:0]``, ``bc_rx_valid``, ``bc_rx_last``
north          over the north    ``reg_*``, ``bc_clk``, ``bc_rst_n``, ``fec_pwr_en``,
               strip             ``fec_pwr_ok``, ``tck``, ``tms``, ``tdi``, ``tdo``,
                                 ``trst_n``, ``test_mode``, ``scan_en``,
                                 ``scan_in[31:0]``, ``scan_out[31:0]``
north          die edge          14 supply taps on TopMetal2
============== ================= =========================================================

You find the layer and position of every pin in the LEF abstract. Signals use
Metal1 to TopMetal1, and TopMetal2 carries power only. Each clock pin sits
with the interface it times, so the PHY's clock and data reach the block
together. Route the chip-level nets of each interface to its edge without
crossing the block. The block is timed with every input driven by
``sg13g2_buf_4`` and every output loading 20 fF, with the input and output
delays of *Link retimer interface*, section Ports. The chip must keep its
paths to and from the pins within those delays.

Supplies
--------

============ ===== ========================================== ==============================
rail         taps  where on the north edge                    feeds
============ ===== ========================================== ==============================
``VDD``      4     spread over the always-on zones            everything outside ``u_fec``
``VDD_FEC``  4     within the FEC region's east-west extent   ``u_fec`` and its four SRAMs
``VSS``      6     spread along the edge                      everything
============ ===== ========================================== ==============================

Every tap is a TopMetal2 pin of 60 by 20 um at the die edge. Connect each
tap to its rail by abutment with TopMetal2 of at least the tap's width. Each
rail may drop up to the specification's 2% inside the block at 1.25 times
the workload's power, and the chip's drop up to the taps adds to that.
``VDD`` and ``VDD_FEC`` run at 1.2 V, and ``VDD_FEC`` must never be tied to
``VDD``, because the block switches its FEC domain off through the chip's
supply switch.

The switch connects ``VDD_FEC`` to the chip's supply when ``fec_pwr_en`` is
high and reports the rail with ``fec_pwr_ok``. The block expects this of it:

- ``fec_pwr_en`` is a glitch-free level from a ``core_clk`` flop. It is low
  while ``core_rst_n`` is asserted and holds its value while ``test_mode``
  is 1.
- ``fec_pwr_ok`` rises only when ``VDD_FEC`` is within its operating range
  after ``fec_pwr_en`` has risen, and stays high while ``fec_pwr_en`` stays
  high. The block does not watch for a fall while the FEC domain runs.
- After ``fec_pwr_en`` falls, ``fec_pwr_ok`` may stay high while the rail
  discharges, for any time, but it must fall before the switch reports the
  next ramp. The block asserts ``fec_pwr_en`` again only after it has seen
  ``fec_pwr_ok`` low.
- The ramp may take any time. The block waits for ``fec_pwr_ok`` and then
  for 64 ``core_clk`` cycles (465 ns) of settling, and it restarts that
  count if ``fec_pwr_ok`` falls.
- ``fec_pwr_ok`` is synchronized by two ``core_clk`` flops, so it must hold
  each level for at least two ``core_clk`` periods to be seen.

The clamps on every FEC output are enabled before ``fec_pwr_en`` falls and
released only after the settle count, so the rail may collapse at any time
after ``fec_pwr_en`` falls.

Clocks and resets
-----------------

============ ============ ========================================================
clock        frequency    what the chip provides
============ ============ ========================================================
``core_clk`` 137.5 MHz    the clock recovered by the upstream PHY, with ``rx_data``
                          and ``rx_valid`` launched from it
``tx_clk``   137.5 MHz    the transmit PLL output, which follows the recovered
                          clock in frequency on average
``bc_clk``   12.5 MHz     the back-channel PHY clock, also used by the register host
``tck``      up to 25 MHz the test clock of the chip's JTAG chain
============ ============ ========================================================

The four clocks are asynchronous to each other, and none is divided or
generated inside the block, so each port is timed to the clock it enters
with. The transmit buffer absorbs the phase wander between ``tx_clk`` and
the recovered clock within 6 words (44 ns) either side of the set lag. A
frequency offset that is not tracked out causes slips, each of which costs
the block in flight.

The four resets ``core_rst_n``, ``tx_rst_n``, ``bc_rst_n`` and ``trst_n``
are active low and independent. Each may be asserted at any time, with or
without its clock, and released at any time, because the block synchronizes
the release. Hold all four asserted at power-up until ``VDD`` is stable and
the clocks run. The FEC domain needs no reset from the chip.

Test access
-----------

The TAP joins the chip's JTAG chain through ``tck``, ``tms``, ``tdi``,
``tdo`` and ``trst_n``. It has a 4-bit instruction register, IDCODE
32'h1000_4D53 after reset, and the instructions of *Link retimer datapath*,
section Test, among them the memory BIST start and status. ``tdo`` changes on
the falling edge of ``tck``, and after ``trst_n`` rises ``tms`` must stay 1
for two ``tck`` cycles.

Scan uses 32 chains of at most 400 flops on ``scan_in[31:0]`` and
``scan_out[31:0]``, shifted at 25 MHz with ``test_mode`` and ``scan_en`` at
1 and all four clocks running at 40 ns. Each chain lies within one clock
domain and one power domain. ``test_mode`` opens every clock gate, passes
the reset ports directly to the flops, and freezes the power controller, so
the FEC domain keeps the power state it had. To test the FEC chains, turn
the FEC domain on through ``CONTROL`` before raising ``test_mode``. With
``VDD_FEC`` off, the FEC chains read 0 at their outputs through the clamps.
While ``test_mode`` is 0, every ``scan_out`` reads 0.
Keep ``test_mode`` and ``scan_en`` at 0 in operation, and set the power
state you want to test before you raise ``test_mode``.

Hand-off views
--------------

The Makefile builds every view from the routed database. Each view comes
with the run that supports it. A check that did not run is listed as not
run and supports no claim, as *Power Planning: Connectivity, Grid Creation,
Checks and Handoff* (section 15, Acceptance, restore proof and handoff)
requires.

============== ===============================================================
view           content
============== ===============================================================
GDS            the merged layout with the ten SRAM macros
LEF            abstract with size, pins, the 14 supply taps on their nets and
               obstructions on every layer over the block
Liberty        timing model of the block at the slow corner (1.08 V, 125 C)
               and the fast corner
netlist        Verilog after scan insertion and repair, with supply
               connections for the UPF
SPEF           parasitics of the routed block at each corner
SDC            constraints of the ``fec``, ``bypass``, ``shift`` and ``mbist``
               modes
UPF            supplies ``VDD``, ``VDD_FEC`` and ``VSS``, the two domains,
               their power states and the clamp strategy on the existing
               clamp cells
timing reports setup and hold in every mode at both corners with extracted
               parasitics
IR reports     static drop on ``VDD``, ``VDD_FEC`` and ``VSS`` at the
               workload's power
============== ===============================================================

Every extra supply adds an owner, a source, a set of pins and a set of
crossings, as section 13 of the same guide puts it, and the hand-off names
each of them for ``VDD_FEC``. Its owner is the chip's switch. Its source is
the four north taps. It feeds the cells of ``u_fec`` and the four delay
SRAMs, and it crosses the north strip on TopMetal1 without cuts. Cell supply
pins in the netlist and the layout are tied by domain, never by a blanket
rule on the pin name, which would join the two rails. The forum thread *DRC
Violations on Auto-generated layout using Innovus* shows such a fault
surfacing as short markers on the supply net.
