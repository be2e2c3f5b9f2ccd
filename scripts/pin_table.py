#!/usr/bin/env python3
# Pin and tap table of the outline

import argparse
import math
import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VDD_FEC", "VSS")
TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42}
TRACKS_BETWEEN_PINS = 2

TAP_WIDTH = 60.0
TAP_HEIGHT = 20.0
JUMPER_WIDTH = 28.0
CLEARANCE = 3.0
TAP_SPACING = CLEARANCE + 5.0
TAP_GAP = 5.0
HEADER_DROP = {"VSS": 30.0, "VDD_FEC": 55.0, "VDD": 80.0}
HEADER_HEIGHT = 20.0


def tcl_round(value):
    return math.floor(value + 0.5)


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def fail(text):
    sys.exit(f"FAIL pin table: {text}")


def read_outline(config_path, floorplan_path):
    settings = {}
    for line in Path(config_path).read_text().splitlines():
        found = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = [float(word) for word in found.group(2).split()]
    for line in Path(floorplan_path).read_text().splitlines():
        found = re.match(r"set (west_zone|east_column|sram_column|site_width) ([0-9.]+)\s*$", line)
        if found:
            settings[found.group(1)] = float(found.group(2))
    wanted = ("DIE_AREA", "CORE_AREA", "west_zone", "east_column", "sram_column", "site_width")
    missing = [name for name in wanted if name not in settings]
    if missing:
        fail(f"no {', '.join(missing)} in {config_path} or {floorplan_path}")
    return settings


def read_release(path):
    size = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE" and len(words) == 4:
            size = (float(words[1]), float(words[3]))
        elif len(words) == 3 and words[1] in ("DIRECTION", "USE"):
            pins.setdefault(words[0], {"shapes": []})[words[1]] = words[2]
        elif len(words) == 7 and words[2] == "RECT":
            pins.setdefault(words[0], {"shapes": []})["shapes"].append(
                (words[1], *(float(word) for word in words[3:])))
        else:
            fail(f"unparsed line in {path}: {line}")
    if size is None or not pins:
        fail(f"no size or pins in {path}")
    return size, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    if y0 <= 0:
        return "south"
    fail(f"shape {shape} is on no edge of the release's die")


def spread_edge(name_shapes, old_length, new_length, limit):
    # Scale each pin's place along the edge, snap it to its layer's tracks
    # and keep two tracks to the pin before it
    placed = []
    last = None
    for name, shape, center in name_shapes:
        pitch = TRACK_PITCH.get(shape[0])
        if pitch is None:
            fail(f"pin {name} is on {shape[0]}, which has no track pitch here")
        track = tcl_round(center * new_length / old_length / pitch)
        if last is not None and last[0] == shape[0]:
            track = max(track, last[1] + TRACKS_BETWEEN_PINS)
        last = (shape[0], track)
        placed.append((name, shape, round(track * pitch, 3)))
    for name, shape, center in placed:
        if not limit[0] <= center <= limit[1]:
            fail(f"pin {name} at {center:.2f} um leaves the edge ({limit[0]:.2f} to {limit[1]:.2f})")
    return placed


def signal_lines(pins, old_size, new_size):
    old_width, old_height = old_size
    width, height = new_size
    edges = {}
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, where one is expected")
        shape = pin["shapes"][0]
        side = edge_of(shape, old_width, old_height)
        _, x0, y0, x1, y1 = shape
        center = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
        edges.setdefault(side, []).append((name, shape, center))

    lines = []
    for side, members in sorted(edges.items()):
        members.sort(key=lambda member: member[2])
        along_x = side in ("north", "south")
        old_length, new_length = (old_width, width) if along_x else (old_height, height)
        placed = spread_edge(members, old_length, new_length, (1.0, new_length - 1.0))
        for name, (layer, x0, y0, x1, y1), center in placed:
            if along_x:
                half = (x1 - x0) / 2
                depth = y1 - y0
                rect = (center - half, 0, center + half, depth) if side == "south" else \
                    (center - half, height - depth, center + half, height)
            else:
                half = (y1 - y0) / 2
                depth = x1 - x0
                rect = (0, center - half, depth, center + half) if side == "west" else \
                    (width - depth, center - half, width, center + half)
            lines.append(f"{name} {layer} RECT {' '.join(number(value) for value in rect)}")
        print(f"{side} edge: {len(placed)} pins, {placed[0][0]} at {placed[0][2]:.2f} to {placed[-1][0]} at {placed[-1][2]:.2f} um")
    for name, pin in pins.items():
        if name not in SUPPLIES:
            lines.append(f"{name} DIRECTION {pin['DIRECTION']}")
            lines.append(f"{name} USE {pin['USE']}")
    return lines


def strap_plan(core, fec_x0, fec_x1, die_height):
    # Lay out the TopMetal1 straps of release 4.0's grid, for which the taps
    # were placed, with the top end of each: VDD runs past its header to the
    # core's top rail, the others stop at their headers. Later grids keep
    # the taps and lay their straps around the jumpers
    core_x0, _, core_x1, core_y1 = core
    top = {"VSS": die_height - TAP_HEIGHT / 2 - HEADER_DROP["VSS"] + HEADER_HEIGHT / 2,
           "VDD_FEC": die_height - TAP_HEIGHT / 2 - HEADER_DROP["VDD_FEC"] + HEADER_HEIGHT / 2,
           "VDD": core_y1 + 2.0}
    straps = [("VSS", core_x0 + 20, 10.0), ("VDD", core_x0 + 70, 8.0)]
    x = fec_x0 + 30
    while x + 150 < fec_x1:
        straps += [("VDD_FEC", x, 10.0), ("VSS", x + 65, 10.0), ("VDD", x + 130, 8.0)]
        x += 196
    x = fec_x1 + 30
    while x + 110 < core_x1:
        straps += [("VSS", x, 10.0), ("VDD", x + 100, 8.0)]
        x += 200
    return [(net, x0, x0 + width, top[net]) for net, x0, width in straps]


def jumper_fits(net, x0, x1, straps, taps, die_height):
    header_y0 = die_height - TAP_HEIGHT / 2 - HEADER_DROP[net] - HEADER_HEIGHT / 2
    for strap_net, strap_x0, strap_x1, strap_top in straps:
        near = strap_x0 < x1 + CLEARANCE and strap_x1 > x0 - CLEARANCE and strap_top > header_y0
        covered = strap_x0 >= x0 and strap_x1 <= x1
        if near and (strap_net != net or not covered):
            return False
    return all(not (tap_x0 < x1 + TAP_SPACING and tap_x1 > x0 - TAP_SPACING) for tap_x0, tap_x1 in taps)


def tap_clear(x0, x1, taps):
    return all(tap_x0 >= x1 + TAP_GAP or tap_x1 <= x0 - TAP_GAP for tap_x0, tap_x1 in taps)


def tap_lines(pins, outline):
    width, height = outline["DIE_AREA"][2:]
    core = outline["CORE_AREA"]
    core_x0, _, core_x1, _ = core
    site = outline["site_width"]
    fec_x0 = core_x0 + tcl_round(outline["west_zone"] / site) * site
    fec_x1 = core_x0 + tcl_round((core_x1 - outline["sram_column"] - outline["east_column"] - core_x0) / site) * site
    fec_width = fec_x1 - fec_x0
    core_width = core_x1 - core_x0
    print(f"FEC region x {fec_x0:.2f} to {fec_x1:.2f}, core x {core_x0:.2f} to {core_x1:.2f}")

    # Aim the taps as release 1.0 did: VDD_FEC at the eighths of the region,
    # VDD near the west edge, at the region's thirds and in the east
    # column, VSS at the middles of six equal parts of the core
    targets = [("VDD_FEC", fec_x0 + fec_width * part / 8) for part in (1, 3, 5, 7)]
    targets += [("VDD", core_x0 + 60), ("VDD", fec_x0 + fec_width / 3),
                ("VDD", fec_x0 + 2 * fec_width / 3), ("VDD", (fec_x1 + core_x1) / 2)]
    targets += [("VSS", core_x0 + (index + 0.5) * core_width / 6) for index in range(6)]

    # Move each tap from its target in steps of 2 um until its jumper
    # clears the other rails' straps and the taps already placed. The grid
    # script keeps only the jumpers apart, which let two taps of release
    # 1.0's search come within 3 um, so the taps keep 5 um between them too
    straps = strap_plan(core, fec_x0, fec_x1, height)
    taps = []
    placed = []
    for net, target in targets:
        low, high = (fec_x0, fec_x1) if net == "VDD_FEC" else (core_x0, core_x1)
        for step in range(400):
            offset = (1 if step % 2 else -1) * ((step + 1) // 2) * 2.0
            x0 = target + offset - TAP_WIDTH / 2
            x1 = x0 + TAP_WIDTH
            jumper_x0 = x0 + (TAP_WIDTH - JUMPER_WIDTH) / 2
            if x0 < low or x1 > high:
                continue
            if jumper_fits(net, jumper_x0, jumper_x0 + JUMPER_WIDTH, straps, taps, height) and \
                    tap_clear(x0, x1, taps):
                break
        else:
            fail(f"no room for a {net} tap near x {target:.2f}")
        taps.append((x0, x1))
        placed.append((round(x0, 3), net))

    # Hold the taps to release 1.0's order of rails along the edge
    release_order = [net for _, net in sorted(
        (shape[1], net) for net in SUPPLIES for shape in pins[net]["shapes"])]
    order = [net for _, net in sorted(placed)]
    if order != release_order:
        fail(f"taps in the order {order}, where release 1.0 has {release_order}")
    for x0, net in sorted(placed):
        print(f"tap {net} at x {x0:.2f} to {x0 + TAP_WIDTH:.2f}")

    lines = []
    for x0, net in placed:
        rect = (x0, height - TAP_HEIGHT, x0 + TAP_WIDTH, height)
        lines.append(f"{net} TopMetal2 RECT {' '.join(number(value) for value in rect)}")
    for net in SUPPLIES:
        lines.append(f"{net} DIRECTION {pins[net]['DIRECTION']}")
        lines.append(f"{net} USE {pins[net]['USE']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin and tap table of the outline from release 1.0's")
    parser.add_argument("--release", default="flow/pins_release1.txt")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--out", default="flow/pins.txt")
    parser.add_argument("--check", action="store_true", help="compare with the table in --out instead of writing it")
    args = parser.parse_args()

    print(f"pin table: {args.release} into the outline of {args.config}")
    old_size, pins = read_release(args.release)
    outline = read_outline(args.config, args.floorplan)
    new_size = tuple(outline["DIE_AREA"][2:])
    lines = tap_lines(pins, outline) + signal_lines(pins, old_size, new_size)
    text = "\n".join([
        f"# Pins and taps of the abstract in the outline of {args.config}, generated by",
        f"# scripts/pin_table.py from release 1.0's table ({args.release}). Rewrite it",
        "# with make pin-table. The floorplan places every signal pin and the grid",
        "# every tap from it, and make views holds the abstract to it",
        f"SIZE {number(new_size[0])} BY {number(new_size[1])}",
        *sorted(lines)]) + "\n"

    signals = len(pins) - len(SUPPLIES)
    taps = sum(len(pins[net]["shapes"]) for net in SUPPLIES)
    if args.check:
        if not Path(args.out).exists() or Path(args.out).read_text() != text:
            fail(f"{args.out} differs from what scripts/pin_table.py writes; run make pin-table")
        print(f"PASS pin table: {args.out} holds {signals} signal pins and {taps} taps as generated")
        return
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: {signals} signal pins and {taps} taps, die {number(new_size[0])} by {number(new_size[1])} um")


if __name__ == "__main__":
    main()
