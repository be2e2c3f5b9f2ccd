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

The floorplan of release 1.0, drawn by `make layout-picture` from a query of
the final layout of commit acc0f1a, which the release run rebuilt byte for
byte: the FEC region on `VDD_FEC` with its
fence and its four delay SRAMs against its east edge, the always-on zones on
`VDD` with their fences (west zone with the core reset synchronizer, south
channel, north strip with the two back-channel SRAMs, east column with the
output clamps, and the SRAM column with the four transmit-buffer SRAMs), the
signal pins by interface on the west, north and east edges, and the 14
supply taps on TopMetal2 along the north edge. The shading is the density
of placed cells in 20 um bins.

![Routed layout](doc/layout_routed.png)

The same layout with its signal wires, drawn by the same target.

## Release 1.0

Release 1.0 is commit 30c3f65, tagged `v1.0`. It holds the RTL frozen at commit
615c614 with the three fixes that the closure's review asked for (the
STATUS power state, the reload request and the snapshot reset; design
review R21, R24 and R25), and the layout flow of commit acc0f1a, whose whole
sign-off is run 15c in `runs/` (record 015). A clean checkout builds the
signed-off layout with `make signoff` and the hand-off views with
`make views`. The release run, run 16a (record 016), did both on a clean
checkout of 30c3f65 with 8 threads in 44 minutes: SIGNOFF PASS with 30
checks passed, every project script passing, and `PASS views`. Its layout
is byte for byte that of run 15c. Later commits on the main line change
tests and documents only.

| view | file under `build/flow/final/views/` | built by |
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

Every figure below comes from the release run, run 16a in `runs/` (record
016): `make signoff` on a clean checkout of commit 30c3f65, that is the
sign-off command in all four modes at the slow (1.08 V, 125 C), typical and fast corners with
extracted parasitics and 5% derates, then the project's own scripts on the
same layout.

| target | specification | measured | status |
|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | met |
| forward latency, FEC on | at most 240 core cycles | 225 | met |
| forward latency, bypass | equal to FEC on | 225 | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty and 5% derates | +0.506 ns | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps uncertainty | +0.061 ns | met |
| core reset recovery, slow corner | slack at least 0 | +1.092 ns | met |
| static IR drop at the workload | at most 1.6% (2% at 1.25 times the workload) | VDD 0.74%, VDD_FEC 0.98%, VSS 0.95% | met |
| idle power, standard cells with fill | at most 15% of full load | 10.3% (6.50 of 62.83 mW, typical corner) | met |
| utilization | 47% of the core | 46.6% | met |
| outline | 1.6:1, long east-west, 3,370,000 to 3,435,000 um2 | die 2,340.48 x 1,462.86 um, 3,423,795 um2 | met |
| cells | about 31,000 planned, 62,000 ceiling | 43,642 synthesized, 53,059 placed (without fill) | under the ceiling |
| layers | signals on Metal1 to TopMetal1, TopMetal2 power only | 0 signal shapes on TopMetal2 | met |
| DRC, LVS, antennas, routing | no marker | 0 | met |
| scan, BIST, four-state runs | chains shift, BIST passes on the final netlist, no output unknown | 32 chains in both power states, ten macros, bypass bit-exact with the FEC outputs unknown | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.7% and 96.0%; 93% and 90% | met |
| port skew, sign-off | port registers within 0.5 ns of their clock's mean for core_clk and tx_clk (1.2 ns in `shift`) | core_clk 0.155 ns | met |
| clock skew, project report | every register within 0.300 ns of its domain's mean, every clock and domain, slow and fast (the project's own limit) | 0.140 ns at worst (core_clk always-on, slow) | met |

## What is closed and what is open

Closed: sign-off gives **SIGNOFF PASS** for `rtmr` on release 1.0, commit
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
  signal (design review R23). Survivors 11 and 108 were judged by reading
  the RTL to change no behaviour that the specification states; no test or
  proof shows it. The bypass valid stuck at 1, a survivor of the freeze's
  draw, is caught by the unit test `bypass_path`.
- A counter read that meets the start of a core or tx reset may return bits
  that the reset is clearing, and at the start of a bc reset a receiver may
  take the defaults at its start rather than its end (the final values are
  the same).
- The power state that STATUS shows can hold the state before a core reset
  for up to about 10 `bc_clk` cycles after its release.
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
calls on a clean clone, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | vectors and model self-test, bench, mutants and coverage through sign-off, unit tests, flow through placement, floorplan check, equivalence of the placed netlist, sign-off's constraint checks on it |
| `make bench` | the bench on the RTL, all twelve runs |
| `make unit` | the unit tests |
| `make place`, `make final` | the layout through placement, or to the final DEF, GDS and netlist, each stage saved under `build/flow` |
| `make signoff` | everything to GDS from a clean checkout, the sign-off command in all four modes, and the project's own scripts |
| `make netsim` | scan shift through every chain and the two four-state runs, on the final netlist |
| `make owncheck` | idle power ratio, supply trace with cut count, utilization and clock report |
| `make check-final` | floorplan, domain and scan targets on the final layout |
| `make views` | hand-off views of the final layout: LEF, Liberty and SPEF per corner, netlist, SDC per mode |

`make views` needs the final layout and the sign-off run's IR reports, so
run it after `make signoff`; the Release 1.0 section lists what it writes.
The views' constraints stand alone and need no file of the sign-off
command. `doc/integration.rst` says how the block sits in the chip.

## Contents

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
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
