#!/usr/bin/env python3
"""Run every unit testbench and count the results"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def tests(simulator, build, seed):
    """Return each test's name and the command that runs it in Verilator or in the other simulator.

    Every test builds in a folder of its own under build, named after it.
    """
    table = []
    for unit in ["mbist", "regs", "bc", "tap", "status_catch"]:
        table.append((unit, [os.path.join(HERE, "run.sh"), unit, str(seed)]))
    for unit in ["rx", "power_ctrl", "txbuf", "txbuf_pointer"]:
        table.append((unit, [os.path.join(HERE, "run_fwd.sh"), unit, str(seed)]))
    table.append(("status", [os.path.join(HERE, "run_status.sh"), str(seed)]))
    table.append(("status_reset", [os.path.join(HERE, "run_status_reset.sh"), str(seed)]))
    table.append(("bc_stopped", [os.path.join(HERE, "run_bc_stopped.sh"), str(seed)]))
    table.append(("fill_gap", [os.path.join(HERE, "run_fill_gap.sh"), str(seed)]))
    table.append(("tx_stop", [os.path.join(HERE, "run_tx_stop.sh"), str(seed)]))
    table.append(("reload", [os.path.join(HERE, "run_reload.sh"), str(seed)]))
    table.append(("snapshot", [os.path.join(HERE, "run_snapshot.sh"), str(seed)]))
    table.append(("txbuf_bist", [os.path.join(HERE, "run_txbuf_bist.sh"), str(seed)]))
    table.append(("snap_reset", [os.path.join(HERE, "run_snap_reset.sh"), str(seed)]))
    table.extend((unit, [os.path.join(HERE, "run_%s.sh" % unit), str(seed)]) for unit in ["latency", "latency_check"])
    for unit in ["bypass_path", "fec_clocks_p2", "fec_clocks_p4"]:
        table.append((unit, [os.path.join(HERE, "run_idle.sh"), unit, str(seed)]))
    for p in [2, 4]:
        table.append(("fec_bist_p%d" % p, [os.path.join(HERE, "run_fec_bist.sh"), str(p), str(seed)]))
    for p in [2, 4]:
        kind = "other" if simulator else "verilator"
        table.append(("fec_p%d" % p, [os.path.join(HERE, "run_fec.sh"), kind, str(p), str(seed)]))
    for unit in ["kes", "chien_forney"]:
        for p in [2, 4]:
            name = "%s_p%d" % (unit, p)
            command = [sys.executable, os.path.join(HERE, "decoder_test.py"), unit, "--p", str(p),
                       "--seed", str(seed), "--build", os.path.join(build, name)]
            if simulator:
                command += ["--command", simulator]
            table.append((name, command))
    return table


def run(name, command, build, simulator):
    """Run one test with its output in a log, and return its name, result, time and log.

    A test passes when it exits with 0, prints PASS and prints no line that starts with FAIL.
    """
    log = os.path.join(build, name + ".log")
    environment = dict(os.environ, UNIT_BUILD=os.path.join(build, name))
    environment.pop("UNIT_SIMULATOR", None)
    if simulator:
        environment["UNIT_SIMULATOR"] = simulator
    began = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=ROOT, env=environment, stdin=subprocess.DEVNULL,
                                 stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    passed = (status == 0 and re.search(r"\bPASS\b", text) is not None
              and re.search(r"^FAIL", text, re.M) is None)
    return name, passed, time.time() - began, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator",
                        help="simulator command in place of Verilator, in which {files} stands for "
                             "the file list, {top} for the bench and {seed} for the seed")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit"),
                        help="folder of the builds and logs")
    parser.add_argument("--jobs", type=int, default=4, help="tests run at once, at most 8")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="+", metavar="TEST", help="run only these tests")
    args = parser.parse_args()

    build = os.path.abspath(os.path.join(args.build, "other" if args.simulator else "verilator"))
    os.makedirs(build, exist_ok=True)
    table = tests(args.simulator, build, args.seed)
    if args.only:
        unknown = sorted(set(args.only) - {name for name, _ in table})
        if unknown:
            print("unknown tests: %s" % " ".join(unknown))
            return 2
        table = [(name, command) for name, command in table if name in args.only]

    # Run the tests, reporting each as it ends
    passed = 0
    failed = 0
    jobs = max(1, min(args.jobs, 8))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, name, command, build, args.simulator) for name, command in table]
        for future in concurrent.futures.as_completed(futures):
            name, ok, seconds, log = future.result()
            if ok:
                passed += 1
                print("PASS %-16s %6.1f s" % (name, seconds), flush=True)
            else:
                failed += 1
                print("FAIL %-16s %6.1f s  %s" % (name, seconds, log), flush=True)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
