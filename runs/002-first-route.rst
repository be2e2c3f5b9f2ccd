First routed layout
===================

The first pass through global and detailed routing (on commit c3ec6b8 with
the clock trunk added) ended with three markers, all on TopMetal1 at the
north edge and each on a single supply net::

   [WARNING DRT-9910] 3 violations are left after 7 rounds; this layout does not close.
   violation type: Metal Spacing  srcs: net:VDD_FEC  bbox = (375.94, 1421.88) - (376.24, 1441.88) on Layer TopMetal1
   violation type: Metal Spacing  srcs: net:VSS      bbox = (1028.44, 1446.88) - (1029.24, 1466.88) on Layer TopMetal1
   violation type: Metal Spacing  srcs: net:VDD      bbox = (1289.64, 1396.88) - (1290.24, 1416.88) on Layer TopMetal1

Each marker is a gap of 0.3 to 0.8 um between a tap's 50 um jumper and a
strap of the same rail, where both reach the rail's header. The grid script
kept jumpers clear of other rails' straps only. It now lets a jumper overlap
a strap of its own rail or keeps it at least 3 um away, and the next route
closed with no marker.

The same pass showed three faults of the flow around routing, each mended
before the next run:

- The fill step writes its database before its own hook, so fill cells in the
  FEC region stayed on ``VDD``. Fill and antenna cells now take the supply of
  their rows just before the final report.
- The floorplan check read wires with a method that the router's database
  lacks, so it stopped at the first routed DEF. It now walks the wire shapes.
- The scan trace of the check did not pass the delay cells that hold repair
  puts into the chains, and found 2,439 of 6,982 flops.

================== ============================= =============================
figure             first route                   second route
================== ============================= =============================
router markers     3                             0
antenna nets       0                             0
global overflow    0, 4 edges over the reduced   0, 4 edges over the reduced
                   capacity                      capacity
utilization        44.5%                         44.4%
================== ============================= =============================

Routing took 6 s and the whole flow from floorplan to GDS under two minutes
on 8 threads.
