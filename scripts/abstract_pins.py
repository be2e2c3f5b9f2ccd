#!/usr/bin/env python3
"""Pins and supply taps of an abstract, written as a table or held to one

Usage: abstract_pins.py write LEF > TABLE
       abstract_pins.py compare TABLE LEF

The table holds the macro's size and, for every pin, signal pins and
supply taps alike, its direction, use and shapes, one line each, sorted.
"""

import sys


def read_lef(path):
    lines = set()
    pin = None
    layer = None
    size = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] in ("DIRECTION", "USE"):
            lines.add(f"{pin} {' '.join(words)}")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            lines.add(f"{pin} {layer} {' '.join(words)}")
    if size is None or not lines:
        sys.exit(f"FAIL abstract: no macro size or pins read from {path}")
    return [f"SIZE {size}"] + sorted(lines)


def read_table(path):
    return [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "write":
        print("# Pins and taps of the abstract, written by scripts/abstract_pins.py")
        print("\n".join(read_lef(sys.argv[2])))
        return
    if len(sys.argv) != 4 or sys.argv[1] != "compare":
        sys.exit(__doc__)
    print(f"compare abstract: {sys.argv[3]} against {sys.argv[2]}")
    reference = read_table(sys.argv[2])
    lines = read_lef(sys.argv[3])
    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    for line in missing[:10]:
        print(f"FAULT: missing: {line}")
    for line in extra[:10]:
        print(f"FAULT: new: {line}")
    pins = len({line.split()[0] for line in reference if not line.startswith("SIZE")})
    if not reference or missing or extra:
        print(f"FAIL abstract: {len(missing)} lines missing, {len(extra)} new")
        sys.exit(1)
    print(f"PASS abstract: {pins} pins and taps with {len(reference) - 1} lines of direction, use and shape, and the size equal")


if __name__ == "__main__":
    main()
