Grid trials for sustained traffic
=================================

Record 030 found the region's east end without a ``VDD_FEC`` strap and the
straps short of metal for the sustained load. The taps stay where the pin
table puts them, so each trial changes only the TopMetal1 straps: their
number, spread and width over the FEC region and east of it. Strap cuts and
the Metal5 macro grids follow from the straps as before.

Trials on release 4.0's cells
-----------------------------

Runs 31a to 31g are ``make grid-trace GRID_TRIAL_DEF=`` on release 4.0's
final layout, at run 30a's instance powers at 6.4 ns. ``scripts/regrid.tcl``
takes the layout's supply and signal wires off and draws the grid script's
grid under its cells, as at the floorplan, so each trial takes about 15 s to
the drop and seven minutes with the split. Runs 31b to 31f were drawn by a
working copy of the grid script that read the widths and group counts from
the environment; the committed script (013cb16) holds run 31g's values.
Run 31a draws release 4.0's own grid and gives the same drop as the trace of
release 4.0's layout itself, so redrawing the grid changes nothing else.

===== ======================= ================== ================ ======= ======= =======
run   FEC region groups       VDD_FEC, VSS, VDD  east of region   VDD     VDD_FEC VSS
                                                 pairs, VSS, VDD
===== ======================= ================== ================ ======= ======= =======
31a   7, 196 um apart,        10, 10, 8 um       3, 10, 8 um      1.50%   2.39%   1.99%
      east 291 um bare        (release 4.0)
31b   10, 150.7 um apart      16, 16, 8 um       5, 14, 14 um     0.73%   0.91%   0.86%
31c   10                      10, 10, 8 um       5, 10, 10 um     0.84%   1.25%   1.22%
31d   10                      12, 12, 8 um       5, 10, 10 um     0.84%   1.10%   1.06%
31e   8, 188.3 um apart       16, 16, 8 um       4, 14, 14 um     0.84%   1.11%   1.07%
31f   8                       12, 12, 8 um       4, 12, 12 um     0.92%   1.33%   1.29%
31g   10                      14, 14, 8 um       5, 12, 12 um     0.75%   0.99%   0.95%
===== ======================= ================== ================ ======= ======= =======

The first draw of run 31b placed straps off whole microns. The grid
generator then dropped 406 cut arrays with a warning that it was removing
vias, and the transmit SRAMs' ``VSS`` pins were cut off from the rail.
Straps are now placed on whole microns from the core's west edge, where
every array stays, and each strap that would come within 3 um of another
rail's tap jumper moves in 2 um steps to the nearest place that clears it.

Run 31c keeps release 4.0's widths and only spreads ten groups evenly over
the region, so that its east end has straps too: ``VDD_FEC`` falls from 2.39
to 1.25%. That was the main cause. Widening the straps then lowers the drop
about as the inverse of the strap metal, since the straps carry most of it
(31d, 31g, 31b). Eight groups of wide straps (31e, 31f) do no better than ten
of narrower ones at the same metal, because the followpins between straps
grow with the square of the pitch. Run 31g was taken: it leaves at least
0.6% of the limit on every rail by this estimate, which reads 1.07 to 1.18
times sign-off's drop, and it puts 36 um of power metal every 150.7 um over
the region (24%) against 28 every 196 (14%).

Routed trial
------------

Run 31h is ``make final THREADS=8`` at 013cb16 in a scratch build folder that
held release 4.0's synthesized netlist (the synthesis inputs are the same),
12 minutes 52 s to GDS, followed by ``signoff run --only power,ir`` of both
grades and ``--only slack,electrical`` of ``rtmr_g156``, each on its own
output folder.

::

   drop/VDD 0.68175 % (at most 1.6), 8.18 mV at output5882 (2266.05, 185.387)
   drop/VDD_FEC 0.7285 % (at most 1.6), 8.74 mV at u_fec/_25272_ (1639.57, 154.648)
   drop/VSS 0.79017 % (at most 1.6), 9.48 mV at output5920 (2265.09, 166.532)
   figures: period_ns=6.4 setup_slack_ns=0.28621 hold_slack_ns=0.072806

========================= ============== ============== ============== ==============
figure                    release 4.0    release 4.0    trial 31h      trial 31h
                          6.4 ns (30a)   7.2727 ns      6.4 ns         7.2727 ns
========================= ============== ============== ============== ==============
power in the window       125.53 mW      110.55 mW      124.78 mW      109.90 mW
IR VDD                    1.40%          1.24%          0.68%          0.60%
IR VDD_FEC                2.03%          1.79%          0.73%          0.64%
IR VSS                    1.68%          1.48%          0.79%          0.70%
setup, hold at 6.4 ns     +0.239, +0.083 --             +0.286, +0.073 --
========================= ============== ============== ============== ==============

The straps take routing resources on TopMetal1 and, through their cut
stacks, on Metal2 and Metal4 under them. Global routing's capacity and use
compare as follows; overflow stays negligible and detailed routing ended
with no violations.

============ ================= ================= =================== ===================
layer        capacity, 4.0     capacity, 31h     use, 4.0            use, 31h
============ ================= ================= =================== ===================
Metal2       234,842           215,869           28.97%              31.72%
Metal3       423,161           422,472           27.26%              28.65%
Metal4       561,882           516,871           21.52%              23.76%
Metal5       783,534           769,623           19.40%              19.77%
TopMetal1    59,902            50,947            16.84%              18.55%
total        2,063,321         1,975,782         22.61% (11 edges    23.99% (19 edges
                                                 over)               over)
============ ================= ================= =================== ===================

On the routed trial, ``make check-final`` passed 74 of 74 and ``make
supply-trace`` passed with every one of 25,894 crossings at its expected
array, among them 70 TopVia2 cuts from a header to a 14 um strap, and 16
TopVia1 and 34 cuts on each of Via4 to Via1 from a 14 um strap to a
followpin. Three designs were not needed: the first routed grid met the
limit on every rail at both grades.
