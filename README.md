# assabet-rtmr: link retimer datapath

The link retimer regenerates the 8.8 Gb/s forward link of an automotive video
repeater and carries its 200 Mb/s back channel. It takes 64-bit words from the
upstream PHY on the recovered clock `core_clk`, finds the block boundary,
descrambles, corrects each block's four interleaved Reed-Solomon (240,224)
codewords, rewrites the hop count, rebuilds the parity, and sends the block
through an elastic buffer to the downstream PHY on the local clock `tx_clk`,
at a latency that is the same with the decoder on or bypassed. The back
channel checks each far-end packet's CRC-16 and merges local replies at
packet boundaries. It is one flat block in IHP SG13G2 at 137.5 MHz with ten
two-port SRAMs, and its FEC engine sits on a supply, `VDD_FEC`, that the chip
switches off for short cables.

![Floorplan of the final layout](doc/layout.png)

The floorplan of release 2.0, drawn by `make layout-picture` from a query
of the final layout of run 19c: the FEC region on `VDD_FEC` with its fence
and its four delay SRAMs against its east edge, the always-on zones on
`VDD` with their fences (west zone with the core reset synchronizer, south
channel, north strip with the two back-channel SRAMs, east column with the
output clamps, and the SRAM column with the four transmit-buffer SRAMs),
the 23 groups of spare cells, the signal pins by interface on the west,
north and east edges, and the 14 supply taps on TopMetal2 along the north
edge. The shading is the density of placed cells in 20 um bins. Releases
1.0 and 1.1 look the same without the spare groups, and release 2.1 is the
same layout with 35 nets rewired on Metal1 to Metal4.

![Routed layout](doc/layout_routed.png)

The same layout with its signal wires, drawn by the same target.

## Release 2.1

Release 2.1 is a metal-only ECO of release 2.0. It mends what a bc reset
does while `core_clk` or `tx_clk` is stopped (*Link retimer interface*,
section Stopped clocks): in release 2.0 the bc side of each handshake went
back to its reset state while the stopped side kept its acknowledge, so the
core domain could keep the programmed configuration while the registers
read their defaults, a counter read could wait for the stopped clock and
start a capture nobody asked for, and STATUS could show state 0 while the
power controller held another. `core_clk` is recovered from the line, so it
stops whenever the upstream link is lost.

The fix is a patch of the register file (`eco/bc_reset_rtl.patch`), made
in the metal layers on nine spare cells of two groups of the north strip
(`eco/spare_map.txt`, and the plan's section ECO notes). No cell is added,
removed, moved or resized, and no clock wire is new. The masks that change
are **Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4**; Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of release 2.0. 35 nets
are routed again: the 9 new ones, the 20 of release 2.0 whose pins change,
and 6 neighbours whose low wires covered a used spare's pins.

Release 2.1 is commit aec0d97, tagged `v2.1`. Its figures come from run 21a
in `runs/` (record 021), the sign-off command with `--record` and every
project script on the ECO's layout. The release run, run 21b (record 022),
ran `make signoff` and `make views` on a clean checkout of aec0d97 in 63
and 4 minutes on 8 threads: SIGNOFF PASS for `rtmr` (30 checks) and for
`rtmr_eco2` (31 checks, `lock` and `record` among them), release 2.0's
layout held to its sums, every project script passing on both layouts,
`PASS views` for both, and release 2.1's abstract equal to release 2.0's
and to release 1.0's pins and taps. The ECO's DEF and netlists are byte for
byte those of run 21a. Later commits on the main line change records and
documents only.

| release 2.1 target | bound and reason | measured (run 21a) | status |
|---|---|---|---|
| frozen layout | ports, pins, pin order, outline, placement, base layers and clock tree of release 2.0, with no exception | 0 changes in 13 items | met |
| cells added, removed, resized, moved | 0 each, a metal-only change | 0, 0, 0, 0 | met |
| nets rerouted | at most 35: the map's 9 new nets, 20 nets of release 2.0 whose pins change, 6 neighbours over the used spares' pins | 35 | met |
| masks unchanged | Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged in the DEF and the GDS | met |
| antennas | no violation, with a group's spare diode if one is needed | 0, no diode needed | met |
| stopped-clock bc reset test | fails on release 2.0 in every handshake of both clocks, passes on release 2.1, at RTL and on the final netlists | as bounded, 720 rounds | met |
| used spares | held to the ECO stage's record; every other spare to release 2.0's rules | `make check-final` 74 of 74 | met |

## Release 2.0

Release 2.0 is the block's second tape-out, a full build of level `rtmr`
from its RTL with the specification's limits unchanged, in the outline and
with the pins and taps of release 1.0, so that it drops into the chip's
floorplan as it is. It differs from release 1.1 in three ways:

- Release 1.1's STATUS fix is in the RTL (*Link retimer interface*,
  section Registers; design review R26 and R27), and the STATUS core-reset
  test runs in CI with the unit tests and on the final netlist.
- 428 spare cells in 23 groups (5,652 um2) stand near the logic that a
  metal-only fix is likely to touch, on its supply, tied off and with their
  flops clocked and in the scan chains (*Link retimer datapath*, section
  Spare cells). `make check-final` holds the layout to that plan.
- The core and FEC resets are laid as trees by script, by zone, the core
  reset with no branch in the FEC region and the FEC reset entering its
  fence from the north (section Reset trees), in place of the chains that
  timing repair strung; `make reset-report` reports them.

Release 2.0 is commit 45ab3b7, tagged `v2.0`. Its figures come from run 19c
in `runs/` (record 019): the sign-off command with `--record` and every
project script on the layout of commit 23dd033, whose flow the release
keeps. The release run, run 20a (record 020), ran `make signoff` and `make
views` on a clean checkout of 45ab3b7 in 32 and 2 minutes on 8 threads:
SIGNOFF PASS for `rtmr` with 30 checks, `lock` and `record` among them,
every project script passing, `PASS views`, and the abstract's pins and
taps equal to release 1.0's. Its synthesized netlist, final DEF and final
netlist are byte for byte those of run 19c. The main line has since added
release 2.1, and still rebuilds release 2.0 byte for byte before the ECO.

| release 2.0 target | bound and reason | measured (run 19c) | status |
|---|---|---|---|
| spare cells by zone | the plan's 23 groups: 8 in the FEC region on `VDD_FEC`, 5 in the north strip (3 of them for the register file and the power controller), 2 in the west zone, 3 in the south channel, 2 in the east column, 3 in the SRAM column | 428 cells, 5,652 um2, each on its zone's rail and in its fence | met |
| distance to a group on the cell's own rail | at most 550 um, 600 um for the tie cells at the transmit SRAMs' pins | 525 um on `VDD_FEC`, 541 um on `VDD` | met |
| spare tie-offs and clocks | every gate input on a tie cell of its group, outputs open, flops on their unit's or neighbours' clock, in a chain of their own clock and domain | as bounded, 33 flops in the 32 chains | met |
| pins and taps | those of release 1.0 | the abstract's 327 pins and taps equal release 1.0's (run 20a, `make views`) | met |
| core reset tree | from its synchronizer by zone, no branch in the FEC region | 101 buffers in 10 levels; recovery +4.080 ns at slow, removal +0.465 ns at fast | met |
| FEC reset tree | from the power controller into the fence from the north, buffers on `VDD_FEC` | 145 buffers in 5 levels; recovery +4.556 ns at slow, removal +0.519 ns at fast | met |
| STATUS core-reset test | passes on the RTL and on the final netlist | passes on both | met |

## Earlier releases

The main line builds release 3.0 alone. None of the earlier releases builds
from it, because its RTL holds the fixes of both ECOs, so rebuild each from
its commit (or tag) on a clean checkout:

    git worktree add ../rtmr-2.1 v2.1 && cd ../rtmr-2.1 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-2.0 45ab3b7 && cd ../rtmr-2.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.0 30c3f65 && cd ../rtmr-1.0 && make signoff THREADS=8 && make views THREADS=8
    git worktree add ../rtmr-1.1 a74c992 && cd ../rtmr-1.1 && make signoff THREADS=8 && make views THREADS=8

Release 2.1 (commit aec0d97, tag `v2.1`, records 021 and 022) is the
metal-only ECO of release 2.0. In a clean clone, `git checkout v2.1 && make
signoff` rebuilds release 2.0 byte for byte, holds it to the sums in
`runs/release-2.0.md5`, makes the ECO on its database and signs off both;
`make views` there builds both sets of views. Release 2.0 (commit 45ab3b7,
tag `v2.0`, records 019 and 020) builds alone. Release 1.1 (commit a74c992,
tag `v1.1`, records 017 and 018) is the all-layer ECO of release 1.0 that
fixed STATUS after a core reset, and its `make signoff` rebuilds release 1.0
byte for byte, holds it to the sums in `runs/release-1.0.md5`, makes the ECO
and signs off both. Release 1.0 (commit 30c3f65, tag `v1.0`, records 015 and
016) is the first tape-out.

The scripts of both ECO stages stay in `eco/` on the main line for the next
ECO, and so do the locked limits `signoff/rtmr_eco1.limits.toml` and
`signoff/rtmr_eco2.limits.toml`. Each ECO's patches, make rules and sign-off
configuration live at its tag.

## Hand-off views

`make views` writes the views of release 2.1's final layout under
`build/eco/final/views/`, and those of release 2.0 under
`build/flow/final/views/`:

| view | file | built by |
|---|---|---|
| layout, merged with the ten SRAMs | `rtmr.gds` | `make views` (after `make signoff`) |
| abstract: pins as placed, the 14 TopMetal2 taps, obstructions | `rtmr.lef` | `make views` |
| timing model of each corner, `fec` mode | `rtmr_slow.lib`, `rtmr_typ.lib`, `rtmr_fast.lib` | `make views` |
| netlist with scan stitched and the spare cells | `rtmr.v` | `make views` |
| power intent: `VDD`, `VDD_FEC`, `VSS`, clamps | `rtmr.upf` | `make views` |
| parasitics of each corner | `rtmr_slow.spef`, `rtmr_typ.spef`, `rtmr_fast.spef` | `make views` |
| constraints of each mode, standing alone | `rtmr_fec.sdc`, `rtmr_bypass.sdc`, `rtmr_shift.sdc`, `rtmr_mbist.sdc` | `make views` |
| static IR reports of the three rails, with their limit | `ir/` | `make views`, from the sign-off run |
| supply trace with cut counts | `supply_trace.txt` | `make views` |

`make views` ends with a read-back check (`PASS views`) that every view is
complete and agrees with the others and with the source constraints, and
with the check that the abstract's pins and taps equal release 1.0's
(`flow/pins.txt`, from which the floorplan also places the pins); release
2.1's abstract is also compared with release 2.0's. The SPEF files and the
models' wires come from the same extraction as sign-off's, and each model's
own run times the worst setup path within 5 ps of sign-off. *Link retimer integration*
(`doc/integration.rst`) says how the block sits in the chip, what each view
leaves out and what the spare cells look like to the integrator.

## Targets and results

The figures of release 2.1 come from run 21a in `runs/` (record 021), those
of release 2.0 from run 19c (record 019): each the sign-off command in all
four modes at the slow (1.08 V, 125 C), typical and fast corners with
extracted parasitics and 5% derates, then the project's own scripts on the
same layout. Release 2.1 signs off `rtmr_eco2`, whose limits are the
specification's, as release 2.0's are.

| target | specification | release 2.1 | release 2.0 | status |
|---|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | 8.0 | met |
| forward latency, FEC on | at most 240 core cycles | 225 | 225 | met |
| forward latency, bypass | equal to FEC on | 225 | 225 | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty and 5% derates | +0.410 ns | +0.410 ns | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps uncertainty | +0.076 ns | +0.076 ns | met |
| reset recovery, all four modes, slow corner | slack at least 0 | +2.001 ns (`shift`), +2.607 ns in the functional modes | the same | met |
| static IR drop at the workload | at most 1.6% (2% at 1.25 times the workload) | VDD 0.64%, VDD_FEC 1.06%, VSS 0.99% | the same | met |
| idle power, standard cells with fill | at most 15% of full load | 10.7% (6.79 of 63.17 mW, typical corner) | 10.7% | met |
| utilization | 47% of the core | 46.80% | 46.80% | met |
| outline | 1.6:1, long east-west, 3,370,000 to 3,435,000 um2 | die 2,340.48 x 1,462.86 um, 3,423,795 um2 | the same | met |
| cells | about 31,000 planned, 62,000 ceiling | 53,315 placed (without fill), 9 spares put to use | 53,315 placed, 43,780 synthesized | under the ceiling |
| layers | signals on Metal1 to TopMetal1, TopMetal2 power only | 0 signal shapes on TopMetal2 | the same | met |
| DRC, LVS, antennas, routing | no marker | 0 | 0 | met |
| scan, BIST, four-state runs | chains shift, BIST passes on the final netlist, no output unknown | 32 chains in both power states, ten macros, bypass bit-exact with the FEC outputs unknown | the same | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.7% and 96.1%; 93% and 90% | the same | met |
| clock skew, project report | every register within 0.300 ns of its domain's mean, every clock and domain, slow and fast (the project's own limit) | 0.159 ns at worst (core_clk always-on, slow) | 0.159 ns | met |

## What is closed and what is open

Closed for release 2.1: sign-off gives **SIGNOFF PASS** for `rtmr_eco2` in
run 21a and in the release run 21b on commit aec0d97, in all four modes at the slow, typical and fast corners, with 30
checks passed, among them `frozen` (placement, base layers, clock tree and
the masks from Via4 up held to release 2.0's layout with no exception),
`goals` (no cell added, removed, resized or moved, 35 nets rerouted against
35), `equiv` and `rtl` against the patched RTL, `antenna` and `drc`; in run
21a the record check wrote the figures, and in run 21b it found them
unchanged. Every project script passed
on the ECO's layout: scan shift through all 32 chains in both power states,
the two four-state runs, the STATUS core-reset test and the stopped-clock
test on the final netlist, idle power, the supply trace, the clock report,
the reset report, and `make check-final` with the used spares held to the
stage's record (74 of 74). The stopped-clock test fails on release 2.0's RTL
and final netlist in every handshake of both clocks. The views of release
2.1 pass their read-back check, and their abstract's pins and taps equal
release 2.0's and release 1.0's. CI runs the patched copy's bench, its unit
tests with the new one, and the new test on release 2.0's RTL.

Closed for release 2.0: sign-off gives **SIGNOFF PASS** for `rtmr` on
commit 45ab3b7 in its release run 20a, in all four modes (`fec`, `bypass`,
`shift`, `mbist`) at the slow, typical and fast corners: 30 checks passed,
among them `lock` and `record`, which found the figures that run 19c wrote
to `runs/signoff.csv` unchanged, and `frozen`, `rebuilt`, `levels` and
`faults` had nothing to judge. Every project script passed on the same
layout: scan shift through all 32 chains in both power states, the two
four-state runs, the STATUS core-reset test on the final netlist, idle
power, the supply trace, the clock report, the reset report, and the
floorplan, domain, scan and spare check of the final layout (63 of 63),
which fails, as it must, on a copy with one FEC spare on `VDD`. The
hand-off views pass their read-back check, and the abstract's pins and
taps equal release 1.0's. CI's equivalence of the placed netlist passes
with the 33 spare flops let through by name. `signoff/pending` is empty.

Open: nothing that releases 2.0 and 2.1 were asked for, but for the
weaknesses below, among them design review T2 met in part and T8 (a spare
flop taken out of its chain) untried, since the fix uses no spare flop.

Known weaknesses, listed rather than hidden:

- Sign-off's mutant draw keeps four survivors: 15 (a syndrome clock gate's
  enable stuck at 1), 99 (a stage-busy term), 11 (`u_core_cfg.loaded` stuck
  at 1) and 108 (`u_regs.core_pending` never reset). The unit test
  `fec_clocks` catches 15, since it looks inside the block where the
  sign-off bench sees only the ports. Survivor 99 was shown to change no
  signal (design review R23). The unit test `regs` catches 11, and the
  equivalence checker proves that it changes no output of the core
  configuration receiver and the power controller together (R28). On
  release 2.0's RTL no test catches 108: a lockstep sweep of the register
  file and the core receiver finds no port changed while core_clk runs at a
  period of 50 ns or less, but no proof covers it (R29). On release 2.1's
  patched copy the stopped-clock test catches it, since there only
  `core_pending`'s reset value starts the transfer of the defaults to a
  stopped core domain. `make mutant-check` repeats these runs. The
  bypass valid stuck at 1, a survivor of the freeze's draw, is caught by the
  unit test `bypass_path`.
- A counter read that meets the start of a core or tx reset may return bits
  that the reset is clearing, and at the start of a bc reset a receiver may
  take the defaults at its start rather than its end (the final values are
  the same).
- In release 1.0 the power state that STATUS shows can hold the state
  before a core reset for up to about 10 `bc_clk` cycles after its release.
  Releases 1.1 and 2.0 fix this.
- Sign-off's mutant draw of release 1.1's patched copy holds no mutant of
  the new register-file lines. The STATUS core-reset test was shown to fail
  on two wrong fixes made by hand (the blank cleared when `core_ready`
  rises, and a single catch flop set again on every edge). The draw of
  release 2.0's RTL holds none either. Of 15 mutants of those lines made by
  hand, the unit tests `status_catch` and `status_reset` catch 11, and 4
  stay with their reasons (R30).
- In release 2.0 a bc reset while core_clk or tx_clk is stopped can leave
  a stale handshake (*Link retimer interface*, section Stopped clocks);
  release 2.1 fixes it. In release 2.1 a clock that stopped after
  `bc_rst_n` fell still takes up to eight `bc_clk` cycles after it runs
  again to reload, a SNAPSHOT still to be captured is dropped if the clock
  runs again before the second edge after `bc_rst_n` rises, and a STATUS
  read on the fifth edge after a long bc reset can show the copy from
  before it (design review V2, V3, V6); the interface states each, and no
  test covers V2 and V3.
- Of 17 mutants made by hand of release 2.1's patch, the stopped-clock
  test catches 12; 5 stay with their reasons in `tests/mutants/mutants.py`
  (the held copy's reset value and its load while the core domain is in
  reset as seen, the blank flag reset by the bc reset alone, the tx
  snapshot toggle's reset value, and the tx toggle taken from the core
  toggle). Sign-off's mutant draw holds none of the patch's lines.
- Release 2.1's synthesized netlist reads the FEC block as release 2.0's
  netlist of it, since the equivalence check cannot pair 16 Chien
  evaluator registers between two mappings of the same RTL (record 021);
  the rtl check compares the ECO's final netlist with the patched RTL as a
  whole.
- The new reset gate of release 2.1 (the bc reset ORed with a
  destination's reset state at nine `bc_clk` flops) is covered by sign-off's
  timing of its `bc_clk` side and by reasoning; no simulation with delays
  covers its release.
- The transmit buffer's assertion on the write pointer's step fires when
  tx_clk stops and runs again, so the stopped-clock test turns it off for
  that unit.
- The STATUS core-reset test draws late synchronizer cycles only on RTL. On
  the netlists it sees the timing of real two-flop synchronizers alone.
- In release 1.1 the ECO's new cells moved up to 148 um from the centre of
  their connections in legalization, because the north strip is full near
  the register file, and `u_rx/fec_wake` lost 0.18 ns of setup slack to the
  coupling of the new wires.
- In release 1.0 the unit test `status` made its core resets in the FEC-on
  sequence 24 to 60 cycles long. A later commit (202d2b4) adds one of 1 to
  4 cycles, which passes on seeds 1 to 8 and fails on the RTL before the
  reload fix.
- The clock tree is balanced on placement estimates, which differed from
  the extracted arrivals by about 0.1 ns in the runs that were compared; the
  worst register stands at 0.159 ns of the 0.300 ns allowed.
- Utilization is 46.80% against the target of 47%: about 6,500 um2 of room
  is left, and the repairs vary by about 3,000 um2 between layouts whose
  inputs differ in a few cells. A layout of the same spares with its pins
  placed afresh filled 46.99%. A metal-only fix adds no cell.
- The STATUS logic at the register file's east end has three `bc_clk`
  spare flops within 48 um, and the fourth and fifth that a fix of release
  1.1's size needs at 634 and 720 um, beyond the plan's 550 um (design
  review T2); on an 80 ns clock the longer wire costs about 1.2 ns.
- Release 2.1 needed no antenna diode, so a spare diode has been put to
  use only on a trial copy with a violation made by hand (S4).
- In two of the trial layouts the detailed router wired one always-on net
  up to 0.25 um inside the FEC fence beside a corner square, which the
  floorplan check failed; run 19c has none, but the cause is not mended.
- The hand-off views have the limits listed in *Link retimer integration*,
  section Hand-off views: the timing models leave out the crossings'
  exceptions and time the `bc_clk` and `tx_clk` chains' scan inputs against
  their own clocks, and the SDC files name internal reference pins, so they
  time the block flat. The views now take their wires from the same
  extraction as sign-off; the clock report and the reset report still use
  the router's own, which gives about 3% more wire capacitance.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, router,
simulator, equivalence checker), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3, KLayout, and the sign-off
command `signoff`, which judges the design. The test command, which `.ci/run`
calls on a clean clone, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | vectors and model self-test, bench, mutants and coverage through sign-off, unit tests, flow through placement, floorplan and spare check and its fault case, equivalence of the placed netlist, sign-off's constraint checks on it, and release 2.1's patched copy: its bench through sign-off, its unit tests with the stopped-clock test, and that test on release 2.0's RTL |
| `make bench` | the bench on the RTL, all twelve runs |
| `make unit` | the unit tests |
| `make mutant-check` | mutants made by hand in copies of the RTL or of release 2.1's patched copy: sign-off's survivors, those of the STATUS catch and those of release 2.1's patch, each judged by its unit test, an equivalence run or the lockstep sweep |
| `make place`, `make final` | the layout through placement, or to the final DEF, GDS and netlist, each stage saved under `build/flow` |
| `make signoff` | the layout to GDS from a clean checkout, the sign-off command in all four modes and the project's own scripts on it, then release 2.0 held to its sums and release 2.1's ECO made and signed off in the same way |
| `make eco` | release 2.1's metal-only stage on release 2.0's final database, to the ECO's final DEF, GDS, netlist and SPEF under `build/eco/final` |
| `make eco-unit`, `make eco-netlist-test` | the stopped-clock bc reset test on the patched RTL and on the ECO's final netlist, and on release 2.0's RTL and netlist, where it must fail |
| `make netsim` | scan shift through every chain, the two four-state runs and the STATUS core-reset test, on the final netlist |
| `make owncheck` | idle power ratio, supply trace with cut count, utilization and clock report, reset report |
| `make check-final` | floorplan, domain, scan and spare targets on the final layout |
| `make check-floorplan-fault` | the floorplan check on a copy with one FEC spare moved to `VDD`, which it must fail |
| `make reset-report` | the core and FEC reset trees: levels, buffers, arrival spread, recovery and removal at the slow, typical and fast corners |
| `make views` | hand-off views of release 2.0's and release 2.1's final layouts: LEF, Liberty and SPEF per corner, netlist, SDC per mode, and the check that the abstract's pins and taps equal release 1.0's |

`make views` needs the final layout and the sign-off run's IR reports, so
run it after `make signoff`; the section Hand-off views lists what it writes.
The views' constraints stand alone and need no file of the sign-off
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
