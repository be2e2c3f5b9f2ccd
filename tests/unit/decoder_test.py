#!/usr/bin/env python3
"""Decoder unit tests"""

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

SOURCES = [
    "rtl/rtmr_pkg.sv",
    "rtl/rtmr_gf_pkg.sv",
    "rtl/rtmr_kes.sv",
    "rtl/rtmr_chien_forney.sv",
    "tests/unit/chien_forney_checker.sv",
]


def run(command, folder, log):
    """Run a command, echoing its output, and return its exit status."""
    print("test: " + " ".join(shlex.quote(word) for word in command), flush=True)
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            sys.stdout.write(line)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("unit", choices=["kes", "chien_forney"])
    parser.add_argument("--p", type=int, choices=[2, 4], default=2,
                        help="positions per cycle of the search")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", action="store_true",
                        help="corrupt one input bit (kes) or one expected bit (chien_forney)")
    parser.add_argument("--command",
                        help="simulator command in place of Verilator, in which {files} stands for "
                             "the file list, {top} for the bench and {seed} for the seed; it runs in "
                             "the test folder")
    parser.add_argument("--build", help="test folder")
    args = parser.parse_args()

    top = args.unit + "_tb"
    name = "%s_p%d%s" % (args.unit, args.p, "_other" if args.command else "")
    folder = os.path.abspath(args.build or os.path.join(ROOT, "build", "kes", name))
    os.makedirs(folder, exist_ok=True)
    began = time.time()

    # Write the vectors
    model = [sys.executable, os.path.join(HERE, "decoder_model.py"), args.unit, folder,
             "--seed", str(args.seed)]
    if args.flip:
        model.append("--flip")
    if run(model, folder, os.path.join(folder, "model.log")) != 0:
        print("%s P = %d: FAIL (model)" % (top, args.p))
        return 1

    # List the sources
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("-GP=%d\n" % args.p)
        for source in SOURCES + ["tests/unit/%s.sv" % top]:
            handle.write(os.path.join(ROOT, source) + "\n")

    # Build and run
    if args.command:
        command = shlex.split(args.command.format(files=files, top=top, seed=args.seed))
        status = run(command, folder, os.path.join(folder, "sim.log"))
    else:
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "-Wno-lint",
                 "--top-module", top, "-f", files, "-Mdir", "obj"]
        status = run(build, folder, os.path.join(folder, "build.log"))
        if status == 0:
            status = run([os.path.join(folder, "obj", "V" + top)], folder,
                         os.path.join(folder, "sim.log"))

    passed = False
    if status == 0:
        with open(os.path.join(folder, "sim.log")) as handle:
            passed = "%s P = %d: PASS" % (top, args.p) in handle.read()
    print("%s P = %d: %s in %.1f s" % (top, args.p, "PASS" if passed else "FAIL",
                                       time.time() - began))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
