#!/usr/bin/env python3
"""Fan-in cones of the registers that an ECO changes

Reads the netlist synthesized from the patched RTL and the final netlist of
the start layout, finds the registers that are new or whose next state now
depends on a new register, and writes their fan-in cones as a Tcl file of
cells and connections for the ECO stage to build into the start database.

A cone stops at a register output, a port, or a net that the new netlist
also connects to an input pin of an unchanged register, since that net is
present with the same function in the start layout. Every cone cell is new;
logic that the start layout shares with other registers stays where it is.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbpq?_\d|sg13g2_slgcp_\d|sg13g2_dl\w+|RM_\w+)$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].rstrip(";")
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in PIN.findall(body):
                if not net or net.startswith("{"):
                    continue
                net = plain(net.strip())
                self.pins[name][pin] = net
                direction = directions.get((master, pin))
                if direction is None:
                    sys.exit(f"FAIL: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.master:
            sys.exit(f"FAIL: no cells read from {path}")

    def registers(self):
        return [name for name, master in self.master.items() if FLOP.match(master)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--start", required=True, help="final netlist of the start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="cone file for the ECO stage")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    print("eco cones: reading netlists")
    new = Netlist(arguments.new, directions)
    start = Netlist(arguments.start, directions)

    # Find new registers and those that read them
    added = [name for name in new.registers() if name not in start.master]
    for name in added:
        print(f"eco cones: new register {name}")
    if not added:
        sys.exit("FAIL: the patched netlist has no register that the start layout lacks")

    reached = set()
    queue = [new.pins[name]["Q"] for name in added]
    while queue:
        net = queue.pop()
        for cell, pin in new.loads.get(net, []):
            if SEQUENTIAL.match(new.master[cell]):
                if FLOP.match(new.master[cell]) and pin != "CLK":
                    reached.add(cell)
                continue
            for output, out_net in new.pins[cell].items():
                if directions[(new.master[cell], output)] == "OUTPUT" and (cell, out_net) not in reached:
                    reached.add((cell, out_net))
                    queue.append(out_net)
    changed = sorted(name for name in reached if isinstance(name, str) and name not in added)
    for name in changed:
        if name not in start.master:
            sys.exit(f"FAIL: changed register {name} is not in the start layout")
        print(f"eco cones: changed register {name}")

    # Nets of unchanged registers' inputs, which the start layout holds too.
    # Where several registers take a net, prefer one in the changed
    # registers' own unit, whose copy of the net runs nearby
    targets = set(added) | set(changed)
    unit = sorted(targets)[0].split("/")[0] + "/"
    anchors = {}
    for name in new.registers():
        if name in targets or name not in start.master:
            continue
        for pin, net in new.pins[name].items():
            if directions[(new.master[name], pin)] != "INPUT" or pin == "CLK":
                continue
            if net not in anchors or (name.startswith(unit) and not anchors[net][0].startswith(unit)):
                anchors[net] = (name, pin)

    # Walk each target input back to its leaves
    cells = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in new.driver:
            cell, pin = new.driver[net]
            if SEQUENTIAL.match(new.master[cell]):
                if cell in added:
                    result = ("new", net)
                elif cell in start.master:
                    result = ("pin", cell, pin)
                else:
                    sys.exit(f"FAIL: {net} comes from {cell}, which the start layout lacks")
            elif net in anchors:
                result = ("pin",) + anchors[net]
            else:
                cells[cell] = new.master[cell]
                result = ("new", net)
                references[net] = result
                for pin, input_net in new.pins[cell].items():
                    if directions[(new.master[cell], pin)] == "INPUT":
                        reference(input_net)
        elif net in anchors:
            result = ("pin",) + anchors[net]
        else:
            result = ("port", net)
        references[net] = result
        return result

    connections = []
    for name in sorted(targets):
        for pin, net in new.pins[name].items():
            if pin == "CLK" or directions[(new.master[name], pin)] != "INPUT":
                continue
            if name in changed and pin != "D":
                continue
            connections.append((name, pin, reference(net)))

    def tcl_reference(ref):
        return "{" + " ".join("{" + item + "}" for item in ref) + "}"

    # Write the cone file
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/cones.py from the patched netlist; do not edit\n")
        for name in added:
            out.write(f"eco_register {{{name}}} {new.master[name]} {{Q {{{new.pins[name]['Q']}}}}}\n")
        for name in changed:
            out.write(f"eco_changed {{{name}}}\n")
        for cell in sorted(cells):
            pins = []
            for pin, net in sorted(new.pins[cell].items()):
                if directions[(cells[cell], pin)] == "OUTPUT":
                    pins.append(f"{pin} {{{{new}} {{{net}}}}}")
                else:
                    pins.append(f"{pin} {tcl_reference(references[net])}")
            out.write(f"eco_cell {{{cell}}} {cells[cell]} {{{' '.join(pins)}}}\n")
        for name, pin, ref in connections:
            out.write(f"eco_connect {{{name}}} {pin} {tcl_reference(ref)}\n")
    kinds = defaultdict(int)
    for ref in references.values():
        kinds[ref[0]] += 1
    print(f"eco cones: {len(added)} new and {len(changed)} changed registers, {len(cells)} cone cells, "
          f"leaves {dict(kinds)}")
    print(f"eco cones: wrote {arguments.tcl}")


if __name__ == "__main__":
    main()
