#!/usr/bin/env python3
"""Masks of two layouts compared layer by layer, from their DEF and GDS."""

import argparse
import collections
import glob
import os
import re
import sys

WIRE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
GDS_LAYERS = {
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2",
    (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4",
    (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def lef_vias(paths):
    """Layers of each via that the LEF files define."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) > 1:
                    name = words[1]
                    vias[name] = []
                elif name and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return vias


def read_def(path, vias):
    """Wiring statements by net and section, net connections, and the other
    sections' lines, from a DEF file"""
    wiring = {}
    connections = {}
    other = collections.Counter()
    section = None
    net = None
    text = []

    def close_net():
        if net is None:
            return
        words = " ".join(text).replace(";", " ; ").split()
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append(" ".join(words[index + 1:index + 3]))
            index += 4
        connections[(section, net)] = sorted(pins)
        wiring[(section, net)] = statements(words[index:])

    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("END "):
                if section in ("NETS", "SPECIALNETS") and stripped == "END " + section:
                    close_net()
                    net = None
                    section = None
                    continue
                if section and stripped == "END " + section:
                    section = None
                    continue
            words = stripped.split()
            if section is None and words and words[0] in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS",
                                                          "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "ROWS"):
                section = words[0]
                continue
            if section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    close_net()
                    net = words[1]
                    text = [stripped]
                else:
                    text.append(stripped)
            elif section == "VIAS":
                match = re.search(r"^- (\S+).*\+ LAYERS (\S+) (\S+) (\S+)", stripped)
                if match:
                    vias[match.group(1)] = list(match.group(2, 3, 4))
                other[("VIAS", stripped)] += 1
            elif section:
                other[(section, stripped)] += 1
            elif words and words[0] in ("DIEAREA", "TRACKS", "ROW", "GCELLGRID", "UNITS"):
                other[(words[0], stripped)] += 1
    return wiring, connections, other


def statements(words):
    """Each wiring statement of a net as text with every '*' resolved"""
    found = []
    current = None
    last = [None, None]
    index = 0
    while index < len(words):
        word = words[index]
        if word in WIRE_KEYWORDS and (index == 0 or words[index - 1] in ("+", ";") or word == "NEW"):
            if current:
                found.append(current)
            current = [word if word != "NEW" else "ROUTED", words[index + 1]] if index + 1 < len(words) else []
            index += 2
            continue
        if current is None:
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            point = words[index + 1:end]
            for axis in range(min(2, len(point))):
                if point[axis] == "*":
                    point[axis] = last[axis]
                else:
                    last[axis] = point[axis]
            current.append("(" + " ".join(str(value) for value in point) + ")")
            index = end + 1
            continue
        if word in ("+", ";"):
            if word == ";" and current:
                found.append(current)
                current = None
            index += 1
            continue
        current.append(word)
        index += 1
    if current:
        found.append(current)
    return [" ".join(item[1:]) for item in found if item]


def statement_layers(statement, vias):
    """Layers whose masks a wiring statement draws on"""
    words = statement.split()
    layers = set()
    points = statement.count("(")
    if points >= 2 or "RECT" in words or "POLYGON" in words:
        layers.add(words[0])
    for word in words[1:]:
        if word in vias:
            layers.update(vias[word])
    if not layers and points <= 1:
        layers.add(words[0])
    return layers


def compare_def(old_path, new_path, vias):
    old_wiring, old_connections, old_other = read_def(old_path, vias)
    new_wiring, new_connections, new_other = read_def(new_path, vias)
    added = collections.Counter()
    removed = collections.Counter()
    nets = collections.defaultdict(set)
    for key in set(old_wiring) | set(new_wiring):
        before = collections.Counter(old_wiring.get(key, []))
        after = collections.Counter(new_wiring.get(key, []))
        for statement, count in (after - before).items():
            for layer in statement_layers(statement, vias):
                added[layer] += count
                nets[layer].add(key[1])
        for statement, count in (before - after).items():
            for layer in statement_layers(statement, vias):
                removed[layer] += count
                nets[layer].add(key[1])
    rewired = [key[1] for key in set(old_connections) | set(new_connections)
               if old_connections.get(key) != new_connections.get(key)]
    sections = collections.Counter()
    for (section, line), count in ((new_other - old_other) + (old_other - new_other)).items():
        sections[section] += count
    special_keys = {key for key in set(old_wiring) | set(new_wiring) if key[0] == "SPECIALNETS"}
    return added, removed, nets, rewired, sections, special_keys


def compare_gds(old_path, new_path):
    """Shapes and instances of the top cells that differ, by GDS layer"""
    import klayout.db as db

    counts = collections.Counter()
    layouts = []
    for path in (old_path, new_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    for index in layouts[0].layer_indexes():
        info = layouts[0].get_info(index)
        other = layouts[1].find_layer(info.layer, info.datatype)
        shapes = [collections.Counter(str(shape) for shape in tops[0].shapes(index).each())]
        shapes.append(collections.Counter() if other is None else
                      collections.Counter(str(shape) for shape in tops[1].shapes(other).each()))
        difference = (shapes[1] - shapes[0]) + (shapes[0] - shapes[1])
        if difference:
            counts[GDS_LAYERS.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] += \
                sum(difference.values())

    # Vias and cells are instances of cells: count a changed instance on
    # each layer that its cell draws
    def placements(layout, top):
        found = collections.Counter()
        for instance in top.each_inst():
            found[(instance.cell.name, str(instance.trans))] += 1
        return found

    before = placements(layouts[0], tops[0])
    after = placements(layouts[1], tops[1])
    changed = collections.Counter()
    for (name, _), count in ((after - before) + (before - after)).items():
        changed[name] += count
    cells = 0
    for name, count in changed.items():
        layout = layouts[1] if layouts[1].cell(name) else layouts[0]
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                key = GDS_LAYERS.get((info.layer, info.datatype))
                if key:
                    counts[key] += count
        cells += count
    return counts, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--held", default="", help="masks that must not differ")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with via definitions")
    parser.add_argument("--out", help="file for the report, besides standard output")
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("old_gds", nargs="?")
    parser.add_argument("new_gds", nargs="?")
    arguments = parser.parse_args()

    lefs = arguments.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    vias = lef_vias(lefs)
    print(f"comparing the wiring of {arguments.new_def} with {arguments.old_def}", flush=True)
    added, removed, nets, rewired, sections, special_keys = compare_def(arguments.old_def, arguments.new_def, vias)
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    gds = None
    if arguments.old_gds and arguments.new_gds:
        print(f"comparing the top cell of {arguments.new_gds} with {arguments.old_gds}", flush=True)
        gds = compare_gds(arguments.old_gds, arguments.new_gds)

    lines = ["Masks of the ECO against release 2.0", ""]
    lines.append(f"{'mask':<10} {'DEF added':>10} {'DEF removed':>12} {'DEF nets':>9} {'GDS changes':>12}")
    faults = []
    held = set(arguments.held.split())
    for layer in order + sorted((set(added) | set(removed)) - set(order)):
        changes = gds[0].get(layer, 0) if gds else 0
        lines.append(f"{layer:<10} {added.get(layer, 0):>10} {removed.get(layer, 0):>12} "
                     f"{len(nets.get(layer, ())):>9} {changes if gds else '-':>12}")
        if layer in held and (added.get(layer) or removed.get(layer) or changes):
            faults.append(f"{layer} differs")
    lines.append("")
    changed_nets = set().union(*nets.values()) if nets else set()
    lines.append(f"nets with changed wiring: {len(changed_nets)}; nets with changed connections: {len(rewired)}")
    for section in sorted(sections):
        lines.append(f"lines that differ in the DEF's {section}: {sections[section]}")
        if section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
            faults.append(f"{section} differs")
    if gds:
        lines.append(f"changed instances of the GDS's top cell (vias and cells): {gds[1]}")
    special = sorted(net for layer_nets in nets.values() for net in layer_nets
                     if ("SPECIALNETS", net) in special_keys)
    if special:
        faults.append(f"the wiring of the special nets {' '.join(sorted(set(special)))} differs")
    lines.append("")
    differing = [layer for layer in order if added.get(layer) or removed.get(layer) or (gds and gds[0].get(layer))]
    if faults:
        lines.append("FAIL: " + ", ".join(faults))
    else:
        lines.append(f"PASS: {' '.join(differing) if differing else 'no mask'} differ, none of {' '.join(order[order.index('Via4'):])}"
                     if held else f"PASS: {' '.join(differing)} differ")
    report = "\n".join(lines)
    print(report)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(report + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
