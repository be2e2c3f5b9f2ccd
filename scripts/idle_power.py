#!/usr/bin/env python3
# Idle power against full load, on the final layout

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import ROOT, run_simulation, simulator_command

BLOCK_WORDS = 120
SYNC_FIELD = 0xD8472EB5
IDLE_LIMIT_PCT = 15.0
CASES = ROOT / "tests" / "cases"
BENCH = ROOT / "tests" / "netlist" / "idle_power_tb.sv"
GRADES = ("7.2727", "6.4")


def fail(message):
    print(f"FAIL idle power: {message}", flush=True)
    sys.exit(1)


def read_words(path):
    return [int(line.split()[0], 16) for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def read_meta(path):
    meta = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            meta[key] = value.strip()
    return meta


# The data blocks of the workload, back to back, so that the load is sustained
def workload_words(build):
    meta = read_meta(CASES / "workload.meta")
    words = read_words(CASES / "workload.rx.hex")
    first = int(meta["first_block_word"])
    types = meta["block_types"]
    if int(meta["slip_bits"]) != 0:
        fail("the workload case is slipped, so its blocks cannot be played whole")
    data = []
    for index, kind in enumerate(types):
        block = words[first + index * BLOCK_WORDS:first + (index + 1) * BLOCK_WORDS]
        if len(block) != BLOCK_WORDS or block[0] & 0xFFFFFFFF != SYNC_FIELD:
            fail(f"workload block {index} has no sync field at word {first + index * BLOCK_WORDS}")
        if kind == "D":
            data += block
    expected = len(read_words(CASES / "workload.fec.hex")) // BLOCK_WORDS
    if len(data) // BLOCK_WORDS != int(meta["data_blocks"]) or expected != int(meta["data_blocks"]):
        fail("the workload's data blocks and its expected output disagree")
    path = build / "workload.words.hex"
    path.write_text("".join(f"{word:016x}\n" for word in data))
    print(f"Workload: {len(data) // BLOCK_WORDS} data blocks with 8 symbol errors in every codeword", flush=True)
    return path


# A copy of the bench at the grade's period. The bench holds the period of
# core_clk and tx_clk as a constant, and the copy changes that line alone
def bench_at(period, build):
    text = BENCH.read_text()
    line = re.compile(r"^(\s*localparam real CORE_PERIOD = )[0-9.]+;", re.M)
    if len(line.findall(text)) != 1:
        fail(f"{BENCH.name} has no single CORE_PERIOD line to set")
    path = build / "bench" / BENCH.name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(line.sub(rf"\g<1>{period};", text))
    print(f"Bench {BENCH.name} at a core period of {period} ns: {path}", flush=True)
    return path


# Simulate one load and return its dump and window
def simulate(simulator, build, bench, netlist, load, words, settle_blocks, window_blocks):
    folder = build / load
    folder.mkdir(parents=True, exist_ok=True)
    dump = folder / f"{load}.vcd"
    dump.unlink(missing_ok=True)
    plusargs = [f"+load={load}", f"+words={words}", f"+fill={CASES / 'fill.hex'}", f"+vcd={dump}",
                f"+settle_blocks={settle_blocks}", f"+window_blocks={window_blocks}"]
    if load == "workload":
        plusargs.append(f"+expected={CASES / 'workload.fec.hex'}")
    if not run_simulation(simulator, folder, bench, netlist, plusargs, log_name="sim.log"):
        fail(f"the {load} simulation failed, see {folder / 'sim.log'}")
    window = re.search(r"^WINDOW (\d+) (\d+) ps", (folder / "sim.log").read_text(), re.M)
    if not window or not dump.exists():
        fail(f"the {load} simulation left no dump or window")
    return dump, int(window.group(1)), int(window.group(2))


# Power of the layout with the activity of one dump
def layout_power(layout, build, load, layout_def, sdc, period, dump, begin, end):
    report = build / load / "power"
    environment = dict(os.environ, LINK_PERIOD=period, LAYOUT_DEF=str(layout_def), POWER_SDC=str(sdc), POWER_VCD=str(dump),
                       POWER_SCOPE="idle_power_tb/dut", POWER_BEGIN=str(begin), POWER_END=str(end),
                       POWER_REPORT=str(report))
    command = layout.split() + [str(ROOT / "scripts" / "idle_power.tcl")]
    print(f"Power of {load}: {' '.join(command)}", flush=True)
    started = time.time()
    with open(build / load / "power.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if not line.startswith("[INFO ODB"):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    print(f"Power of {load} ended with status {status} after {time.time() - started:.0f} s", flush=True)
    groups_path = Path(f"{report}.groups.json")
    instances_path = Path(f"{report}.instances.json")
    if status != 0 or not groups_path.exists() or not instances_path.exists():
        fail(f"no power report for {load}, see {build / load / 'power.log'}")
    groups = json.loads(groups_path.read_text())
    instances = json.loads(instances_path.read_text())
    return groups, instances


# Standard-cell power of a group report, without the macros
def cell_power(groups):
    return sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Pad"))


# Unit of an instance: its first level, or the kind of a cell the layout added at the top
def unit_of(name):
    name = name.replace("\\", "")
    if "/" in name:
        return name.split("/")[0]
    if name.startswith("scan_en"):
        return "scan enable tree"
    if "clk" in name or name.startswith("clock_"):
        return "clock trees"
    if re.match(r"(input|output|fanout|rebuffer|hold|load_slew)\d", name):
        return "top buffers"
    return "top logic"


def by_unit(instances):
    units = {}
    for item in instances:
        if item["name"].endswith("u_macro"):
            continue
        unit = unit_of(item["name"])
        units[unit] = units.get(unit, 0.0) + item["total"]
    return units


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power with the link sending fill against the workload's.")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "flow" / "final" / "rtmr.v"))
    parser.add_argument("--def", dest="layout_def", default=str(ROOT / "build" / "flow" / "final" / "rtmr.def"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "rtmr.sdc"))
    parser.add_argument("--build", default=str(ROOT / "build" / "owncheck" / "idle_power"))
    parser.add_argument("--simulator", help="simulator command (default: $SIMULATE_NETLIST)")
    parser.add_argument("--layout", default=os.environ.get("LAYOUT_TCL"),
                        help="command that runs a Tcl script in the router (default: $LAYOUT_TCL)")
    parser.add_argument("--period", default=os.environ.get("LINK_PERIOD"),
                        help="period of core_clk and tx_clk in ns, 7.2727 or 6.4 (default: $LINK_PERIOD)")
    parser.add_argument("--settle-blocks", type=int, default=4, help="blocks played before the window")
    parser.add_argument("--window-blocks", type=int, default=26, help="blocks in the measured window")
    args = parser.parse_args()
    simulator = simulator_command(args.simulator)
    if args.period not in GRADES:
        fail(f"the period is {args.period!r}, where the grades are {' and '.join(GRADES)} ns (set LINK_PERIOD or give --period)")
    if not args.layout:
        fail("no router command (set LAYOUT_TCL or give --layout)")
    for needed in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "TYP_LIBS", "RCX_RULES"):
        if not os.environ.get(needed):
            fail(f"{needed} is not set")
    for path in (args.netlist, args.layout_def, args.sdc):
        if not Path(path).is_file():
            fail(f"no file {path}")
    netlist, layout_def, sdc = (Path(path).resolve() for path in (args.netlist, args.layout_def, args.sdc))
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Simulate both loads with FEC on, for the same time, at the grade's period
    print(f"Netlist {netlist}, layout {layout_def}", flush=True)
    print(f"Grade: core_clk and tx_clk at {args.period} ns", flush=True)
    bench = bench_at(args.period, build)
    loads = {"workload": workload_words(build), "fill": CASES / "fill.hex"}
    power = {}
    units = {}
    for load, words in loads.items():
        dump, begin, end = simulate(simulator, build, bench, netlist, load, words, args.settle_blocks,
                                    args.window_blocks)

        # Check the window's cycles against the grade. The bench's 1 ps step
        # rounds the half period, so 7.2727 ns runs as 7.272 ns
        cycle = (end - begin) / 1000 / (args.window_blocks * BLOCK_WORDS)
        print(f"{load}: window {begin / 1000:.1f} to {end / 1000:.1f} ns, core period {cycle:.4f} ns, "
              f"dump {dump.stat().st_size >> 20} MB", flush=True)
        if abs(cycle - float(args.period)) > 0.001:
            fail(f"the {load} window ran at a core period of {cycle:.4f} ns, not {args.period} ns")
        groups, instances = layout_power(args.layout, build, load, layout_def, sdc, args.period, dump, begin, end)
        power[load] = cell_power(groups)
        units[load] = by_unit(instances)
        print(f"{load}: standard cells {1000 * power[load]:.3f} mW, SRAM macros {1000 * groups['Macro']['total']:.3f} mW "
              f"(left out)", flush=True)

    # Where the power goes, by unit, against the workload's whole
    print("")
    print(f"{'unit':18s} {'workload mW':>12s} {'fill mW':>10s} {'fill, % of workload':>20s}")
    for unit in sorted(units["workload"], key=lambda name: -units["fill"].get(name, 0.0)):
        idle = units["fill"].get(unit, 0.0)
        print(f"{unit:18s} {1000 * units['workload'][unit]:12.3f} {1000 * idle:10.3f} "
              f"{100 * idle / max(power['workload'], 1e-12):19.2f}%")
    print("")

    # Verdict
    if power["workload"] <= 0:
        fail("the workload shows no standard-cell power")
    ratio = 100 * power["fill"] / power["workload"]
    figure = (f"standard-cell power (SRAM macros left out) with fill {1000 * power['fill']:.3f} mW, "
              f"workload {1000 * power['workload']:.3f} mW, ratio {ratio:.1f}% (limit {IDLE_LIMIT_PCT:.0f}%), "
              f"core period {args.period} ns, typical corner, {time.time() - started:.0f} s")
    if ratio <= IDLE_LIMIT_PCT:
        print(f"PASS idle power: {figure}")
        sys.exit(0)
    print(f"FAIL idle power: {figure}")
    sys.exit(1)


if __name__ == "__main__":
    main()
