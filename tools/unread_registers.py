#!/usr/bin/env python3
# Unread registers of a netlist

import argparse
import collections
import re
import sys


# Cell facts from the libraries
class Cell:
    def __init__(self):
        self.outputs = set()
        self.buffered = {}
        self.register = False
        self.clock_gate = False
        self.macro = False
        self.scan_in = None
        self.scan_enable = None


# Read the output pins, registers, macros and scan pins of each cell
def read_library(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    groups = []
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for match in token.finditer(text):
        if match.group(1):
            groups.append((match.group(1), match.group(2).strip().strip('"')))
            kind, name = groups[-1]
            if kind == "cell" and len(groups) == 2:
                cells[name] = Cell()
            elif kind in ("ff", "latch") and len(groups) == 3:
                cells[groups[1][1]].register = True
            elif kind == "memory" and len(groups) == 3:
                cells[groups[1][1]].macro = True
            continue
        if match.group(0) == "}":
            if groups:
                groups.pop()
            continue
        if len(groups) < 2 or groups[1][0] != "cell":
            continue
        cell = cells[groups[1][1]]
        key = match.group(3)
        value = match.group(4).strip().strip('"').strip()
        pins = [name for kind, name in groups if kind in ("pin", "bus")]
        pin = re.sub(r"\[.*", "", pins[-1]) if pins else None
        in_test_cell = any(kind == "test_cell" for kind, _ in groups)
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif pin is None:
            continue
        elif key == "direction" and value == "output":
            cell.outputs.add(pin)
        elif key == "function" and not in_test_cell and re.fullmatch(r"\w+", value):
            cell.buffered[pin] = value
        elif key == "signal_type" and value == "test_scan_in":
            cell.scan_in = pin
        elif key == "signal_type" and value == "test_scan_enable":
            cell.scan_enable = pin
    for cell in cells.values():
        if cell.clock_gate:
            cell.register = False


# Split a connection into its nets
def split_nets(value):
    value = value.strip()
    if value.startswith("{"):
        value = value[1:-1]
    return [net.strip() for net in re.findall(r"\\\S+ |[^,\s{}]+", value)]


# Read the ports, instances and assigns of a flat netlist
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", body, re.M))
    instances = {}
    assigns = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(wire|input|output|endmodule)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)", statement)
            assigns[match.group(1).strip()].append(match.group(2).strip())
            continue
        match = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"FAIL: unread: cannot read the statement {statement[:60]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*)\)", match.group(3)):
            pins[pin.group(1)] = split_nets(pin.group(2))
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    return outputs, instances, assigns


# Read the inputs
parser = argparse.ArgumentParser(description="List the registers that nothing reads in function mode")
parser.add_argument("netlist")
parser.add_argument("--lib", action="append", default=[], help="cell library, once a file")
parser.add_argument("--held-low", default="scan_en", help="the scan enable input, held at 0")
parser.add_argument("--let-through", default=None, help="names of registers that may stay unread (regular expression)")
args = parser.parse_args()

cells = {}
for path in args.lib:
    read_library(path, cells)
outputs, instances, assigns = read_netlist(args.netlist)
print(f"unread: {len(instances)} cells in {args.netlist}")

# Refuse cells that no library holds
unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
if unknown:
    sys.exit(f"FAIL: unread: cells missing from the libraries: {' '.join(unknown)}")

# Map each net to its driver and its loads
drivers = {}
loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        for net in nets:
            if pin in cells[cell].outputs:
                drivers[net] = name
            else:
                loads[net].append(name)

# Follow the scan enable through buffers
held = {args.held_low}
queue = [args.held_low]
while queue:
    for name in loads[queue.pop()]:
        cell, pins = instances[name]
        for output, source in cells[cell].buffered.items():
            if any(net in held for net in pins.get(source, [])):
                for net in pins.get(output, []):
                    if net not in held:
                        held.add(net)
                        queue.append(net)

# Start from the outputs and the macros' inputs
live_nets = set()
live_cells = set()
queue = []


def mark(net):
    if net not in live_nets:
        live_nets.add(net)
        queue.append(net)


for net in set(drivers) | set(loads) | set(assigns):
    if re.sub(r"\[\d+\]$", "", net) in outputs:
        mark(net)
for name, (cell, pins) in instances.items():
    if cells[cell].macro:
        live_cells.add(name)
        for pin, nets in pins.items():
            if pin not in cells[cell].outputs:
                for net in nets:
                    mark(net)

# Walk back through every pin that function mode reads. A scan input is
# skipped only where the cell's scan enable is on the held net.
while queue:
    net = queue.pop()
    for source in assigns.get(net, []):
        mark(source)
    name = drivers.get(net)
    if name is None or name in live_cells:
        continue
    live_cells.add(name)
    cell, pins = instances[name]
    library = cells[cell]
    scan_held = library.scan_enable and all(net in held for net in pins.get(library.scan_enable, ["?"]))
    for pin, nets in pins.items():
        if pin in library.outputs or (scan_held and pin == library.scan_in):
            continue
        for source in nets:
            mark(source)

# Sort the unread registers
registers = [name for name, (cell, _) in instances.items() if cells[cell].register]
unread = sorted(name for name in registers if name not in live_cells)
allowed = re.compile(args.let_through) if args.let_through else None
spares = [name for name in unread if allowed and allowed.fullmatch(name)]
refused = [name for name in unread if name not in spares]
print(f"unread: {len(registers)} registers, {len(unread)} read by nothing while {args.held_low} is 0")
for name in spares:
    print(f"unread: let through {name}")
for name in refused:
    print(f"unread: refused {name}")
if refused:
    print(f"FAIL: unread: {len(refused)} of {len(unread)} unread registers are not spares")
    sys.exit(1)
print(f"PASS: unread: {len(spares)} let through by name, no other")
