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

The floorplan of release 1.1, drawn by `make layout-picture
PICTURE_DEF=build/eco/final/rtmr.def` from a query of the ECO's final
layout: the FEC region on `VDD_FEC` with its
fence and its four delay SRAMs against its east edge, the always-on zones on
`VDD` with their fences (west zone with the core reset synchronizer, south
channel, north strip with the two back-channel SRAMs, east column with the
output clamps, and the SRAM column with the four transmit-buffer SRAMs), the
signal pins by interface on the west, north and east edges, and the 14
supply taps on TopMetal2 along the north edge. The shading is the density
of placed cells in 20 um bins. Release 1.0 looks the same but for the
register file's cells in the north strip.

![Routed layout](doc/layout_routed.png)

The same layout with its signal wires, drawn by the same target.

## Release 1.1

Release 1.1 is the first ECO of release 1.0. It changes what STATUS shows
after a core reset: from the fourth `bc_clk` edge after `core_rst_n`
falls, `power_state` and `fec_path` read 0 or a state that the power
controller has held since the fall, for a reset of any length down to one
`core_clk` cycle, where release 1.0 could show the state from before the
reset, such as FEC on, for up to 10 `bc_clk` cycles after it ended
(*Link retimer interface*, section Registers; design review R26). The
frozen design is untouched: the RTL change and its test are patches in
`eco/` that make applies to a copy under `build/eco/src`, and the ECO stage
(`eco/eco_stage.tcl`) works on release 1.0's final database, which
`make signoff` first rebuilds and holds to the MD5 sums of
`runs/release-1.0.md5`. It copies the changed registers' fan-in cones from
the patched copy's synthesis into the database, sweeps the old cones,
places the new cells in the register file's fence with every other cell
held, holds the wires of every net that the change does not touch, and
routes the rest. It is judged by its own sign-off configuration,
`signoff/rtmr_eco1.toml`, with the specification's limits and a `frozen`
table whose start is release 1.0's final layout.

Release 1.1 is commit a74c992, tagged `v1.1`. Its figures come from the
ECO run 17a in `runs/` (record 017): `make eco-signoff` on commit 98489d1
with 8 threads, which ran the ECO's sign-off with `--record`, the project's
scripts on the ECO's layout and the STATUS core-reset test on both final
netlists. The release run, run 18a (record 018), ran `make signoff` and
`make views` on a clean checkout of a74c992 in 66 and 3 minutes on 8
threads: SIGNOFF PASS for `rtmr` (30 checks) and for `rtmr_eco1` (31,
`record` included), every project script passing on both layouts, the
STATUS core-reset test failing on release 1.0's final netlist and passing on
the ECO's, and `PASS views` for both with the ECO's abstract equal to
release 1.0's. Both layouts are byte for byte those of runs 15c and 17a.
Later commits on the main line change records and documents only.

| ECO target | bound and reason | measured | status |
|---|---|---|---|
| cells added | at most 242: 230 cone gates, 5 registers, 6 buffers for full nets, 1 clock buffer | 242 | met |
| cells removed | at most 95: the old cones of `reg_rdata[1]` to `[4]` | 95 | met |
| cells resized, cells moved | 0 | 0 and 0 | met |
| nets routed again | at most 660: new nets, nets whose pins changed, nets with Metal1 or Metal2 wires over a new cell | 631 | met |
| wires of every other net, all 13 layers | unchanged (`frozen`, layers) | unchanged | met |
| ports, pins, pin order, outline, placement, clock tree | unchanged but for the removed cone cells and the 5 registers and 1 buffer added to the clock tree | as bounded | met |
| STATUS core-reset test | fails on release 1.0, passes on release 1.1 | fails on 1.0's RTL and final netlist, passes on 1.1's RTL (seeds 1 to 8) and final netlist | met |

## Release 1.0

Release 1.0 is commit 30c3f65, tagged `v1.0`. It holds the RTL frozen at commit
615c614 with the three fixes that the closure's review asked for (the
STATUS power state, the reload request and the snapshot reset; design
review R21, R24 and R25), and the layout flow of commit acc0f1a, whose whole
sign-off is run 15c in `runs/` (record 015). The release run, run 16a
(record 016), built and signed it off on a clean checkout of 30c3f65 with
8 threads in 44 minutes: SIGNOFF PASS with 30 checks passed, every project
script passing, and `PASS views`. Its layout is byte for byte that of run
15c. Release 1.0 stays buildable from the main line: `make signoff` rebuilds
its database first, byte for byte at 8 threads, stops if its synthesized
netlist, final DEF or final netlist differ from the sums in
`runs/release-1.0.md5`, and signs it off before it makes the ECO.

`make views` writes the views of release 1.0 under `build/flow/final/views/`
and those of release 1.1 under `build/eco/final/views/`, with the same
files in each:

| view | file | built by |
|---|---|---|
| layout, merged with the ten SRAMs | `rtmr.gds` | `make views` (after `make signoff`) |
| abstract: pins as placed, the 14 TopMetal2 taps, obstructions | `rtmr.lef` | `make views` |
| timing model of each corner, `fec` mode | `rtmr_slow.lib`, `rtmr_typ.lib`, `rtmr_fast.lib` | `make views` |
| netlist with scan stitched | `rtmr.v` | `make views` |
| power intent: `VDD`, `VDD_FEC`, `VSS`, clamps | `rtmr.upf` | `make views` |
| parasitics of each corner | `rtmr_slow.spef`, `rtmr_typ.spef`, `rtmr_fast.spef` | `make views` |
| constraints of each mode, standing alone | `rtmr_fec.sdc`, `rtmr_bypass.sdc`, `rtmr_shift.sdc`, `rtmr_mbist.sdc` | `make views` |
| static IR reports of the three rails, with their limit | `ir/` | `make views`, from the sign-off run |
| supply trace with cut counts | `supply_trace.txt` | `make views` |

`make views` ends with a read-back check (`PASS views`) that every view is
complete and agrees with the others and with the source constraints.
*Link retimer integration* (`doc/integration.rst`) says how the block sits
in the chip and what each view leaves out.

## Targets and results

The figures of release 1.1 come from the ECO run 17a in `runs/` (record
017), those of release 1.0 from its release run 16a (record 016): each the
sign-off command in all four modes at the slow (1.08 V, 125 C), typical and
fast corners with extracted parasitics and 5% derates, then the project's
own scripts on the same layout.

| target | specification | release 1.1 | release 1.0 | status |
|---|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | 8.0 | met |
| forward latency, FEC on | at most 240 core cycles | 225 | 225 | met |
| forward latency, bypass | equal to FEC on | 225 | 225 | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty and 5% derates | +0.506 ns | +0.506 ns | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps uncertainty | +0.061 ns | +0.061 ns | met |
| core reset recovery, slow corner | slack at least 0 | +1.093 ns | +1.092 ns | met |
| static IR drop at the workload | at most 1.6% (2% at 1.25 times the workload) | VDD 0.74%, VDD_FEC 0.98%, VSS 0.95% | the same | met |
| idle power, standard cells with fill | at most 15% of full load | 10.4% (6.52 of 62.85 mW, typical corner) | 10.3% | met |
| utilization | 47% of the core | 46.65% | 46.61% | met |
| outline | 1.6:1, long east-west, 3,370,000 to 3,435,000 um2 | die 2,340.48 x 1,462.86 um, 3,423,795 um2 | the same | met |
| cells | about 31,000 planned, 62,000 ceiling | 53,206 placed (without fill) | 53,059 placed, 43,642 synthesized | under the ceiling |
| layers | signals on Metal1 to TopMetal1, TopMetal2 power only | 0 signal shapes on TopMetal2 | the same | met |
| DRC, LVS, antennas, routing | no marker | 0 | 0 | met |
| scan, BIST, four-state runs | chains shift, BIST passes on the final netlist, no output unknown | 32 chains in both power states, ten macros, bypass bit-exact with the FEC outputs unknown | the same | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.7% and 96.1%; 93% and 90% | 98.7% and 96.0%; 93% and 90% | met |
| port skew, sign-off | port registers within 0.5 ns of their clock's mean for core_clk and tx_clk (1.2 ns in `shift`) | core_clk 0.155 ns | 0.155 ns | met |
| clock skew, project report | every register within 0.300 ns of its domain's mean, every clock and domain, slow and fast (the project's own limit) | 0.142 ns at worst (core_clk always-on, slow) | 0.140 ns | met |

## What is closed and what is open

Closed: sign-off gives **SIGNOFF PASS** for `rtmr_eco1`, the ECO of release
1.0, in run 17a of commit 98489d1: 30 checks passed in all four modes, among
them `frozen`, which found ports, pins, pin order, outline, placement, the
clock tree and the wires of all 13 layers as in release 1.0 but for the
listed changes, and `goals`, which holds the ECO's five targets; `record`
took the figures of that run into `runs/signoff.csv`. Every project script
passed on the ECO's layout, and the STATUS core-reset test passed on its
final netlist and failed, as it must, on release 1.0's.

Closed for release 1.0: sign-off gives **SIGNOFF PASS** for `rtmr` on commit
30c3f65, in all four modes (`fec`, `bypass`, `shift`, `mbist`) at the slow,
typical and fast corners: 30 checks passed, among them `record`, which found
the figures that run 15c of acc0f1a wrote to `runs/signoff.csv` unchanged,
and `frozen`, `rebuilt`, `levels` and `faults` had nothing to judge. Every project script passed on the same layout: scan
shift through all 32 chains in both power states, the two four-state runs,
idle power, the supply trace, the clock report and utilization, and the
floorplan, domain and scan check of the final layout. `signoff/pending` is
empty. The hand-off views of that layout pass their read-back check.

The RTL was frozen at commit 615c614 (the die, the core and the final cell
area are in *Link retimer datapath*, section Floorplan). Three changes
followed, each with its reason from the review in its commit: the STATUS
power state crosses to `bc_clk` as a held copy qualified by a synchronized
toggle (R21), the configuration reload request is a level that a short
reset cannot lose (R24), and each counter unit takes the bc reset as its
snapshot's source reset (R25).

Known weaknesses, listed rather than hidden:

- Sign-off's mutant draw keeps four survivors: 15 (a syndrome clock gate's
  enable stuck at 1), 99 (a stage-busy term), 11 (`u_core_cfg.loaded` stuck
  at 1) and 108 (`u_regs.core_pending` never reset). The unit test
  `fec_clocks` catches 15, since it looks inside the block where the
  sign-off bench sees only the ports. Survivor 99 was shown to change no
  signal (design review R23). The unit test `regs` catches 11, and the
  equivalence checker proves that it changes no output of the core
  configuration receiver and the power controller together (R28). No test
  catches 108: a lockstep sweep of the register file and the core receiver
  finds no port changed while core_clk runs at a period of 50 ns or less,
  but no proof covers it (R29). `make mutant-check` repeats these runs. The
  bypass valid stuck at 1, a survivor of the freeze's draw, is caught by the
  unit test `bypass_path`.
- A counter read that meets the start of a core or tx reset may return bits
  that the reset is clearing, and at the start of a bc reset a receiver may
  take the defaults at its start rather than its end (the final values are
  the same).
- In release 1.0 the power state that STATUS shows can hold the state
  before a core reset for up to about 10 `bc_clk` cycles after its release.
  Release 1.1 fixes this.
- Sign-off's mutant draw of release 1.1's patched copy holds no mutant of
  the new register-file lines. The STATUS core-reset test was shown to fail
  on two wrong fixes made by hand (the blank cleared when `core_ready`
  rises, and a single catch flop set again on every edge). The draw of
  release 2.0's RTL holds none either. Of 15 mutants of those lines made by
  hand, the unit tests `status_catch` and `status_reset` catch 11, and 4
  stay with their reasons (R30).
- A bc reset while core_clk is stopped is not seen by the core domain. If
  the configuration toggle stood at 1 before it, the core domain keeps the
  programmed configuration when core_clk runs again, while the registers
  read their defaults. The interface does not say whether core_clk may
  stop, and no test checks the configuration after such a reset.
- The STATUS core-reset test draws late synchronizer cycles only on RTL. On
  the netlists it sees the timing of real two-flop synchronizers alone.
- The ECO's new cells moved up to 148 um from the centre of their
  connections in legalization, because the north strip is full near the
  register file; every path they form runs on `bc_clk` with more than 25 ns
  of setup slack. A receive path that passes the north strip,
  `u_rx/fec_wake`, lost 0.18 ns of setup slack (+0.716 to +0.534 ns) to the
  coupling of the new wires.
- In release 1.0 the unit test `status` made its core resets in the FEC-on
  sequence 24 to 60 cycles long. A later commit (202d2b4) adds one of 1 to
  4 cycles, which passes on seeds 1 to 8 and fails on the RTL before the
  reload fix.
- The clock tree is balanced on placement estimates, which differed from
  the extracted arrivals by about 0.1 ns in the runs that were compared; the
  worst register stands at 0.140 ns of the 0.300 ns allowed.
- The core reset reaches the receive unit through a chain of 30 buffers that
  the timing repair strung; it keeps +1.092 ns of recovery slack.
- Utilization is 46.6% against the target of 47%, with little room for
  later cells.
- The hand-off views have the limits listed in *Link retimer integration*,
  section Hand-off views: the timing models leave out the crossings'
  exceptions and time the `bc_clk` and `tx_clk` chains' scan inputs against
  their own clocks, and the SDC files name internal reference pins, so they
  time the block flat.

## Using the repository

You need the installed tools named in `tools/README.rst` (synthesis, router,
simulator, equivalence checker), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3, KLayout, and the sign-off
command `signoff`, which judges the design. The test command, which `.ci/run`
calls on a clean clone, is `make ci eco-ci`.

| command | what it does |
|---|---|
| `make ci` | vectors and model self-test, bench, mutants and coverage through sign-off, unit tests, flow through placement, floorplan check, equivalence of the placed netlist, sign-off's constraint checks on it |
| `make eco-ci` | the patched copy of release 1.1, its design and bench through sign-off, and the STATUS core-reset test on its RTL and on release 1.0's |
| `make bench` | the bench on the RTL, all twelve runs |
| `make unit` | the unit tests |
| `make mutant-check` | mutants made by hand in copies of the RTL, sign-off's survivors and those of the STATUS catch, each judged by its unit test, an equivalence run or the lockstep sweep |
| `make place`, `make final` | the layout through placement, or to the final DEF, GDS and netlist, each stage saved under `build/flow` |
| `make signoff` | release 1.0 to GDS from a clean checkout, the sign-off command in all four modes and the project's own scripts on it, then the same for its ECO, release 1.1 |
| `make eco` | release 1.1's layout: the patched copy, its synthesis, the ECO stage on release 1.0's final database and the final report, under `build/eco` |
| `make eco-signoff` | the ECO's sign-off, the project's scripts on its layout and the STATUS core-reset test on both final netlists |
| `make netsim` | scan shift through every chain and the two four-state runs, on the final netlist |
| `make owncheck` | idle power ratio, supply trace with cut count, utilization and clock report |
| `make check-final` | floorplan, domain and scan targets on the final layout |
| `make views` | hand-off views of both final layouts: LEF, Liberty and SPEF per corner, netlist, SDC per mode, and the check that release 1.1's abstract equals release 1.0's |

`make views` needs the final layout and the sign-off run's IR reports, so
run it after `make signoff`; the Release 1.0 section lists what it writes.
The views' constraints stand alone and need no file of the sign-off
command. `doc/integration.rst` says how the block sits in the chip.

## Contents

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `eco/` | release 1.1: the RTL and test patches, the ECO stage and its make rules |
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
