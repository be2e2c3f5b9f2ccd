#!/usr/bin/env python3
"""Pins and supply taps of two abstracts compared

Usage: compare_abstract.py REFERENCE.lef LEF

Every pin of the macro, signal pins and supply taps alike, must have the
same direction, use and shapes in both files, and the macro the same size.
"""

import sys


def read_pins(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = tuple(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": set(), "facts": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] in ("DIRECTION", "USE"):
            pins[pin]["facts"].append(" ".join(words))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            pins[pin]["shapes"].add((layer, " ".join(words)))
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    print(f"compare abstract: {sys.argv[2]} against {sys.argv[1]}")
    reference_size, reference = read_pins(sys.argv[1])
    size, pins = read_pins(sys.argv[2])
    faults = []
    if not reference or reference_size is None:
        faults.append(f"no macro size or pins read from {sys.argv[1]}")
    if size != reference_size:
        faults.append(f"size {size} against {reference_size}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        elif pins[name] != reference[name]:
            faults.append(f"pin {name} differs in direction, use or shapes")
    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    shapes = sum(len(pin["shapes"]) for pin in reference.values())
    if faults:
        print(f"FAIL abstract: {len(faults)} differences")
        sys.exit(1)
    print(f"PASS abstract: {len(pins)} pins with {shapes} shapes, taps included, and the size equal")


if __name__ == "__main__":
    main()
