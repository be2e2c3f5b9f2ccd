Release 4.4: TopMetal2 space beside the tie straps
==================================================

Release 4.3's GDS breaks the kit's rule TM2.bR in three places: a TopMetal2
line wider than 5 um needs 5 um of space where it runs beside another for
more than 50 um. At each of the three lane-band boundaries of the FEC
region the ``VDD_FEC`` tie strap (10 um, 12 to 2 um below the boundary) and
the ``VSS`` tie strap (10 um, 2 to 12 um above it) stood 4 um apart over
the region's whole width of 1,506.72 um. Sign-off's drc passed the layout
in run 36a. The kit's own DRC script (``run_drc.py --table=topmetal2
--no_feol --no_density --run_mode=flat``, recommended rules on) executes
TM2.bR on release 4.3's GDS and reports no marker either.

The new project check ``make wide-metal-space`` reads the final GDS with
KLayout, keeps the TopMetal2 lines wider than 5 um, and reports every space
under 5 um beside them over a parallel run of more than 50 um. On release
4.3's layout, rebuilt from 605910c::

   4.00 um at (903.60, 901.53)
   4.00 um at (903.60, 638.82)
   4.00 um at (903.60, 376.11)
   FAIL wide metal space: 3 places where a TopMetal2 line wider than 5.0 um has less than 5.0 um of space over more than 50.0 um, least 4.00 um

The headers are 20 um tall on a 25 um pitch and keep exactly 5 um, which
the rule allows.

Straps drawn apart in the grid script (trial 37a)
-------------------------------------------------

Trial 37a drew each pair 6 um apart in ``flow/pdn.tcl`` (``VDD_FEC`` 13 to
3 um below the boundary, ``VSS`` 3 to 13 um above it) on a working copy of
605910c, with ``make final THREADS=8``. Up to the resized placement only
the six straps and the 60 TopVia2 arrays at their crossings differed from
release 4.3, and the cells stood in the same places. The detailed placer's
improvement step then came out different (HPWL 2,967,811.5 um against
2,968,505.0 um), and so did every stage after it. Run alone with the same
commands, the step gave trial 37a's result on release 4.3's resized
placement once its 60 TopVia2 arrays were moved, while moving the straps
alone changed nothing, so the step reads the cuts. A second build of 37a in another clean clone gave the same DEF byte
for byte.

The new layout needed no timing ECO (worst setup +0.436 ns on sign-off's
wires) but failed two limits:

=============================== ===================== =====================
figure                          release 4.3 (36a)     trial 37a
=============================== ===================== =====================
utilization                     46.97%                **47.01%** (limit 47.0%)
standard cells                  870,486 um2           871,460 um2
sign-off setup, 6.4 / 7.27 ns   +0.352, +0.891 ns     +0.438, +0.732 ns
sign-off hold                   +0.060 ns             +0.080 ns
sign-off electrical             pass                  **fail**: slew 2.537 ns at
                                                      ``_09814_/A`` and three
                                                      more pins, at most 2.507
=============================== ===================== =====================

The figures at 7.2727 ns are sign-off's overall setup, which includes the
``shift`` mode's recovery. The clock-tree stage's repair took 1,582 um2
less off the synthesized cells than in release 4.3 and added about 1,800
um2 more buffers, so the area moved by more than the ECO buffers that
trial 37a did without.

Straps moved on the routed layout (trial 37b)
---------------------------------------------

The grid script now draws the straps as release 4.3 did, and a step after
the timing ECO stage (``flow/tie_straps.tcl``, commit 4c0d9d3) moves each
strap and the cut arrays centred on it 1 um away from its boundary::

   timing eco: 185 cells changed, wrote .../results/ihp-sg13g2/rtmr/timing/6_1_fill.odb in 9 s
   tie straps: moved 6 straps and 60 cut arrays 1 um away from the lane-band boundaries
   PASS wide metal space: no TopMetal2 line wider than 5.0 um has less than 5.0 um of space over more than 50.0 um

The moved straps and arrays equal, line for line, those that trial 37a's
grid script drew. Trial 37b's final DEF differs from release 4.3's in
these 66 lines only, and its netlist is the same file. The fault case adds
one line 10 um wide 4 um below the ``VDD`` header and fails on it alone.

Release run (37c)
-----------------

Run 37c is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 32fe0b3 with an empty home folder, followed by ``make
views THREADS=8`` on the same checkout. The sign-off target took 4,057 s
(68 minutes) on 8 threads, with CI's dry run sharing the machine for its
first 12 minutes, and the views 231 s::

   tie straps: moved 6 straps and 60 cut arrays 1 um away from the lane-band boundaries
   SIGNOFF PASS rtmr_g156: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtmr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   74 passed, 0 failed
   PASS wide metal space: no TopMetal2 line wider than 5.0 um has less than 5.0 um of space over more than 50.0 um
   the wide metal check fails the added line alone, as it must
   PASS clock report: utilization 46.97% (limit 47%); largest offset from the mean arrival 0.271 ns at core_clk all slow (limit 0.300 ns)
   PASS views

Every project script passed. Sign-off's drc ran 862 of the kit's rules on
each grade's GDS with no marker. The final DEF is trial 37b's byte for
byte. Against release 4.3 only the figures that the straps' cuts and
their coupling to the wires below can move have changed. Release 4.3's drop
at 156.25 MHz was measured again for this table with ``signoff run
--only power,ir`` on its final layout, rebuilt from 605910c, since record
036 kept two decimals only.

================================== ========================= =========================
figure                             release 4.3               release 4.4 (37c)
================================== ========================= =========================
IR at 6.4 ns: VDD, VDD_FEC, VSS    0.6905, 0.8118, 0.8214%   0.6905, 0.8051, 0.8285%
worst VSS point at 6.4 ns          9.86 mV at an output      9.94 mV at a cell of the
                                   buffer, (2263.64, 113.61) FEC region, (1062.13,
                                                             150.95)
IR at 7.2727 ns                    0.61, 0.71, 0.72% (36a)   0.61, 0.71, 0.73%
clock report, ``core_clk`` spread  0.272 ns (36a)            0.271 ns
grid trace, worst cell pin, 6.4 ns not kept                  0.74, 0.98, 0.96%
================================== ========================= =========================

Setup (+0.352 ns at 6.4 ns, +1.199 ns functional at 7.2727 ns), hold
(+0.060 ns), recovery, power (125.59 and 110.61 mW), currents, idle power
(11.5% and 11.6%), utilization (46.97%), cells, coverage and mutants, spare
distances and the views' model setup (+0.369 and +1.215 ns) are run 36a's.
The abstract's TopMetal2 obstructions over the six tie straps moved with
them, and its pins and taps are unchanged. ``make layout-picture`` on this
layout draws both README pictures byte for byte as run 36a's.

Not run or not judged
---------------------

The kit's full deck with the recommended rules was run only as sign-off's
drc runs it; the project's check covers TM2.bR alone, on TopMetal2. The
netlist is release 4.3's, so no simulation, equivalence or unit test
changed, and sign-off ran them again. Standard cells stay 2,193 um2 over
the area budget, as in release 4.3.
