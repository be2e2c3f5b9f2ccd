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

The floorplan of release 3.1, drawn by `make layout-picture` from a query
of the final layout of run 25e: the FEC region on `VDD_FEC` with its fence
and its four delay SRAMs against its east edge, the always-on zones on
`VDD` with their fences (west zone with the core reset synchronizer, south
channel, north strip with the two back-channel SRAMs, the counters and
the register file, east column with the output clamps, and the SRAM column
with the four transmit-buffer SRAMs), the 23 groups of spare cells, the
signal pins by interface on the west, north and east edges, and the 14
supply taps on TopMetal2 along the north edge. The shading is the density
of placed cells in 20 um bins.

![Routed layout](doc/layout_routed.png)

The same layout with its signal wires, drawn by the same target.

## Release 3.1

Release 3.1 is release 3.0, the block's 10 Gb/s grade, with the forward
latency held within 240 core cycles in every case, and with the floorplan's
open weaknesses mended by design. It is a full build of level `rtmr` at
156.25 MHz in release 1.0's outline, with its pins and taps, and the same
layout is signed off at 137.5 MHz as well (`signoff/rtmr_g156.toml` and
`signoff/rtmr.toml`). The constraints take the period from `LINK_PERIOD`
(6.4 or 7.2727 ns). What changed against release 3.0:

- The transmit buffer caps the slip window's top edge at a read level of
  25 (`rtl/rtmr_txbuf.sv`). In release 3.0, and in releases 1.0 to 2.1,
  `LATENCY` 20 with the read level at the window's top edge (26) and a
  `tx_clk` edge inside the write pointer's crossing delay gave up to 240.05
  to 240.08 core cycles. The elaboration check now counts the crossing, and
  the latency unit test compares unrounded distances with the crossing
  delay modelled; it fails on release 3.0's RTL at 240.03 cycles. An
  integrator sees one change: at `LATENCY` 20 the read level may rise by 5
  words, not 6, before a slip (*Link retimer interface*).
- The register file's two spare groups stand at the STATUS logic, which
  placement splits either side of the far-end queue SRAM, one at each
  side with five `bc_clk` flops, and the floorplan check holds five such
  flops within 550 um of every STATUS cell (design review T2, closed).
  The block carries 432 spare cells.
- The always-on nets are buffered at the fence's corners and routed round
  the fence again until none is left over it, and the flow stops if one
  is. A scan net that one round of rerouting left over the fence was wired
  straight across it on TopMetal1 in the first layout of this release,
  which is how an always-on wire came to lie inside the fence in earlier
  trial layouts.
- Each SRAM read register is packed within its own fence, the scan output
  gates take free places beside their ports and are held from the clock
  tree on, and the always-on clock gates in the SRAM column are copied for
  each channel between the SRAMs. Each had failed a project check on a
  trial layout of this release (record 025).
- The power controller's unit test checks that the FEC clock stops
  exactly 3 cycles before the clamps (design review Y3, closed).

Release 3.1's figures come from run 25e in `runs/` (record 025): `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit
0759f25, in 2 hours 9 minutes 46 s on 8 threads, which built the layout, ran the
sign-off command for both configurations with `--record`, and every
project script; `make views THREADS=8` then wrote both grades' views on
the same checkout. Later commits change documents, records and pictures
only.

The shortest period that the SRAM read allows is 5.94 ns with the macro
and its read register clocked together, and 5.53 ns with the 0.40 ns clock
offset: the read takes 5.398 ns of clock to data out (5.141 ns at the slow
corner with the 5% late derate), 0.010 ns of wire and 0.353 ns of register
setup, and the period loses 3% to uncertainty. The worst setup path of both
grades is the receive unit's sync search, not an SRAM read.

## Targets and results

Each figure is sign-off's in all four modes at the slow (1.08 V, 125 C),
typical and fast corners with extracted parasitics and 5% derates, or a
project script's on the same layout, from run 25e; release 3.0's are from
run 24a (record 024) and release 2.0's from run 19c (record 019).

| target | specification | 3.1 at 156.25 MHz | 3.1 at 137.5 MHz | 3.0 at 156.25 MHz | 2.0 at 137.5 MHz | status |
|---|---|---|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | 8.0 | 8.0 | 8.0 | met |
| forward latency, FEC on | at most 240 core cycles | 225 in the bench; below 240 at the worst case by the stage sum and the latency unit test | 225 | 225; up to 240.08 in one corner case | 225 | met |
| forward latency, bypass | equal to FEC on | 225 | 225 | 225 | 225 | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty | +0.217 ns | +1.064 ns | +0.439 ns | +0.410 ns | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps | +0.065 ns | +0.065 ns | +0.093 ns | +0.076 ns | met |
| reset recovery, slow corner | slack at least 0 | +1.688 ns (`shift`), +2.040 ns functional | +1.688 ns, +2.886 ns | +1.633 ns, +2.912 ns | +2.001 ns, +2.607 ns | met |
| static IR drop at the workload | at most 1.6% on each rail | VDD 0.83%, VDD_FEC 1.08%, VSS 1.07% | 0.74%, 0.96%, 0.96% | 0.83%, 1.20%, 1.07% | 0.64%, 1.06%, 0.99% | met |
| power at the workload, typical corner | (no limit) | 71.60 mW | 63.71 mW | 71.07 mW | 63.15 mW | -- |
| idle power, standard cells with fill | at most 15% of full load | 10.9% (7.89 of 72.53 mW) | 11.0% (7.00 of 63.89 mW) | 10.6% | 10.7% | met |
| utilization | 46.5% to 47% of the core on the final layout, at most 47% placed | 46.69% (1,493,011 um2) | the same layout | 46.73% | 46.80% | met |
| outline | 1.6:1, long east-west, 3,370,000 to 3,435,000 um2 | die 2,340.48 x 1,462.86 um, 3,423,795 um2, release 1.0's | the same | the same | the same | met |
| pins and taps | release 1.0's | the abstract's 327 pins and taps equal release 1.0's | the same | the same | the same | met |
| cells | about 31,000 planned, 62,000 ceiling | 43,882 synthesized, 52,621 placed without fill | the same | 43,714, 52,619 | 43,780, 53,315 | under the ceiling |
| layers | signals on Metal1 to TopMetal1 | 0 signal shapes on TopMetal2 | the same | the same | the same | met |
| DRC, LVS, antennas, routing | no marker | 0 | 0 | 0 | 0 | met |
| SRAM clock offset, project report | 0.2 to 0.7 ns at slow, at least 0 at every corner | 0.240 to 0.534 ns slow, 0.121 ns lowest (fast) | the same layout | 0.308 to 0.546 ns | none | met |
| clock arrivals, project report | every register within 0.300 ns of its domain's mean (the project's own limit) | 0.258 ns (`core_clk`, slow) | the same | 0.240 ns | 0.159 ns | met |
| scan, BIST, four-state runs | chains shift, BIST passes at speed on the final netlist, no output unknown | 32 chains in both power states, ten macros at 156.25 MHz, bypass bit-exact with the FEC outputs unknown | the same | the same | the same | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.7% and 96.2%; 93% and 90% | the same | the same | 98.7% and 96.1%; 93% and 90% | met |
| spare cells | 23 groups, each cell within 550 um of a group on its rail | 432 cells; 524 um on `VDD_FEC`, 515 um on `VDD` | the same | 428 cells; 530 and 543 um | 428 cells; 525 and 541 um | met |
| STATUS spare flops (design review T2) | five `bc_clk` spare flops within 550 um of each STATUS cell (the plan's) | fifth flop at most 100.2 um | the same | 634 and 720 um for the fourth and fifth | the same as 3.0 | met |

## What is closed and what is open

Closed for release 3.1: sign-off gives **SIGNOFF PASS** for `rtmr_g156`
(156.25 MHz) and for `rtmr` (137.5 MHz) on one layout in run 25e, each in
all four modes (`fec`, `bypass`, `shift`, `mbist`) at the slow, typical and
fast corners with 28 checks passed; `lock` is not applicable to a run that
writes the record, `record` wrote both configurations' figures to
`runs/signoff.csv`, and `frozen`, `rebuilt`, `levels` and `faults` had
nothing to judge. Every project script passed on the same layout: the
floorplan, domain, scan and spare check of the final layout (every read
register at its pin, the FEC clock enable out of the chains, no always-on
wire over the fence, the spares within their distance and five `bc_clk`
spare flops beside the STATUS logic), scan shift through all 32 chains in
both power states, the two four-state runs, the STATUS core-reset test,
the stopped-clock bc reset test and the fill-gap test on the final
netlist, idle power at both grades, the supply trace, the clock report
with the SRAM clock offsets at every corner, and the reset report at both
grades. The views of both grades pass their read-back check, and the
abstract's pins and taps equal release 1.0's. `signoff/pending` is empty.

Open, listed rather than hidden:

- The latency unit test's stage counts are kept by hand beside the RTL's.
- A trial layout of release 2.0 once had an always-on wire 0.25 um inside
  the fence. The case traced in release 3.1, a net left over the fence by
  the rerouting, now stops the flow, but that trial's own case was not
  reproduced, and the floorplan check stays the guard.
- Sign-off's mutant draw keeps four survivors: 15 (a syndrome clock gate's
  enable stuck at 1), 99 (a stage-busy term), 11 (`u_core_cfg.loaded`
  stuck at 1) and 111 (`u_bypass.valid_1` stuck at 1). The unit tests
  `fec_clocks`, `regs` and `bypass_path` catch 15, 11 and 111, and 99 was
  shown to change no signal (design review R23). Of the mutants made by
  hand of release 2.1's patch, 5 stay with their reasons in
  `tests/mutants/mutants.py`. Of two made by hand of the FEC clock wake, the FEC input
  valid stuck at 0 changes nothing that the power controller decides, and
  an off decision without the BIST hold has no test.
- The rtl check rests 24 of 23,498 compare points (Chien evaluators) on
  20,000 random cycles, as in earlier releases.
- A counter read that meets the start of a core or tx reset may return bits
  that the reset is clearing, and at the start of a bc reset a receiver may
  take the defaults at its start rather than its end (the final values are
  the same). A clock that stopped after `bc_rst_n` fell takes up to eight
  `bc_clk` cycles after it runs again to reload, and the interface states
  the other stopped-clock limits (design review V2, V3, V6).
- The clock tree is balanced on placement estimates. Utilization is 46.69%
  against 47%, about 9,800 um2 of room, and the repair varies by about
  3,000 um2 between layouts. A metal-only fix adds no cell.
- The hand-off views have the limits listed in *Link retimer integration*,
  section Hand-off views: the timing models leave out the crossings'
  exceptions and time the `bc_clk` and `tx_clk` chains' scan inputs against
  their own clocks, and the SDC files name internal reference pins, so they
  time the block flat.

## Earlier releases

Release 3.0 (commit 6e294ce, tag `v3.0`, records 023 and 024) is the first
build of the 10 Gb/s grade, signed off at both grades, whose latency can
exceed 240 core cycles by a fraction of a cycle in one corner case. Release
2.1 (commit aec0d97, tag `v2.1`, records 021 and 022) is a
metal-only ECO of release 2.0 that mends a bc reset while `core_clk` or
`tx_clk` is stopped, on nine spare cells of the north strip. Release 2.0
(commit 45ab3b7, tag `v2.0`, records 019 and 020) is the block's second
tape-out, a full build with the spare cells and the designed reset trees.
Release 1.1 (commit a74c992, tag `v1.1`, records 017 and 018) is the
all-layer ECO of release 1.0 that fixed STATUS after a core reset. Release
1.0 (commit 30c3f65, tag `v1.0`, records 015 and 016) is the first
tape-out. Each README at its tag gives its targets and results.

The main line builds release 3.1 alone, because its RTL holds the fixes of
both ECOs. Rebuild each earlier release from its tag on a clean checkout:

    git worktree add ../rtmr-3.0 v3.0 && cd ../rtmr-3.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-2.1 v2.1 && cd ../rtmr-2.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-2.0 v2.0 && cd ../rtmr-2.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.1 v1.1 && cd ../rtmr-1.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.0 v1.0 && cd ../rtmr-1.0 && make signoff THREADS=8 && make views THREADS=8

At `v2.1`, `make signoff` rebuilds release 2.0 byte for byte, holds it to
the sums in `runs/release-2.0.md5`, makes the ECO on its database and signs
off both, and `make views` builds both sets of views; at `v1.1` it does the
same for release 1.0 and its ECO. The scripts of both ECO stages stay in
`eco/` on the main line for the next ECO, and so do the locked limits
`signoff/rtmr_eco1.limits.toml` and `signoff/rtmr_eco2.limits.toml`.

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
| static IR reports of the three rails at the grade's workload, with their limit | `ir/` | `make views`, from the grade's sign-off run |
| supply trace with cut counts | `supply_trace.txt` | `make views` |

The layout, abstract, netlist, power intent and parasitics are the same in
both folders. `make views` ends with a read-back check (`PASS views`) that
every view is complete and agrees with the others and with the source
constraints, and with the check that the abstract's pins and taps equal
release 1.0's (`flow/pins.txt`, from which the floorplan also places the
pins). The SPEF files and the models' wires come from the same extraction
as sign-off's. In run 25e the models' own runs gave a worst setup at the
slow corner of +0.235 ns at 6.4 ns and +1.081 ns at 7.2727 ns, 17.2 ps
better than sign-off's on the same path. The models' constraints have no
driving cell, and that path's launch and capture clocks part at the
`core_clk` port, so the port driver's delay and slew are not common to both
(record 026). The models are right, and with the drivers put back the same
run gives sign-off's +0.217 and +1.064 ns.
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
| `make place`, `make final` | the layout through placement, or to the final DEF, GDS and netlist, each stage saved under `build/flow` |
| `make place-classes`, `make cts-classes` | timing at the slow corner by class of path, after placement or after the clock trees |
| `make signoff` | the layout to GDS from a clean checkout, the sign-off command for both grades and the project's own scripts on it |
| `make netsim` | scan shift through every chain, the two four-state runs, the STATUS core-reset test at both grades, the stopped-clock bc reset test and the fill-gap test, on the final netlist |
| `make owncheck` | idle power ratio at both grades, supply trace with cut count, utilization and clock report with the SRAM clock offsets, reset report |
| `make clock-report-fault` | the clock report on a copy with one SRAM port clocked late, which it must fail |
| `make check-final` | floorplan, domain, scan and spare targets on the final layout |
| `make check-final-fault` | the same check on a copy with the core widened by 24 um, which it must fail by utilization alone |
| `make check-floorplan-fault` | the floorplan check on a copy with one FEC spare moved to `VDD`, which it must fail |
| `make reset-report` | the core and FEC reset trees: levels, buffers, arrival spread, recovery and removal at the slow, typical and fast corners |
| `make views` | hand-off views of the final layout at both grades |
| `make layout-picture` | the README's two pictures |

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
