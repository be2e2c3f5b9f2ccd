# assabet-rtmr: link retimer datapath

The link retimer regenerates the forward link of an automotive video
repeater and carries its 200 Mb/s back channel. It takes 64-bit words from the
upstream PHY on the recovered clock `core_clk`, finds the block boundary,
descrambles, corrects each block's four interleaved Reed-Solomon (240,224)
codewords, rewrites the hop count, rebuilds the parity, and sends the block
through an elastic buffer to the downstream PHY on the local clock `tx_clk`,
at a latency that is the same with the decoder on or bypassed. The back
channel checks each far-end packet's CRC-16 and merges local replies at
packet boundaries. It is one flat block in IHP SG13G2 with ten two-port
SRAMs, and its FEC engine sits on a supply, `VDD_FEC`, that the chip
switches off for short cables. One layout serves two speed grades:
8.8 Gb/s with `core_clk` and `tx_clk` at 137.5 MHz, and 10 Gb/s at
156.25 MHz.

![Floorplan of the final layout](doc/layout.png)

The floorplan of release 4.4, drawn by `make layout-picture` from a query
of the final layout of run 37c, the same picture as release 4.3's: the FEC
region on `VDD_FEC` with its fence and its four delay SRAMs against its
east edge, the always-on zones on
`VDD` with their fences (west zone with the core reset synchronizer, south
channel, north strip with the two back-channel SRAMs, the counters and
the register file, east column with the output clamps, and the SRAM column
with the four transmit-buffer SRAMs), the 23 groups of spare cells, the
signal pins by interface on the west, north and east edges, and the 14
supply taps on TopMetal2 along the north edge. The shading is the density
of placed cells in 20 um bins.

![Routed layout](doc/layout_routed.png)

The same layout with its signal wires, drawn by the same target.

## Release 4.4

Release 4.4 is release 4.3 with its TopMetal2 tie straps spaced to the
kit's rule TM2.bR, which asks 5 um beside a TopMetal2 line wider than 5 um
over a run of more than 50 um. At each of the FEC region's three lane-band
boundaries the `VDD_FEC` and `VSS` tie straps, 10 um wide, stood 4 um
apart over the region's width of 1,506.72 um, so the GDS broke the rule at
(903.60, 376.11), (903.60, 638.82) and (903.60, 901.53) um at both grades
(`rtmr:drc:rule/TM2.bR` and `rtmr_g156:drc:rule/TM2.bR`). The straps now
stand 6 um apart. A step on the routed layout, after the timing ECO stage,
moves each strap and its cuts 1 um away from its boundary, so the
placement, the wires and the netlist are release 4.3's (record 037).
Drawing the straps apart before placement gave a new placement, since the
detailed placer reads the grid's cuts, and that layout missed the
utilization limit (47.01%) and sign-off's slew limit at four pins.
Sign-off's drc does not report TM2.bR on either layout, so `make
wide-metal-space` checks the rule on the final GDS in `make signoff`, and
its fault case must fail on an added line. The abstract's TopMetal2
obstructions over the tie straps move with them. Outline, pins, taps,
function and timing models are release 4.3's.

Release 4.4's figures come from run 37c in `runs/` (record 037): `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit
32fe0b3 with an empty home folder, in 68 minutes on 8 threads, which built
the layout, ran the sign-off command for both configurations with
`--record` and every project script (all passed), and `make views
THREADS=8` on the same checkout, which passed at both grades. Later
commits change documents and records only. CI's dry run on a clean clone
of 32fe0b3 passed in 703 s.

## Targets and results

Each figure is sign-off's in all four modes at the slow (1.08 V, 125 C),
typical and fast corners with extracted parasitics and 5% derates, or a
project script's on the same layout, from run 37c. Release 4.3's are from
run 36a (record 036), where the layout is the same but for the tie
straps.

| target | specification | 4.4 at 156.25 MHz | 4.4 at 137.5 MHz | 4.3 at 156.25 MHz | 4.3 at 137.5 MHz | status |
|---|---|---|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | 8.0 | the same | the same | met |
| forward latency, FEC on | at most 240 core cycles | 225 in the bench; below 240 at the worst case by the stage sum and the latency unit test | 225 | the same | the same | met, but see the open items on stops of `tx_clk` |
| forward latency, bypass | equal to FEC on | 225 | 225 | the same | the same | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty | +0.352 ns | +1.199 ns | the same | the same | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps | +0.060 ns | +0.060 ns | the same | the same | met |
| reset recovery, slow corner | slack at least 0 | +0.891 ns (`shift`), +1.683 ns functional | +0.891 ns, +2.529 ns | the same | the same | met |
| static IR drop under sustained traffic | at most 1.6% on each rail (2% at 1.25 times the power) | VDD 0.69%, VDD_FEC 0.81%, VSS 0.83% | 0.61%, 0.71%, 0.73% | 0.69%, 0.81%, 0.82% | 0.61%, 0.71%, 0.72% | met |
| power under sustained traffic, typical corner | (no limit) | 125.59 mW | 110.61 mW | the same | the same | -- |
| current under sustained traffic | (no limit) | VDD_FEC 69.0, VDD 35.7, VSS 104.7 mA | 60.7, 31.5, 92.2 mA | the same | the same | -- |
| sustained window | at least 2,800 core cycles | 18,519 ns (2,893 cycles) | 21,043 ns (2,893 cycles) | the same | the same | met |
| idle power, standard cells with fill | at most 15% of full load | 11.5% (8.16 of 71.03 mW) | 11.6% (7.24 of 62.56 mW) | the same | the same | met |
| die | at most 3,300,000 um2, 1.6:1, long east-west | 2,297.28 x 1,436.40 um, 3,299,813 um2, 1.599:1 | the same layout | the same | the same | met |
| utilization | 46.5% to 47.0% of the core on the final layout, at most 47% placed | 46.97% (1,445,691 um2) | the same layout | the same | the same | met |
| standard-cell area | at most 868,293 um2 (the budget, 47% less the repair swing) | **870,486 um2** | the same | the same | the same | **over the budget**, within 47% |
| pins and taps | release 4.0's table | the abstract's 324 pins and 14 taps (338 shapes) equal the table in `flow/pins.txt` | the same | the same | the same | met |
| cells | about 31,000 planned, 62,000 ceiling | 40,351 synthesized, 49,107 placed without fill | the same | the same | the same | under the ceiling |
| routing | no overflow at global routing | 24.43% of capacity used, 10 edges over, none short of tracks | the same | the same | the same | met |
| layers | signals on Metal1 to TopMetal1 | 0 signal shapes on TopMetal2 | the same | the same | the same | met |
| DRC, LVS, antennas, routing | no marker | 0 | 0 | the same | the same | met |
| TopMetal2 beside wide lines (kit rule TM2.bR), project check | 5 um of space beside a line wider than 5 um over more than 50 um | 0 places; the tie straps 6 um apart | the same layout | **3 places of 4.00 um** (sign-off reports none) | the same | met |
| SRAM clock offset, project report | 0.2 to 0.7 ns at slow, at least 0 at every corner | 0.300 to 0.487 ns slow, 0.120 ns lowest (fast) | the same layout | the same | the same | met |
| clock arrivals, project report | every register within 0.300 ns of its domain's mean (the project's own limit) | 0.271 ns (`core_clk`, slow) | the same | 0.272 ns | the same | met |
| scan, BIST, four-state runs | chains shift, BIST passes at speed on the final netlist, no output unknown | 32 chains in both power states, ten macros at 156.25 MHz, bypass bit-exact with the FEC outputs unknown | the same | the same | the same | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.6% and 96.4%; 93% and 90% | the same | the same | the same | met |
| spare cells | 23 groups, each cell within 550 um of a group on its rail | 432 cells; 517 um on `VDD_FEC`, 507 um on `VDD` | the same | the same | the same | met |
| STATUS spare flops (design review T2) | five `bc_clk` spare flops within 550 um of each STATUS cell (the plan's) | fifth flop at most 100.5 um | the same | the same | the same | met |

## What is closed and what is open

Closed for release 4.4: kit rule TM2.bR at the tie straps, reported as
`rtmr:drc:rule/TM2.bR` and `rtmr_g156:drc:rule/TM2.bR` with three places
each on release 4.3's GDS. The project's own check finds none on this
layout, and it stands in for sign-off's drc, which passes both layouts
and reports no marker of this rule on either. Sign-off gives **SIGNOFF
PASS** for `rtmr_g156` (156.25 MHz) and for `rtmr` (137.5 MHz) on one
layout in run 37c, each in all four modes
(`fec`, `bypass`, `shift`, `mbist`) at the slow, typical and fast corners
with 28 checks passed; `lock` is not applicable to a run in a checkout
without the lock beside it (`signoff lock` passes in the project), `record`
wrote both configurations' figures to `runs/signoff.csv`, and `frozen`,
`rebuilt`, `levels` and `faults` had nothing to judge. Every project script
passed on the same layout: the floorplan, domain, scan and spare check of
the final layout with the utilization band (74 items) and its fault case,
the TopMetal2 space check and its fault case, scan shift through all 32 chains in both power states, the two four-state
runs, the STATUS core-reset test at both grades, the stopped-clock bc
reset test and the fill-gap test on the final netlist, idle power at both
grades, the supply trace with its cut counts, the clock report with the
SRAM clock offsets at every corner, the reset report at both grades, the
power breakdown at both grades and its fault cases, and the grid trace.
The views of both grades pass their read-back check.

### Known issues

Open, listed rather than hidden. None of them comes from the kit's rules:

- **Standard cells stand 2,193 um2 over the area budget** of 868,293 um2
  (870,486 um2), of which the timing ECO's buffers are about 1,670 um2.
  Utilization, which the specification limits, is 46.97% against 47%, so
  the next change that adds area has almost no room (record 036). A change
  of the grid before placement also draws a new placement (record 037).
- The hunt's limits, which the plan states (design review H1, H4, H7, H9):
  a data or parity word that carries the sync field at the same bits in
  every block locks the receiver on it when the hunt starts between word 0
  and that word, or when it shares the sync field's word at a lower
  offset, and after a loss by four missing sync fields on a line that
  keeps its phase it is always taken; two false matches that move from
  block to block can hold both places and keep lock off; a candidate whose
  third sighting finds the aligner at another offset locks a block late.
  The middle one of three sightings in one word is not counted. No unit
  test covers the moving matches, the shared word with the false field in
  every block, or three sightings in one word.
- The timing ECO stage's margin of 0.15 ns rests on one layout, as does
  the routed repair's 0.45 ns, and the ECO adds buffers without a bound on
  their number.
- After a stop of `tx_clk` alone of 7 to 17 cycles the stall may not be
  raised before the restart, and then up to two words read at the old
  level leave as data up to 242 core cycles after their block's word 0,
  over the 240-cycle latency limit, before that block ends in fill words.
  A second stop within about 36 `tx_clk` cycles of an earlier one, or
  within 15 of a slip or a tx reset, is seen only by the level and the
  descriptor count, and near a multiple of 256 cycles gives no slip and no
  count (design review R2). The interface states both.
- After a tx reset during port B's BIST run the transmit side sends fill
  until port B's time-out of 8,191 core cycles, and the transmit-buffer
  fail bits read 0 even if port A failed, since the reset clears them.
- The merge's fetch of a reply's length word waits for a cycle without a
  write to the local queue, which the register port's spacing of writes
  bounds; a cycle-by-cycle writer of the unit alone could hold it off.
- A SNAPSHOT capture on the very edge where a core or tx reset falls could
  take a mix of old and new counts, seen only if two synchronizers resolve
  one edge apart. No test times a counter read's hold-off from the fourth
  `bc_clk` edge after a reset.
- The reload and snapshot tests print the late cycles drawn on each
  synchronizer but do not check them; in these tests some synchronizers
  never see a change (`u_tap.u_done_sync`, `u_bc.u_tap_req_sync`, and in
  the snapshot test `u_txbuf.u_state_sync` at most 3 times).
- Sign-off's power is counted from a simulation without cell delays, so
  glitch power is left out, as in every release.
- Releases 1.0 to 4.0 missed the IR target under sustained traffic. Only
  release 4.0 was measured with the window.
- The grid trace (`make grid-trace`) is the project's own solver at
  sign-off's instance powers. In run 37c it reads 0.74%, 0.98% and 0.96%
  on `VDD`, `VDD_FEC` and `VSS` at 156.25 MHz, 1.07 to 1.21 times
  sign-off's, so it compares grids and locates the drop; the figures are
  sign-off's.
- East of the FEC region the last `VSS` strap stands 120 um and the last
  `VDD` strap 64 um from the core's east edge. The worst `VDD` point lies
  there (0.69% at 156.25 MHz), and so did the worst `VSS` point of release
  4.3 (0.82%). In release 4.4 the worst `VSS` point is a cell at
  (1062.13, 150.95) um in the FEC region (0.83%).
- In the FEC region the last `VDD_FEC` strap stands 125 um from the
  region's east edge, against 12 um at the west, and nine `VSS` straps have
  no cuts onto the core's top rail (design review W6).
- The router wrote 85 um of clock wire with a non-default rule as taper
  (926 um on six nets in release 4.1); sign-off's clock and electrical
  checks pass on it (design review W8).
- `scripts/pin_table.py` places taps for release 4.0's straps; a new outline
  must lay out straps and taps together again (design review W9).
- `sustained_to_ns` adds 119 periods to the edge of the last block's first
  word; at 7.2727 ns the simulator's 1 ps grid runs the clock at 7.272 ns,
  so the figure is 83 ps late, 0.0004% of the window (design review W3).
- The latency unit test's stage counts are kept by hand beside the RTL's.
- The flow's own extraction reads the slow corner's wires earlier than
  sign-off's, by about 0.36 ns on the worst path of release 4.0's first
  release run, so the routed repair aims at 0.45 ns. That margin is
  measured on one layout, not derived, and a layout whose gap is larger
  could miss.
- Sign-off's mutant draw keeps four survivors: 15 (a syndrome clock gate's
  enable stuck at 1), 99 (a stage-busy term), 11 (`u_core_cfg.loaded`
  stuck at 1) and 111 (`u_bypass.valid_1` stuck at 1). The unit tests
  `fec_clocks`, `regs` and `bypass_path` catch 15, 11 and 111, and 99 was
  shown to change no signal (design review R23). Of the mutants made by
  hand of release 2.1's patch, 5 stay with their reasons in
  `tests/mutants/mutants.py`. Of two made by hand of the FEC clock wake,
  the FEC input valid stuck at 0 changes nothing that the power controller
  decides, and an off decision without the BIST hold has no test.
- The rtl check rests 21 of its compare points (Chien evaluators) on
  20,000 random cycles, as in earlier releases.
- At the start of a bc reset a receiver may take the defaults at its start
  rather than its end (the final values are the same). A clock that
  stopped after `bc_rst_n` fell takes up to eight `bc_clk` cycles after it
  runs again to reload, and the interface states the other stopped-clock
  limits (design review V2, V3, V6).
- The clock tree is balanced on placement estimates, and the clock
  report's spread changes with the placement (0.340 ns on release 4.2's
  layout, 0.194 to 0.272 ns on release 4.3's trials). The repair's area
  varied by up to 14,000 um2 between the trial layouts of release 4.2
  (record 033). A metal-only fix adds no cell.
- The taps keep release 1.0's order among themselves and the signal pins
  among themselves, but three taps stand on the other side of a signal pin
  than in release 1.0 (design review Z6).
- The hand-off views have the limits listed in *Link retimer integration*,
  section Hand-off views: the timing models leave out the crossings'
  exceptions and time the `bc_clk` and `tx_clk` chains' scan inputs against
  their own clocks, and the SDC files name internal reference pins, so they
  time the block flat.
- The power recovery that follows owns two items of the design review: the
  utilization check's floor of 46.5%, which a smaller layout in the same
  outline would fail (P2), and a budget written against standard-cell power
  under traffic with 137.5 MHz binding (P4). Standard cells draw 84.25 mW
  at 156.25 MHz and 74.23 mW at 137.5 MHz in the window, SRAMs the rest.

## Earlier releases

Release 4.3 (commit 605910c, records 035 and 036) is release 4.2 with its
receive hunt repaired: the hunt follows two candidates, so a data word that
carries the sync pattern in every block, or a single false match between
the true sightings, no longer keeps or delays lock. Its layout gained the
timing ECO stage, and its GDS breaks kit rule TM2.bR at the three tie strap
pairs that release 4.4 moves apart. Release 4.2 (commit 322cb68, records 033 and 034) is release 4.1 with
seven faults of its RTL repaired: stops of `tx_clk` alone, the transmit
buffer's pointer-step assertion, the merge after a reply, port B's BIST
after a tx reset, `STATUS.snapshot_busy` and counter reads at a core or tx
reset, and the hunt after a second phase change. Its hunt has the fault
that release 4.3 repairs, and its layout missed the project's clock report
at 0.340 ns. Release 4.1 (commit ceed18a, records 030 to 032) is release 4.0 with its
power and IR drop judged under sustained traffic and a power grid sized for
it. Its RTL has the seven faults that release 4.2 repairs. Release 4.0
(commit 8009402, records 027 to 029) is release 3.1 in the
chip's smaller slot. Its sign-off judged power and IR drop over the whole
workload run; under sustained traffic its grid drops 2.03% on `VDD_FEC` and
1.68% on `VSS` at 156.25 MHz (record 030), over the specification's 1.6%.
This is a finding of release 4.1 and holds for the grid of every earlier
release too, whose sign-off averaged the same way (releases 1.0 to 3.1 were
not measured again). Release 3.1 (commit 0759f25, records 025 and 026) is
the last in release 1.0's outline, with the latency cap and the floorplan's
weaknesses mended. Release 3.0 (commit 6e294ce, records 023 and 024) is the
first build of the 10 Gb/s grade, whose latency can exceed 240 core cycles
by a fraction of a cycle in one corner case. Release 2.1 (commit aec0d97,
records 021 and 022) is a metal-only ECO of release 2.0 that mends a bc
reset while `core_clk` or `tx_clk` is stopped, on nine spare cells of the
north strip. Release 2.0 (commit 45ab3b7, records 019 and 020) is the
block's second tape-out, a full build with the spare cells and the designed
reset trees. Release 1.1 (commit a74c992, records 017 and 018) is the
all-layer ECO of release 1.0 that fixed STATUS after a core reset. Release
1.0 (commit 30c3f65, records 015 and 016) is the first tape-out. Each
README at its commit gives its targets and results, and each commit carries
its own copy of the limits, so a rebuild is judged by its own release's
limits: before release 4.1 those average power over the whole run.

The main line builds release 4.4 alone. Rebuild each earlier release from
its commit on a clean checkout, which needs no tag:

    git worktree add ../rtmr-4.3 605910c && cd ../rtmr-4.3 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-4.2 322cb68 && cd ../rtmr-4.2 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-4.1 ceed18a && cd ../rtmr-4.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-4.0 8009402 && cd ../rtmr-4.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-3.1 0759f25 && cd ../rtmr-3.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-3.0 6e294ce && cd ../rtmr-3.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-2.1 aec0d97 && cd ../rtmr-2.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-2.0 45ab3b7 && cd ../rtmr-2.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.1 a74c992 && cd ../rtmr-1.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.0 30c3f65 && cd ../rtmr-1.0 && make signoff THREADS=8 && make views THREADS=8

At aec0d97, `make signoff` rebuilds release 2.0 byte for byte, holds it to
the sums in `runs/release-2.0.md5`, makes the ECO on its database and signs
off both, and `make views` builds both sets of views; at a74c992 it does
the same for release 1.0 and its ECO. The tags `v1.0` to `v3.1`, `v4.0` to `v4.3`
name the same commits where a clone has them (`v4.2` is 322cb68, whose
build inputs are those of 4e00b3a, and `v4.3` is 605910c, whose build
inputs are those of e84ce64), and `v4.4` names the commit of this README,
whose build inputs are those of 32fe0b3. The scripts of both ECO
stages stay in `eco/` on the main line for the next ECO, and so do the
locked limits `signoff/rtmr_eco1.limits.toml` and
`signoff/rtmr_eco2.limits.toml`.

## Hand-off views

`make views` writes the views of the final layout for each grade, under
`build/flow/final/views_156/` (6.4 ns) and `build/flow/final/views_138/`
(7.2727 ns):

| view | file | built by |
|---|---|---|
| layout, merged with the ten SRAMs | `rtmr.gds` | `make views` (after `make signoff`) |
| abstract: pins as placed, the 14 TopMetal2 taps, obstructions | `rtmr.lef` | `make views` |
| timing model of each corner, `fec` mode | `rtmr_slow.lib`, `rtmr_typ.lib`, `rtmr_fast.lib` | `make views` |
| netlist with scan stitched and the spare cells | `rtmr.v` | `make views` |
| power intent: `VDD`, `VDD_FEC`, `VSS`, clamps | `rtmr.upf` | `make views` |
| parasitics of each corner | `rtmr_slow.spef`, `rtmr_typ.spef`, `rtmr_fast.spef` | `make views` |
| constraints of each mode, standing alone | `rtmr_fec.sdc`, `rtmr_bypass.sdc`, `rtmr_shift.sdc`, `rtmr_mbist.sdc` | `make views` |
| static IR reports of the three rails under sustained traffic at the grade, with each rail's power, current and limit | `ir/` | `make views`, from the grade's sign-off run |
| supply trace with cut counts | `supply_trace.txt` | `make views` |

The layout, abstract, netlist, power intent and parasitics are the same in
both folders. `make views` ends with a read-back check (`PASS views`) that
every view is complete and agrees with the others and with the source
constraints, and with the check that the abstract's pins and taps equal
the pin and tap table in `flow/pins.txt`, from which the floorplan also
places the pins. The SPEF files and the models' wires come from the same extraction
as sign-off's. In run 37c the models' own runs gave a worst setup at the
slow corner of +0.369 ns at 6.4 ns and +1.215 ns at 7.2727 ns, against
sign-off's +0.352 and +1.199 ns. The models' constraints have no driving
cell, and the worst path's launch and capture clocks part at the
`core_clk` port, so the port driver's delay and slew are not common to
both (record 026, traced on release 3.1's layout, where the gap was 17.2
ps). The models are right, and with the drivers put back the same run
gives sign-off's figures.
*Link retimer integration* (`doc/integration.rst`) says how the block sits
in the chip, what each view leaves out and what the spare cells look like
to the integrator.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, router,
simulator, equivalence checker), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3, KLayout, and the sign-off
command `signoff`, which judges the design. The test command, which `.ci/run`
calls on a clean clone, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | vectors and model self-test, bench, mutants and coverage through sign-off at 137.5 MHz, the bench at 156.25 MHz, unit tests, flow through placement, floorplan and spare check and its fault case, equivalence of the placed netlist, and sign-off's check of the placed design at both grades |
| `make bench` | the bench on the RTL, all twelve runs, at both grades |
| `make unit` | the unit tests |
| `make mutant-check` | mutants made by hand in copies of the RTL: sign-off's survivors, those of the STATUS catch and those of the bc reset fix, each judged by its unit test, an equivalence run or the lockstep sweep |
| `make place`, `make final` | the layout through placement, or to the final DEF, GDS and netlist with the timing ECO stage and the tie straps' move on the routed database, each stage saved under `build/flow` |
| `make place-classes`, `make cts-classes` | timing at the slow corner by class of path, after placement or after the clock trees |
| `make signoff` | the layout to GDS from a clean checkout, the sign-off command for both grades and the project's own scripts on it |
| `make netsim` | scan shift through every chain, the two four-state runs, the STATUS core-reset test at both grades, the stopped-clock bc reset test and the fill-gap test, on the final netlist |
| `make owncheck` | idle power ratio at both grades, supply trace with cut count, utilization and clock report with the SRAM clock offsets, reset report |
| `make clock-report-fault` | the clock report on a copy with one SRAM port clocked late, which it must fail |
| `make check-final` | floorplan, domain, scan and spare targets on the final layout |
| `make check-final-fault` | the same check on a copy with the core widened by 24 um, which it must fail by utilization alone |
| `make wide-metal-space`, `make wide-metal-space-fault` | TopMetal2 space beside lines wider than 5 um on the final GDS (kit rule TM2.bR), or the same check with one line added 4 um below the `VDD` header, which it must fail on that line alone |
| `make check-floorplan-fault` | the floorplan check on a copy with one FEC spare moved to `VDD`, which it must fail |
| `make reset-report` | the core and FEC reset trees: levels, buffers, arrival spread, recovery and removal at the slow, typical and fast corners |
| `make views` | hand-off views of the final layout at both grades |
| `make layout-picture` | the README's two pictures |
| `make synth-units` | cells, flops and standard-cell area of each unit, from a synthesis that keeps every module |
| `make area-breakdown` | standard-cell area by kind at each saved layout stage against the synthesized netlist |
| `make power-breakdown`, `make power-breakdown-fault` | each grade's power by kind of cell, by unit and by rail from sign-off's instance tables (`POWER_REPORTS`), with the cells that carry no unit in their names given the unit of the registers they drive in the final netlist (`POWER_NETLIST`), written to `build/power_breakdown.txt` and `.csv`, or the same script on six damaged copies of a table and on a netlist cut short, which it must fail |
| `make grid-trace` | each rail's static drop from sign-off's instance powers at 156.25 MHz (`GRID_TRACE_POWER`), and the split of its worst cell pin's and SRAM pin's drop over layers and cuts; with `GRID_TRIAL_DEF`, the current grid drawn under another layout's cells first |
| `make pin-table`, `make pin-table-check` | write the pin and tap table of the outline from release 1.0's, or check that it is as written |

`make views` needs the final layout and both sign-off runs' IR reports, so
run it after `make signoff`; the section Hand-off views lists what it
writes. The views' constraints stand alone and need no file of the sign-off
command. `doc/integration.rst` says how the block sits in the chip.

## Contents

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `eco/` | release 2.1's patches, spare map, metal-only stage and make rules, and the scripts of release 1.1's ECO stage |
| `model/` | Python reference model and vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench |
| `tests/` | vectors (`cases/`), unit tests (`unit/`), netlist benches (`netlist/`) |
| `constraints/` | timing constraints of the four modes, power intent |
| `flow/` | layout settings and scripts |
| `tools/` | how each tool is called, their versions, log excerpts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table and records of the layout and sign-off runs |
