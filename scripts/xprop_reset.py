#!/usr/bin/env python3
# Four-state reset run of a netlist

import argparse
import sys
import time
from pathlib import Path

from scan_shift import ROOT, run_simulation, simulator_command

RESETS = ("core_rst_n", "tx_rst_n", "bc_rst_n", "trst_n")


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from an unknown start and check its control outputs.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "netsim" / "xprop_reset"))
    parser.add_argument("--simulator", help="simulator command (default: $SIMULATE_NETLIST)")
    parser.add_argument("--skip-reset", choices=RESETS, help="leave one reset unapplied")
    args = parser.parse_args()
    simulator = simulator_command(args.simulator)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        print(f"FAIL: no netlist {args.netlist}")
        sys.exit(1)
    started = time.time()

    plusargs = [f"+skip_reset={args.skip_reset}"] if args.skip_reset else []
    print(f"Resetting {args.netlist} from an unknown start with no forcing", flush=True)
    passed = run_simulation(simulator, build, "xprop_reset_tb.sv", args.netlist, plusargs, log_name="run.log")

    elapsed = time.time() - started
    if passed:
        print(f"PASS: no control output unknown after reset ({elapsed:.0f} s)")
        sys.exit(0)
    print(f"FAIL: four-state reset run of {args.netlist} ({elapsed:.0f} s)")
    sys.exit(1)


if __name__ == "__main__":
    main()
