#!/usr/bin/env python3
# Four-state bypass run of a netlist with every FEC output unknown

import argparse
import sys
import time
from pathlib import Path

from scan_shift import (ROOT, clamp_cells, force_tasks, plain, read_netlist, reference, run_simulation,
                        simulator_command, trace_back)


def main():
    parser = argparse.ArgumentParser(description="Play the bypass case with the FEC domain's outputs unknown.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "netsim" / "xprop_bypass"))
    parser.add_argument("--simulator", help="simulator command (default: $SIMULATE_NETLIST)")
    parser.add_argument("--case", default="bypass", help="forward case in tests/cases")
    parser.add_argument("--force-x", action="append", default=[], metavar="CELL:PIN",
                        help="force one more cell pin to X for the whole run")
    args = parser.parse_args()
    simulator = simulator_command(args.simulator)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Find the clamps, whose inputs are the FEC domain's outputs
    netlist = read_netlist(args.netlist)
    clamps, roots = clamp_cells(netlist)
    if not clamps:
        print(f"FAIL: no output clamp (u_clamp_* AND gate) in {args.netlist}")
        sys.exit(1)
    for (source, inverted), members in roots.items():
        print(f"Clamp enable from {plain(str(source[0]))} {source[1]}{' inverted' if inverted else ''}: "
              f"{len(members)} clamps")
    if len(roots) != 1:
        print(f"FAIL: the clamps have {len(roots)} different enables")
        sys.exit(1)

    # Add any further pins to force
    by_name = {plain(name): name for name in netlist.cells}
    extra = []
    for item in args.force_x:
        cell, _, pin = item.rpartition(":")
        if cell not in by_name or netlist.net(by_name[cell], pin) is None:
            print(f"FAIL: no pin {item} in the netlist")
            sys.exit(1)
        extra.append(reference(by_name[cell], pin))
        print(f"Also forcing {item} to X")
    lines = [f"localparam int FEC_OUTPUTS = {len(clamps)};", ""] + force_tasks(clamps, extra)
    (build / "fec_outputs.svh").write_text("\n".join(lines) + "\n")
    print(f"Forcing the inputs of {len(clamps)} clamps to X", flush=True)

    # Play the case
    cases = ROOT / "tests" / "cases"
    plusargs = [f"+rx={cases / (args.case + '.rx.hex')}", f"+expected={cases / (args.case + '.byp.hex')}",
                f"+fill={cases / 'fill.hex'}"]
    passed = run_simulation(simulator, build, "xprop_bypass_tb.sv", args.netlist, plusargs, log_name="run.log")

    # Name the flops behind any scan output that was unknown
    for line in (build / "run.log").read_text(errors="replace").splitlines():
        if "scan_out bits unknown after reset:" in line:
            mask = line.split(":")[1].split(",")[0].strip()
            for index, value in enumerate(reversed(mask)):
                if value == "1":
                    source, inverted = trace_back(netlist, netlist.find(f"scan_out[{index}]"), False)
                    print(f"scan_out[{index}] unknown, driven by {plain(str(source[0]))} {source[1]}")

    elapsed = time.time() - started
    if passed:
        print(f"PASS: {args.case} bit-exact with {len(clamps)} FEC outputs unknown, no output unknown "
              f"after reset ({elapsed:.0f} s)")
        sys.exit(0)
    print(f"FAIL: four-state bypass run of {args.netlist} ({elapsed:.0f} s)")
    sys.exit(1)


if __name__ == "__main__":
    main()
