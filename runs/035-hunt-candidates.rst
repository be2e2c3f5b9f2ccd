Release 4.3: the hunt's two candidates and their trial layouts
===============================================================

Release 4.2's hunt kept one candidate and let every other sighting replace
it. A data word that carries the sync pattern in every block (a fixed
payload word, scrambled the same in every block) then kept the receiver
from locking at all, since the true candidate at word 0 and the false one
replaced each other in every block, and a single false match between the
true sightings delayed lock by one or two blocks. Keeping the first
candidate instead, as release 4.1 did, fails a second phase change inside
the first sighted block. The hunt now follows two candidates, and the
plan's section Receive alignment and lock states the rule, its one
exception and its limits.

The repair took three steps, each reviewed or measured before the next:

========= ================================== ==================================
commit    hunt                               found by
========= ================================== ==================================
9a1ae17   two candidates; the aligner loads  the issue's three cases
          two words ahead of each one and
          compares it through the aligned
          word
b3be281   each candidate compared through    the first review (design review
          its own offset; the lowest and     H2, H3, H5, H6); the aligner also
          highest offset of a word start     moved at the lock cycle itself
          candidates; the aligner serves     when a candidate was due two
          the lock alone and holds at it     words later
ac7860c   the third sighting read from the   synthesis and trials 35b and 35c
          aligned word with a registered     (area and timing); the second
          ready flag; the sync search in     review's mutants (H8)
          groups of eight; one position
          counter and one bit of two
          sightings less
========= ================================== ==================================

``tb_rx`` grew from 60 rounds of the short-block case to 119 (1 to 119 words
at one phase) and gained 48 rounds of a false match in data words 2 to 110,
8 in data word 1, 12 of a false match in the true field's word, 4 of a
false match seen twice and 4 seen once just ahead of the true field, 4 with
both places held when the true field is first seen, and 4 of a one-word slip
of the line. On release 4.2's RTL::

   false sync in every block, word 2 bit 0, offset 63: no block passed on
   false sync in block 0, word 2 bit 0, offset 0: first block passed on starts 120 words after the third sync field
   false sync in block 1, word 2 bit 32, offset 37: first block passed on starts 240 words after the third sync field
   false match once ahead, word 119 bit 1, offset 5: first block passed on starts 120 words after the third sync field
   false match in the same word, 0 of 12 rounds passed on the expected block
   FAIL: tb_rx, 547 errors

On ac7860c every round passes in both simulators, and each of five mutants
of the hunt made by hand fails at least one section (the aligner loaded at
the lock or under the hold, a hold for a one-sighting candidate, a freed
place that cannot take its word's sighting, a lock without the ready flag).

Area and timing in synthesis
----------------------------

The first reviewed design put the 64-offset priority search, a compare
with each candidate's offset and the ready compare in front of
``block_begin``, which drives the block flags. Synthesis built the search
as one chain 64 long, missed the clock on it by its estimate and spent area
across the design, the FEC region included. ac7860c takes the search and
the compares off that path.

======================== ============== ============== =================
synthesis                area (um2)     receive unit   clock by estimate
                         of the design  alone (um2)
======================== ============== ============== =================
release 4.2              1,260,293      49,603         missed by 0.22 ns
9a1ae17 (trial 35a)      1,262,000      --             missed by 0.78 ns
b3be281 (trial 35b)      1,267,047      --             missed by 0.45 ns
35c (working copy)       1,267,061      53,565         missed by 0.45 ns
ac7860c (trial 35d)      1,264,031      53,229         met, 0.004 ns
======================== ============== ============== =================

The receive unit alone was synthesized at 6.4 ns with ideal ports, so only
its own column compares. Trial 35c was b3be281 with the candidates
compared against the lowest and highest sighting in place of a
64-to-1 selection, on a working copy.

Trial layouts
-------------

Each trial is ``make final THREADS=8`` on a clean clone with the RTL named,
judged by sign-off's timing groups (``--only timing``) at both grades and
by the project's floorplan check and clock report.

====== ========= ============ ============= ========== ============ ============
trial  commit    setup 6.4 ns setup 7.27 ns hold (ns)  utilization  clock report
====== ========= ============ ============= ========== ============ ============
35a    9a1ae17   +0.354       +1.200        +0.078     46.82%       0.194 ns
35b    b3be281   not run      not run       not run    47.01%       not run
35c    working   not run      not run       not run    47.05%       fails (area)
35d    ac7860c   -0.208       +0.638        +0.060     46.92%       0.272 ns
35e    e84ce64   +0.352       +0.891        +0.060     46.97%       0.272 ns
====== ========= ============ ============= ========== ============ ============

Trials 35b and 35c failed the floorplan check's utilization limit of 47.0%
and were not timed. Trial 35d missed setup at 6.4 ns::

   fail setup/fec/slow_1p08V_125C: -0.20814 ns (at least 0), u_rx/offset[4]$_DFFE_PP0P_/Q to u_rx/aligned[57]$_DFF_P_/D; 3 of 14506 endpoints miss, by 0.4251 ns in all

The flow's own final report read +0.11 ns on the same wires, after a
routed repair that aimed at 0.45 ns and kept 0.488 ns before routing again.
Placement had put the aligned word's registers in the south channel and the
shifter in the west zone, so two ``sg13g2_a22oi_1`` cells drove 78 and
106 fF round the south-west corner of the FEC fence, with slews of 1.0 and
1.4 ns at sign-off. Only five endpoints stood under 0.2 ns, all of them
bits of the aligned word.

Commit e84ce64 adds a timing ECO stage on the routed database
(``flow/timing_eco.tcl``). It extracts the flow's final DEF as sign-off
does, times it at the slow corner at 6.4 ns and, where the worst setup is
under 0.15 ns, sizes and buffers in place with every placed cell held,
routes the changed nets again with the fence closed to the global router,
and fills the rows. On trial 35d it read -0.210 ns, inserted 185 buffers
and resized 2 cells, routed with no violation, and gave +0.35 ns on a new
extraction of its result, with hold at the fast corner unchanged. Trial 35e
is that stage's result, and sign-off's timing groups pass at both grades.
The stage costs 0.05% of the core, and it leaves a layout that needs no
repair as it found it.

Not run or not met
------------------

Trials 35b and 35c were not timed, and no trial ran the whole sign-off; the
release run does (record 036). The ECO stage's margin of 0.15 ns is taken
from one layout. The reviews' model runs are not part of the project, and
no unit test covers a false field that holds both places with matches that
move from block to block (design review H4), a false field in every block
that shares the true field's word at a lower offset (H9), or the middle one
of three sightings in one word, which is not counted.
