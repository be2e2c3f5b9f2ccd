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

The floorplan of release 4.0, drawn by `make layout-picture` from a query
of the final layout of run 29a: the FEC region on `VDD_FEC` with its fence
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

## Release 4.0

Release 4.0 is release 3.1 in the smaller slot of the chip's next
revision: a die of 2,297.28 by 1,436.40 um (3,299,813 um2, at most
3,300,000 um2), 3.6% smaller than release 3.1's, still 1.6:1 and at 47%
utilization. Both grades are signed off on one layout, as before
(`signoff/rtmr_g156.toml` at 156.25 MHz and `signoff/rtmr.toml` at 137.5
MHz). To fit, 51,903 um2 (5.7%) of standard cells were recovered, each
change at the cause that an area breakdown of release 3.1 named (records
027 and 028):

- The solver's output registers are gone. They held each lane's locator
  and evaluator for the one cycle until the Chien search took them; the
  search now takes lanes 0 to 2 from the slots where they already stand
  and lane 3 from one register (408 flops fewer). The top theta cell keeps
  one bit, since it only ever holds 0 or 1. The search sees the same values
  at the same cycle, and the forward latency is unchanged.
- Synthesis runs at its highest effort.
- The ties of SRAM pins are shared, up to eight pins on one SRAM, and held
  so that no later repair splits them again (840 tie cells become 150).
- The outline, pins and taps: the core is 4,660 sites by 364 rows, and a
  new pin and tap table, written by `scripts/pin_table.py` from release
  1.0's, keeps each edge's pins in release 1.0's order, spread over the new
  edges. The floorplan places from it and `make views` compares the
  abstract with it (*Link retimer integration*, section Pins).
- The flow repairs timing on the routed wires with a setup margin of 0.45
  ns, because sign-off's slow corner reads the wires later than the flow's
  own extraction (a first release run missed setup by 0.35 ns at 6.4 ns),
  and a scripted stage on the routed database routes any always-on net that
  lies over the FEC fence again. The SRAM read registers and the spare
  flops are held in place and size to the end of the flow.
- The final layout's utilization is held to 46.5% to 47.0%, so that the
  outline is not padded, and a copy with a wider core fails the check.
- The STATUS core-reset test runs on the final netlist at both grades.

No function, register-port behavior, test feature or spare group was
removed. Release 4.0's figures come from run 29a in `runs/` (record 029):
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit 8009402, in 2 hours 2 minutes 24 s on 8 threads, which built the layout, ran the
sign-off command for both configurations with `--record`, and every
project script; `make views THREADS=8` then wrote both grades' views on
the same checkout. Later commits change documents, records and pictures
only.

## Targets and results

Each figure is sign-off's in all four modes at the slow (1.08 V, 125 C),
typical and fast corners with extracted parasitics and 5% derates, or a
project script's on the same layout, from run 29a; release 3.1's are from
run 25e (record 025).

| target | specification | 4.0 at 156.25 MHz | 4.0 at 137.5 MHz | 3.1 at 156.25 MHz | 3.1 at 137.5 MHz | status |
|---|---|---|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | 8.0 | 8.0 | 8.0 | met |
| forward latency, FEC on | at most 240 core cycles | 225 in the bench; below 240 at the worst case by the stage sum and the latency unit test | 225 | 225 | 225 | met |
| forward latency, bypass | equal to FEC on | 225 | 225 | 225 | 225 | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty | +0.239 ns | +1.086 ns | +0.217 ns | +1.064 ns | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps | +0.083 ns | +0.083 ns | +0.065 ns | +0.065 ns | met |
| reset recovery, slow corner | slack at least 0 | +1.493 ns (`shift`), +2.064 ns functional | +1.493 ns, +2.910 ns | +1.688 ns, +2.040 ns | +1.688 ns, +2.886 ns | met |
| static IR drop at the workload | at most 1.6% on each rail | VDD 0.78%, VDD_FEC 1.12%, VSS 0.93% | 0.69%, 0.99%, 0.83% | 0.83%, 1.08%, 1.07% | 0.74%, 0.96%, 0.96% | met |
| power at the workload, typical corner | (no limit) | 70.30 mW | 62.55 mW | 71.60 mW | 63.71 mW | -- |
| idle power, standard cells with fill | at most 15% of full load | 10.5% (7.48 of 71.04 mW) | 10.6% (6.64 of 62.57 mW) | 10.9% | 11.0% | met |
| die | at most 3,300,000 um2, 1.6:1, long east-west | 2,297.28 x 1,436.40 um, 3,299,813 um2, 1.599:1 | the same layout | 3,423,795 um2 | the same | met |
| utilization | 46.5% to 47.0% of the core on the final layout, at most 47% placed | 46.82% (1,441,108 um2), 45.57% placed | the same layout | 46.69% | the same | met |
| standard-cell area | at most 868,293 um2 (the budget, 47% less the repair swing) | 865,902 um2 | the same | 917,805 um2 | the same | met |
| pins and taps | release 1.0's order on each edge, spread over the new edges | the abstract's 327 pins and taps equal the table in `flow/pins.txt` | the same | release 1.0's | the same | met |
| cells | about 31,000 planned, 62,000 ceiling | 39,803 synthesized, 48,448 placed without fill | the same | 43,882, 52,621 | the same | under the ceiling |
| layers | signals on Metal1 to TopMetal1 | 0 signal shapes on TopMetal2 | the same | the same | the same | met |
| DRC, LVS, antennas, routing | no marker | 0 | 0 | 0 | 0 | met |
| SRAM clock offset, project report | 0.2 to 0.7 ns at slow, at least 0 at every corner | 0.287 to 0.520 ns slow, 0.135 ns lowest (fast) | the same layout | 0.240 to 0.534 ns, 0.121 ns | the same | met |
| clock arrivals, project report | every register within 0.300 ns of its domain's mean (the project's own limit) | 0.215 ns (`core_clk`, slow) | the same | 0.258 ns | the same | met |
| scan, BIST, four-state runs | chains shift, BIST passes at speed on the final netlist, no output unknown | 32 chains in both power states, ten macros at 156.25 MHz, bypass bit-exact with the FEC outputs unknown | the same | the same | the same | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.7% and 96.2%; 93% and 90% | the same | the same | the same | met |
| spare cells | 23 groups, each cell within 550 um of a group on its rail | 432 cells; 511 um on `VDD_FEC`, 516 um on `VDD` | the same | 432 cells; 524 and 515 um | the same | met |
| STATUS spare flops (design review T2) | five `bc_clk` spare flops within 550 um of each STATUS cell (the plan's) | fifth flop at most 74.3 um | the same | 100.2 um | the same | met |

## What is closed and what is open

Closed for release 4.0: sign-off gives **SIGNOFF PASS** for `rtmr_g156`
(156.25 MHz) and for `rtmr` (137.5 MHz) on one layout in run 29a, each in
all four modes (`fec`, `bypass`, `shift`, `mbist`) at the slow, typical and
fast corners with 28 checks passed, the die goal of 3,300,000 um2 among
them; `lock` is not applicable to a run in a checkout without the lock
beside it (`signoff lock` passes in the project), `record` wrote both
configurations' figures to `runs/signoff.csv`, and `frozen`, `rebuilt`,
`levels` and `faults` had nothing to judge. Every project script passed on
the same layout: the floorplan, domain, scan and spare check of the final
layout with the utilization band (74 items) and its fault case, scan shift
through all 32 chains in both power states, the two four-state runs, the
STATUS core-reset test at both grades, the stopped-clock bc reset test and
the fill-gap test on the final netlist, idle power at both grades, the
supply trace, the clock report with the SRAM clock offsets at every corner,
and the reset report at both grades. The views of both grades pass their
read-back check, and the abstract's pins and taps equal the new table.
`signoff/pending` is empty. The STATUS core-reset test on the final netlist
now runs at both grades, the comment above `status_settle` gives the wait
at both grades (design review X1), and the hand-off models' setup, 15 to 17
ps better than sign-off's, is traced to the clock port's driver that the
models leave out (record 026).

Open, listed rather than hidden:

- The latency unit test's stage counts are kept by hand beside the RTL's.
- The flow's own extraction reads the slow corner's wires earlier than
  sign-off's, by about 0.36 ns on the worst path of the first release run,
  so the routed repair aims at 0.45 ns. That margin is measured on one
  layout, not derived, and a layout whose gap is larger could miss.
- The drop on `VDD_FEC` rose from 1.08% to 1.12% at 156.25 MHz in the
  smaller outline, where the plan expected the shorter straps to lower it.
  It was not traced further.
- Sign-off's mutant draw keeps four survivors: 15 (a syndrome clock gate's
  enable stuck at 1), 99 (a stage-busy term), 11 (`u_core_cfg.loaded`
  stuck at 1) and 111 (`u_bypass.valid_1` stuck at 1). The unit tests
  `fec_clocks`, `regs` and `bypass_path` catch 15, 11 and 111, and 99 was
  shown to change no signal (design review R23). Of the mutants made by
  hand of release 2.1's patch, 5 stay with their reasons in
  `tests/mutants/mutants.py`. Of two made by hand of the FEC clock wake,
  the FEC input valid stuck at 0 changes nothing that the power controller
  decides, and an off decision without the BIST hold has no test.
- The rtl check rests 24 of its compare points (Chien evaluators) on
  20,000 random cycles, as in earlier releases.
- A counter read that meets the start of a core or tx reset may return bits
  that the reset is clearing, and at the start of a bc reset a receiver may
  take the defaults at its start rather than its end (the final values are
  the same). A clock that stopped after `bc_rst_n` fell takes up to eight
  `bc_clk` cycles after it runs again to reload, and the interface states
  the other stopped-clock limits (design review V2, V3, V6).
- The clock tree is balanced on placement estimates. Utilization is 46.82%
  against 47%, about 5,400 um2 of room, and the repair varies by about
  3,000 um2 between layouts. A metal-only fix adds no cell.
- The taps keep release 1.0's order among themselves and the signal pins
  among themselves, but three taps now stand on the other side of a signal
  pin than in release 1.0 (design review Z6).
- The hand-off views have the limits listed in *Link retimer integration*,
  section Hand-off views: the timing models leave out the crossings'
  exceptions and time the `bc_clk` and `tx_clk` chains' scan inputs against
  their own clocks, and the SDC files name internal reference pins, so they
  time the block flat.

## Earlier releases

Release 3.1 (commit 0759f25, records 025 and 026) is the last in release
1.0's outline, with the latency cap and the floorplan's weaknesses mended.
Release 3.0 (commit 6e294ce, records 023 and 024) is the first build of
the 10 Gb/s grade, whose latency can exceed 240 core cycles by a fraction
of a cycle in one corner case. Release 2.1 (commit aec0d97, records 021 and
022) is a metal-only ECO of release 2.0 that mends a bc reset while
`core_clk` or `tx_clk` is stopped, on nine spare cells of the north strip.
Release 2.0 (commit 45ab3b7, records 019 and 020) is the block's second
tape-out, a full build with the spare cells and the designed reset trees.
Release 1.1 (commit a74c992, records 017 and 018) is the all-layer ECO of
release 1.0 that fixed STATUS after a core reset. Release 1.0 (commit
30c3f65, records 015 and 016) is the first tape-out. Each README at its
commit gives its targets and results, and each commit carries its own
copy of the limits.

The main line builds release 4.0 alone. Rebuild each earlier release from
its commit on a clean checkout, which needs no tag:

    git worktree add ../rtmr-3.1 0759f25 && cd ../rtmr-3.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-3.0 6e294ce && cd ../rtmr-3.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-2.1 aec0d97 && cd ../rtmr-2.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-2.0 45ab3b7 && cd ../rtmr-2.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.1 a74c992 && cd ../rtmr-1.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.0 30c3f65 && cd ../rtmr-1.0 && make signoff THREADS=8 && make views THREADS=8

At aec0d97, `make signoff` rebuilds release 2.0 byte for byte, holds it to
the sums in `runs/release-2.0.md5`, makes the ECO on its database and signs
off both, and `make views` builds both sets of views; at a74c992 it does
the same for release 1.0 and its ECO. The tags `v1.0` to `v3.1` and `v4.0`
name the same commits where a clone has them. The scripts of both ECO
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
| static IR reports of the three rails at the grade's workload, with their limit | `ir/` | `make views`, from the grade's sign-off run |
| supply trace with cut counts | `supply_trace.txt` | `make views` |

The layout, abstract, netlist, power intent and parasitics are the same in
both folders. `make views` ends with a read-back check (`PASS views`) that
every view is complete and agrees with the others and with the source
constraints, and with the check that the abstract's pins and taps equal
the pin and tap table in `flow/pins.txt`, from which the floorplan also
places the pins. The SPEF files and the models' wires come from the same extraction
as sign-off's. In run 29a the models' own runs gave a worst setup at the
slow corner of +0.254 ns at 6.4 ns and +1.101 ns at 7.2727 ns, 15 ps
better than sign-off's. The models' constraints have no driving cell, and
the worst path's launch and capture clocks part at the `core_clk` port, so
the port driver's delay and slew are not common to both (record 026, traced
on release 3.1's layout, where the gap was 17.2 ps). The models are right,
and with the drivers put back the same run gives sign-off's figures.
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
| `make synth-units` | cells, flops and standard-cell area of each unit, from a synthesis that keeps every module |
| `make area-breakdown` | standard-cell area by kind at each saved layout stage against the synthesized netlist |
| `make power-breakdown`, `make power-breakdown-fault` | each grade's power by kind of cell, by unit and by rail from sign-off's instance tables (`POWER_REPORTS`), with the cells that carry no unit in their names given the unit of the registers they drive in the final netlist (`POWER_NETLIST`), written to `build/power_breakdown.txt` and `.csv`, or the same script on six damaged copies of a table and on a netlist cut short, which it must fail |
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
