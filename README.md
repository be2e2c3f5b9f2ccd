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

The floorplan of release 3.0, drawn by `make layout-picture` from a query
of the final layout of run 24a: the FEC region on `VDD_FEC` with its fence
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

## Release 3.0

Release 3.0 adds the 10 Gb/s grade (*Link retimer datapath*, sections
Clocks, resets and crossings and Timing budgets). It is a full build of
level `rtmr` at 156.25 MHz in release 1.0's outline, with its pins and
taps, and the same layout is signed off at 137.5 MHz as well
(`signoff/rtmr_g156.toml` and `signoff/rtmr.toml`). The constraints take
the period from `LINK_PERIOD` (6.4 or 7.2727 ns). What changed:

- Every SRAM read register stands in its macro's pin channel with no logic
  before it, and both BIST port selects moved behind their registers. The
  clock script lays each SRAM port's clock 0.2 to 0.7 ns ahead of its read
  registers at the slow corner (0.308 to 0.546 ns as built), and the clock
  report checks it at every corner. No SRAM path has a multicycle
  exception.
- `fec_clk_en` is a flop fixed beside the FEC root clock gate, out of the
  scan chains, fed by the power controller's two levels. The receive unit's
  and the decoder's counter events pass a register beside the core
  counters, and both are fenced in the north strip. The interface notes
  what this changes at the ports: state 1 lasts one core cycle longer, and
  six core counters take each event a cycle later.
- Release 2.1's bc reset fix is in the RTL (`rtl/rtmr_regs.sv`), with the
  stopped-clock test among the unit tests and on the final netlist.
- The forward latency is derived stage by stage, and an elaboration check
  stops the RTL above 240 cycles. The plan's old bound counted a cycle too
  many.

Release 3.0's figures come from run 24a in `runs/` (record 024): `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit
744c9da, in 51 minutes 38 s on 8 threads, which built the layout, ran the
sign-off command for both configurations with `--record`, and every
project script; `make views THREADS=8` then wrote both grades' views on
commit 96cb729, whose only change to the build is the views' rule. Later
commits change documents, records and pictures only.

The shortest period that the SRAM read allows is 5.94 ns with the macro
and its read register clocked together, and 5.53 ns with the 0.40 ns clock
offset: the read takes 5.398 ns of clock to data out (5.141 ns at the slow
corner with the 5% late derate), 0.010 ns of wire and 0.353 ns of register
setup, and the period loses 3% to uncertainty. On run 24a's layout the
worst read endpoint has +0.731 ns at 6.4 ns, so that layout's reads would
hold down to about 5.65 ns.

## Targets and results

Each figure is sign-off's in all four modes at the slow (1.08 V, 125 C),
typical and fast corners with extracted parasitics and 5% derates, or a
project script's on the same layout, from run 24a; release 2.0's are from
run 19c (record 019).

| target | specification | 3.0 at 156.25 MHz | 3.0 at 137.5 MHz | 2.0 at 137.5 MHz | status |
|---|---|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | 8.0 | 8.0 | met |
| forward latency, FEC on | at most 240 core cycles | 225 in the bench; 240 at the worst case by the stage sum, see Open | 225 | 225 | met in the bench |
| forward latency, bypass | equal to FEC on | 225 | 225 | 225 | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty | +0.439 ns | +1.285 ns | +0.410 ns | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps | +0.093 ns | +0.093 ns | +0.076 ns | met |
| reset recovery, slow corner | slack at least 0 | +1.633 ns (`shift`), +2.912 ns functional | +1.633 ns, +3.758 ns | +2.001 ns, +2.607 ns | met |
| static IR drop at the workload | at most 1.6% on each rail | VDD 0.83%, VDD_FEC 1.20%, VSS 1.07% | 0.74%, 1.07%, 0.95% | 0.64%, 1.06%, 0.99% | met |
| power at the workload, typical corner | (no limit) | 71.07 mW | 63.24 mW | 63.15 mW | -- |
| idle power, standard cells with fill | at most 15% of full load | 10.6% (7.62 of 71.85 mW) | 10.7% (6.76 of 63.28 mW) | 10.7% | met |
| utilization | at most 47% of the core | 46.73% (1,494,316 um2) | the same layout | 46.80% | met |
| outline | 1.6:1, long east-west, 3,370,000 to 3,435,000 um2 | die 2,340.48 x 1,462.86 um, 3,423,795 um2, release 1.0's | the same | the same | met |
| pins and taps | release 1.0's | the abstract's 327 pins and taps equal release 1.0's | the same | the same | met |
| cells | about 31,000 planned, 62,000 ceiling | 43,714 synthesized, 52,619 placed without fill | the same | 43,780, 53,315 | under the ceiling |
| layers | signals on Metal1 to TopMetal1 | 0 signal shapes on TopMetal2 | the same | the same | met |
| DRC, LVS, antennas, routing | no marker | 0 | 0 | 0 | met |
| SRAM clock offset, project report | 0.2 to 0.7 ns at slow, at least 0 at every corner | 0.308 to 0.546 ns slow, 0.138 ns lowest (fast) | the same layout | none | met |
| clock arrivals, project report | every register within 0.300 ns of its domain's mean (the project's own limit) | 0.240 ns (`tx_clk`, slow) | the same | 0.159 ns | met |
| scan, BIST, four-state runs | chains shift, BIST passes at speed on the final netlist, no output unknown | 32 chains in both power states, ten macros at 156.25 MHz, bypass bit-exact with the FEC outputs unknown | the same | the same | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.7% and 96.2%; 93% and 90% | the same | 98.7% and 96.1%; 93% and 90% | met |
| spare cells | 23 groups, each cell within 550 um of a group on its rail | 428 cells; 530 um on `VDD_FEC`, 543 um on `VDD` | the same | 525 and 541 um | met |

## What is closed and what is open

Closed for release 3.0: sign-off gives **SIGNOFF PASS** for `rtmr_g156`
(156.25 MHz) and for `rtmr` (137.5 MHz) on one layout in run 24a, each in
all four modes (`fec`, `bypass`, `shift`, `mbist`) at the slow, typical and
fast corners with 28 checks passed; `lock` is not applicable to a run that
writes the record, `record` wrote both configurations' figures to
`runs/signoff.csv`, and `frozen`, `rebuilt`, `levels` and `faults` had
nothing to judge. Every project script passed on the same layout: the
floorplan, domain, scan and spare check of the final layout (every read
register at its pin, the FEC clock enable out of the chains, no always-on
wire over the fence, the spares within their distance), scan shift through
all 32 chains in both power states, the two four-state runs, the STATUS
core-reset test, the stopped-clock bc reset test and the fill-gap test on
the final netlist, idle power at both grades, the supply trace, the clock
report with the SRAM clock offsets at every corner, and the reset report at
both grades. The views of both grades pass their read-back check, and the
abstract's pins and taps equal release 1.0's. `signoff/pending` is empty.

Open, listed rather than hidden:

- Release 3.0's forward latency can exceed 240 core cycles by a fraction
  of a cycle in one corner case: with `LATENCY` at 20, the read level at
  the window's top edge (26) and a `tx_clk` edge that falls inside the
  crossing delay after the `core_clk` edge that moves the write pointer
  (0.35 to 0.49 ns on the layout), the launch comes a full `tx_clk` cycle
  later, up to 240.05 to 240.08 cycles. Releases 1.0 to 2.1 have the same
  stages. The main line caps the window's top edge at 25 and makes the
  elaboration check count the crossing. Its latency unit test, with the
  crossing delay modelled, fails on release 3.0's RTL at 240.03 cycles.
  The main line's layout with the fix is not yet signed off.
- Design review T2 is met in part: the STATUS logic has three `bc_clk`
  spare flops near it, and the fourth and fifth that a fix of release
  1.1's size needs stand beyond the plan's 550 um.
- In trial layouts of releases 2.0 and 3.0 the detailed router wired an
  always-on net up to 0.25 um inside the FEC fence (a corner square's net
  once, a `core_clk` branch of the north strip once), which the floorplan
  check failed. Run 24a has none, but the cause is not mended, so the check
  passes by the draw of the router and not by design.
- The STATUS core-reset test runs at 7.2727 ns only; the bench runs at
  both grades. The comment above `status_settle` in `rtl/rtmr_regs.sv`
  calls its wait five `bc_clk` cycles, which holds only at 137.5 MHz (the
  wait itself holds at both grades, design review X1).
- The unit test `power_ctrl` does not check that the FEC clock stops 3
  cycles before the clamps in the FEC-off sequence; `fill_gap` checks the
  FEC-on sequence's clock and clamps.
- The latency unit test's stage counts are kept by hand beside the RTL's.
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
- The clock tree is balanced on placement estimates. Utilization is 46.73%
  against 47%, about 8,500 um2 of room, and the repair varies by about
  3,000 um2 between layouts. A metal-only fix adds no cell.
- The hand-off views have the limits listed in *Link retimer integration*,
  section Hand-off views: the timing models leave out the crossings'
  exceptions and time the `bc_clk` and `tx_clk` chains' scan inputs against
  their own clocks, and the SDC files name internal reference pins, so they
  time the block flat.

## Earlier releases

Release 2.1 (commit aec0d97, tag `v2.1`, records 021 and 022) is a
metal-only ECO of release 2.0 that mends a bc reset while `core_clk` or
`tx_clk` is stopped, on nine spare cells of the north strip. Release 2.0
(commit 45ab3b7, tag `v2.0`, records 019 and 020) is the block's second
tape-out, a full build with the spare cells and the designed reset trees.
Release 1.1 (commit a74c992, tag `v1.1`, records 017 and 018) is the
all-layer ECO of release 1.0 that fixed STATUS after a core reset. Release
1.0 (commit 30c3f65, tag `v1.0`, records 015 and 016) is the first
tape-out. Each README at its tag gives its targets and results.

The main line builds release 3.0 alone, because its RTL holds the fixes of
both ECOs. Rebuild each earlier release from its tag on a clean checkout:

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
as sign-off's; in run 24a each model's own run gave the worst setup at the
slow corner as sign-off did (+0.439 ns at 6.4 ns, +1.285 ns at 7.2727 ns).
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
| `make netsim` | scan shift through every chain, the two four-state runs, the STATUS core-reset test, the stopped-clock bc reset test and the fill-gap test, on the final netlist |
| `make owncheck` | idle power ratio at both grades, supply trace with cut count, utilization and clock report with the SRAM clock offsets, reset report |
| `make clock-report-fault` | the clock report on a copy with one SRAM port clocked late, which it must fail |
| `make check-final` | floorplan, domain, scan and spare targets on the final layout |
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
