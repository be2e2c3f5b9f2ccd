Outline from the final cell area
================================

The die of 2,396.16 by 1,496.88 um came from the first estimate of the
final cells, (synthesized area + 14.5 um2 a flop) x 1.2. The final layouts
came out smaller than that, and the floorplan check read 44.3% to 44.6%
against the specification's 47%::

   PASS utilization: 44.6% of the core in cells and macros, limit 47.0%

The core is now sized from run 06b's final layout: 920,483 um2 of standard
cells without fill and 575,206 um2 of SRAMs need a core of 3,182,300 um2 at
47%. With the 30.24 um margin on each side, a die 1.6 times as wide as tall,
and a core of whole rows (3.78 um) and sites (0.48 um), the nearest size
below that limit is 371 rows of 4,750 sites:

=================== ============================ ============================
figure              before                       after
=================== ============================ ============================
die                 2,396.16 x 1,496.88 um       2,340.48 x 1,462.86 um
core                2,335.68 x 1,436.40 um       2,280.00 x 1,402.38 um
FEC region          x 150.24 to 1,755.84,        x 150.24 to 1,700.16,
                    y 113.40 to 1,224.72         y 113.40 to 1,186.92
lane band           277.83 um                    268.38 um
north strip         241.92 um                    245.70 um
=================== ============================ ============================

Every zone keeps its width (west zone 120 um, south channel 80 um rounded
to whole row pairs, north strip 245 um, east column 150 um, east SRAM column
460 um), and the FEC region takes what is left. The floorplan scripts find
the region, the SRAMs and the strips from the core, and no other size
changed. The lane bands still hold an SRAM slot of 237 um, and each
transmit SRAM still lies level with its lane band.

One latent fault showed on the new core. The transmit SRAMs below the gap
were each rounded down to a row on their own, so the channel in front of
SRAM 0 reached 2.6 um into SRAM 1 (the floorplan check's
``channel:u_txbuf/u_ram0`` failed in run 10a). The SRAMs next to the gap are
now placed first and the outer ones a whole slot beyond them.

================================== ============ ============ ============
utilization (cells and SRAMs)      run 06b      run 10d      run 10c
================================== ============ ============ ============
standard cells, um2                920,483      908,260      915,187
utilization                        44.6%        44.2%        46.6%
================================== ============ ============ ============

Run 10d is the flow of d3d9144 on the netlist of run 10c, whose RTL gates
more clocks than run 06b's. Run 10c has 6,900 um2 more cells than 10d, in
corner buffers (record 010) and in the repairs of the smaller core. The
final figure moves with the RTL, so the outline wants checking again at RTL
freeze. The plan's table of
measured sizes was not filled in here.
