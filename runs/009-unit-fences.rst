Units in their zones
====================

The plan puts the logic of ``bc_clk`` and ``tck`` (back channel, registers,
TAP, power controller) in the north strip, and the ``tx_clk`` logic in the
east zone. The placer had put most of the register file, all of the power
controller and part of the TAP in the east column, beside the counters they
read, so the ``tck`` tree served the east column. The floorplan check has
two new items, ``zone:north`` and ``zone:east``, which take every cell of the
named units and every register whose clock traces back to the zone's clocks.
On run 10d, the flow of d3d9144, they fail::

   FAIL zone:north: 982 cells of u_bc/*, u_regs/*, u_tap/*, u_power_ctrl/*, u_bc_rst/*, u_tck_rst/*
        and registers of bc_clk, tck in x 150.24 to 1755.84, y 1224.72 to 1466.64; outside: 555, ...
   FAIL zone:east: 719 cells of u_txbuf/*, u_tx/*, u_tx_cfg/*, u_tx_stat/*, u_tx_rst/* and registers
        of tx_clk in x 1755.84 to 2365.92, y 30.24 to 1466.64; outside: 73, ...

The floorplan now makes two regions and groups by instance query: the north
strip for those units and every register of ``bc_clk`` and ``tck``, and the
east SRAM column for the ``tx_clk`` units and every register of ``tx_clk``.
The first try (run 09a) showed that the placer treats an inclusive region
as a fence for every other cell too. Synthesis names the registers of a
flat unit but few of its gates, so the unnamed logic was pushed out into
the west zone and the south channel, and global routing failed::

   [WARNING GRT-1285] 3282 nets must cross the edge of the area from (1360.8, 0.0) to (2340.5, 259.2) um,
        but at these settings the router counts 1441 tracks across it, so the route can't finish.

The unnamed logic now joins the fence of the cells it shares nets with, by
majority over rounds, with named cells of other units voting against and
nets of over 16 pins left out: 3,892 cells go north and 1,186 east. The
fences leave a band of 25 um along the die's edge to the pins' buffers, which
the flow adds before global placement and which no fence could hold. Cells
that the flow adds later and that stand in a fence join it before each
legalization (``flow/domain_fix.tcl``); the repairs put their own buffers
in the group of the cell they serve.

=============================== ============ ============
figure                          run 10d      run 10c
=============================== ============ ============
north units outside the strip   555          0
tx_clk logic outside the east   73           0
north fence, cells              none         5,417
east fence, cells               none         1,625
north fence's area in cells     none         65%
(placer's count)
=============================== ============ ============

Tie cells and antenna diodes take the name of the pin they serve, such as a
north SRAM's, and the check leaves them out. The transmit side's core_clk
logic stays unfenced in the east column. The north fence is fuller than the
placer's density target of 60% (GPL-0302), and placing it looser would need
a wider strip. The ``tck`` tree was not looked at beyond the registers'
places.
