Cut arrays of the power grid
============================

The supply trace (``make supply-trace``) held the layout of run 06b to the
largest cut array that fits each strap crossing, and 305 of its 21,621
crossings fell short::

   TopMetal1-Metal5 TopVia1     VDD             79     79  18/15 (4), 54/45 (71), 348/290 (3), 396/300 (1)
   TopMetal1-Metal5 TopVia1     VDD_FEC         56     56  66/55 (56)
   TopMetal1-Metal5 TopVia1     VSS            141    141  66/55 (139), 354/295 (1), 408/295 (1)
   FAULT TopMetal2-TopMetal1 TopVia2 VDD: 2 crossings below the expected array, such as 250 of 280 cuts in 56.60 x 20.00 um at (1241.64, 1396.88)
   FAULT TopMetal1-Metal1 TopVia1 VDD: 4 crossings below the expected array, such as 5 of 6 cuts in 5.28 x 0.44 um at (1290.24, 1235.84)
   FAIL supply trace: 0 of 391000 supply pins not reached, 305 of 21621 crossings below the expected array, ...

Every crossing of a TopMetal1 strap over a 5 um Metal5 macro strap had five
rows of cuts where six fit. The grid generator keeps TopMetal1's enclosure
of 0.42 um on all four sides of the overlap, also across the strap, where
TopMetal1 runs on. The technology LEF asks 0.1 um of Metal5 there, and six
rows of 0.42 um cuts at 0.42 um spacing take 4.62 um of the 5 um strap. No
option of the grid generator's connection asks for more rows, so
``flow/grid_cuts.tcl`` now runs after the grid and gives every TopVia1 array
the rows and columns that fit its overlap, by the bound of section 9.2 of
Power Planning: Connectivity, Grid Creation, Checks and Handoff, with each
layer's enclosure taken at that layer's own edges. The same step gives the
two followpins that end under a strap their sixth cut, where the array is
bounded by the followpin's end and its Via1 enclosure.

Seven straps partly overlapped the 50 um jumper of a tap of their own rail.
The grid generator cut the jumper to the header and to the followpins, and
left the part of the strap beside it without cuts (250 of 280 at the header,
122 of 141 a layer down to a followpin). A jumper now either covers a strap
of its own rail or keeps 3 um clear of it.

The smaller die of record 008 showed a third fault. Its second run (07a)
stopped in the flow's final report::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 7 part(s) with 1610 cell and 0 block pins.
     The largest: (690.240, 1383.480) - (1160.160, 1391.040) um, 288 cell and 0 block pins; ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

The VDD header is the lowest of the three, 80 um below the die's top, and
the VDD straps ended at it. The rows above it between the north SRAMs, and
the SRAMs' upper Metal5 stripes, reached VDD only where a VDD tap's jumper
happened to cross them, as the tap at x 685 did on the old die. The VDD
straps now run on past their header to 2 um beyond the core's top rail,
without cuts to the VSS and VDD_FEC headers they cross, and the taps stay
where they were planned.

================================================ =========== ==========
figure (supply trace)                            run 10d     run 10c
================================================ =========== ==========
crossings below the expected array               305         0
of them TopMetal1 over a 5 um Metal5 strap       276         0
TopVia1 arrays enlarged after the grid           none        230
grid shapes not reached from a tap               0           0
supply pins not reached                          0 of        0 of
                                                 389,344     365,186
trace time                                       2 s         2 s
================================================ =========== ==========

Run 10d is the flow of d3d9144 on the same netlist as 10c. Sign-off's grid
check and its routing check, which counts cut spacing and enclosure against
the LEF, are in record 010. Static IR drop was not run here.
