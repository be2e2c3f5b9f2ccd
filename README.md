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

![Layout](doc/layout.png)

The picture shows the routed layout of commit 615c614 with its signal wires:
the FEC region with its four delay SRAMs on the left, the back-channel SRAMs
along the north edge and the transmit buffer against the east edge. It is
drawn by `make layout-picture`.

## Targets and results

Every figure below comes from one run of `make signoff` on a clean checkout
of commit 615c614 (records 012 and 014 in `runs/`): the sign-off command in all four
modes at the slow (1.08 V, 125 C), typical and fast corners with extracted
parasitics and 5% derates, then the project's own scripts on the same
layout.

| target | specification | measured | status |
|---|---|---|---|
| sustained throughput | 8 bytes per core cycle | 8.0 (`workload` run) | met |
| forward latency, FEC on | at most 240 core cycles | 225 | met |
| forward latency, bypass | equal to FEC on | 225 | met |
| setup, all four modes, slow corner | slack at least 0 with 3% uncertainty and 5% derates | +0.684 ns | met |
| hold, all four modes, every corner | slack at least 0 with 50 ps uncertainty | +0.091 ns | met |
| static IR drop at the workload | at most 1.6% (2% at 1.25 times the workload) | VDD 0.76%, VDD_FEC 1.07%, VSS 0.90% | met |
| idle power, standard cells with fill | at most 15% of full load | 10.6% (6.72 of 63.68 mW, typical corner) | met |
| utilization | 47% of the core | 46.7% | met |
| outline | 1.6:1, long east-west | die 2,340.48 x 1,462.86 um | met |
| cells | about 31,000 planned, 62,000 ceiling | 43,729 synthesized, 53,495 placed (without fill) | under the ceiling |
| layers | signals on Metal1 to TopMetal1, TopMetal2 power only | 0 signal shapes on TopMetal2 | met |
| DRC, LVS, antennas, routing | no marker | 0 | met |
| scan, BIST, four-state runs | chains shift, BIST passes on the final netlist, no output unknown | 32 chains in both power states, ten macros, bypass bit-exact with the FEC outputs unknown | met |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 98.7% and 95.9%; 97% and 90% | met |
| clock skew, project report | every register within 0.300 ns of its domain's mean (the project's own limit) | core_clk always-on 0.434 ns | open, in `signoff/pending` |

## What is closed and what is open

Sign-off gives **SIGNOFF PASS** for `rtmr` on commit 615c614, in all four
modes (`fec`, `bypass`, `shift`, `mbist`) at the slow, typical and fast
corners: 29 checks passed, and `frozen`, `rebuilt`, `levels` and `faults`
have nothing to judge. The project's scripts for scan shift, the two
four-state runs, idle power and the supply trace pass on the same layout.
One project script misses its own limit: the clock report holds every
register, not only the port registers that sign-off checks, to 0.300 ns from
its domain's mean arrival, and the always-on `core_clk` registers of the
receive unit reach 0.434 ns. That item stands in `signoff/pending`, so the
block is not yet signed off by the project's own rule.

The RTL is frozen at commit 615c614: the die, the core and the final cell
area are in *Link retimer datapath*, section Floorplan. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

Known weaknesses, listed rather than hidden: three mutants survive because
they change only power or nothing visible at the ports (a syndrome clock
gate's enable stuck at 1, a stage-busy term and the bypass valid stuck at
1); the worst recovery path, from the core reset synchronizer to the receive
unit, keeps only +0.085 ns in the flow's own report; scan ports of the
`tx_clk` and `bc_clk` chains are timed against `core_clk` in `shift`, where
all clocks run in phase at 40 ns; and the STATUS power-state field is
synchronized bit by bit, so a read during a change may mix two codes.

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

The hand-off views are the final GDS, DEF and netlist in `build/flow/final/`,
the LEF, the Liberty and SPEF of each corner and the SDC of each mode in
`build/flow/final/views/` (`make views`), the power intent in
`constraints/rtmr.upf`, and the IR reports of both rails under
`build/signoff/rtmr/ir/`. The constraints source the sign-off command's
helper `/opt/signoff/sdc.tcl` for the port budgets, so a receiver needs that
file too. `doc/integration.rst` says how the block sits in the chip.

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
