Sign-off layout checks of the final layout
==========================================

Sign-off's placement, macros, grid, routing and antenna groups were run on
the final DEF and GDS of commit cdfc497, after the timing groups had passed
(record 004). All five passed::

   PASS  placement    3 of 3 items passed, 24 s
   PASS  grid         9 of 9 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  macros       7 of 7 items passed, 65 s
   PASS  routing      5 of 5 items passed, 229 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

================================ ==============
figure                           value
================================ ==============
placed cells                     52,871
cell area                        912,351 um2
macro area                       575,206 um2
utilization                      44.3%
signal wire                      3.32 m, 386,529 vias
TopMetal2 signal wire            0
router markers                   0
================================ ==============

The two notes are the checker's own limits and were not followed further.
The project's floorplan check passed all 52 items on the same DEF, among them
the FEC clock tree inside the fence and no always-on clock wire over it.

Not run here: drc, lvs, power and ir, which belong to the full sign-off run.
The GDS carries its pins on datatype 16 only, as the flow writes them.
