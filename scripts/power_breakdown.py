#!/usr/bin/env python3
# Power by kind, unit and rail

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from area_breakdown import kind_of
from netlist_units import Graph, Netlist, NetlistError, attribute, read_liberty

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
SUPPLY_V = 1.2
FEC_PREFIX = 'u_fec/'

# The antenna diode's Liberty tables give it a small negative internal power
# on a toggling net (-53 pW on the tx_clk input's diode at 6.4 ns), so
# totals down to -1 nW are taken as the tables' own and not as a fault.
NEGATIVE_NOISE_W = 1e-9

# The power tool keeps a cell's power in single precision, so a macro's total
# can differ from its three parts by about 1e-7 of itself.
PARTS_TOLERANCE = 1e-6
PARTS_FLOOR_W = 1e-12

KINDS = [
    'clock buffers', 'clock gates', 'registers', 'combinational logic',
    'repair buffers', 'hold cells', 'scan buffers', 'reset trees',
    'port buffers', 'fence buffers', 'tie cells', 'spares', 'diodes',
    'fill and decap', 'SRAMs',
]
RAILS = ['VDD', 'VDD_FEC']
HEADINGS = {
    'kind': 'power by kind of cell',
    'registers': 'registers by unit',
    'logic': 'combinational logic by unit',
    'clock': 'clock buffers by unit',
    'repair': 'repair buffers by unit',
    'unit': 'power by unit',
    'rail': 'power by rail',
}
TABLE_KINDS = {
    'registers': 'registers', 'logic': 'combinational logic', 'clock': 'clock buffers',
    'repair': 'repair buffers',
}
TRACED_TABLES = {'logic', 'clock', 'repair', 'unit'}
FEC_UNIT = 'u_fec'
UNATTRIBUTED = 'unattributed'
SPLIT_UNITS = ('top', FEC_UNIT, UNATTRIBUTED)

# Cells with no connections, which the netlist need not hold
PHYSICAL_ONLY = re.compile(r'sg13g2_(fill|decap|antenna|tap)')


def fail(message):
    print(f'FAIL power breakdown: {message}', flush=True)
    sys.exit(1)


class Power:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0
        self.traced = 0.0

    def add(self, internal, switching, leakage, total, traced=False):
        self.cells += 1
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.total += total
        if traced:
            self.traced += total


def power_kind(name, master):
    if master.startswith('RM_'):
        return 'SRAMs'
    if master.startswith(('sg13g2_fill', 'sg13g2_decap')):
        return 'fill and decap'
    kind = kind_of(name, master)
    if kind:
        return kind
    if re.match(r'sg13g2_s?lgcp', master):
        return 'clock gates'
    if re.match(r'sg13g2_(s?df|dl[hl])', master):
        return 'registers'
    return 'combinational logic'


# Take the first level of hierarchy, and the second under the FEC engine so
# that each lane, the solver and the BIST show apart. A clock gate named
# after its unit (u_fec/u_kes_gate) counts with that unit.
def unit_of(name):
    levels = name.split('/')
    if len(levels) == 1:
        return 'top'
    unit = levels[0]
    if unit == FEC_UNIT and (len(levels) > 2 or re.fullmatch(r'u_\w+_gate', levels[1])):
        unit += '/' + re.sub(r'_gate$', '', levels[1])
    return unit


def rail_of(name):
    return 'VDD_FEC' if name.startswith(FEC_PREFIX) else 'VDD'


def unnamed(name):
    return unit_of(name) in ('top', FEC_UNIT)


class Tracing:
    def __init__(self, netlist_path, liberty_paths):
        try:
            print(f'Reading pin directions from {len(liberty_paths)} Liberty files', flush=True)
            masters = read_liberty(liberty_paths)
            print(f'Reading the netlist {netlist_path}', flush=True)
            netlist = Netlist(netlist_path)
            graph = Graph(netlist, masters)
        except NetlistError as error:
            fail(str(error))
        self.path = netlist_path
        self.masters = {name: master for name, (master, _) in netlist.instances.items()}
        print(f'Netlist: {len(self.masters)} instances of {len(set(self.masters.values()))} masters, '
              f'{graph.nets} nets, {len(netlist.ports)} port bits', flush=True)

        print('Tracing the cells without a unit in their names to their registers and SRAMs', flush=True)
        self.units, endpoints, loops = attribute(graph, unit_of, unnamed)
        ways = defaultdict(int)
        for _, way in self.units.values():
            ways[way] += 1
        print(f'Netlist: {endpoints} registers and SRAMs, {len(self.units)} cells to trace, '
              f'{ways["output"]} by the registers they reach, {ways["input"]} by the registers that '
              f'reach them, {ways["shared"]} by the unit holding the tied units, {ways["none"]} unattributed',
              flush=True)
        if loops:
            print(f'Netlist: {loops} edges of combinational loops cut', flush=True)


def read_table(grade, path, tracing=None):
    if not path.is_file():
        fail(f'{grade}: no instance table at {path}')
    print(f'Reading {grade} from {path}', flush=True)

    tables = {title: defaultdict(Power) for title in HEADINGS}
    whole = Power()
    seen = set()
    masters = defaultdict(int)
    ways = defaultdict(Power)
    missing = []
    skipped = 0
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != HEADER:
            fail(f'{path}: header {header} is not the sign-off instance table\'s {HEADER}')
        for number, line in enumerate(table, start=2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f'{path} line {number}: cannot parse {line.rstrip()!r}')
            name, master = fields[:2]
            internal, switching, leakage, total = values

            # Check each line on its own
            if name in seen:
                fail(f'{path} line {number}: instance {name} is listed twice')
            seen.add(name)
            if not master.startswith(('sg13g2_', 'RM_')):
                fail(f'{path} line {number}: {name} is a {master}, not a cell of the kit or an SRAM')
            if total < -NEGATIVE_NOISE_W:
                fail(f'{path} line {number}: {name} has a negative total of {total:.3e} W')
            parts = internal + switching + leakage
            if abs(parts - total) > PARTS_TOLERANCE * abs(total) + PARTS_FLOOR_W:
                fail(f'{path} line {number}: {name} totals {total:.6e} W, but its internal, switching '
                     f'and leakage power add up to {parts:.6e} W')

            # Take the unit from the netlist where the name gives none
            kind = power_kind(name, master)
            unit = unit_of(name)
            traced = False
            if tracing:
                netlist_master = tracing.masters.get(name)
                if netlist_master is None:
                    if PHYSICAL_ONLY.match(master):
                        skipped += 1
                    else:
                        missing.append(name)
                elif netlist_master != master:
                    fail(f'{path} line {number}: {name} is a {master}, but a {netlist_master} in {tracing.path}')
                elif name in tracing.units:
                    traced_unit, way = tracing.units[name]
                    unit = traced_unit or UNATTRIBUTED
                    traced = traced_unit is not None
                    ways[way].add(internal, switching, leakage, total)

            # Sort into every table
            unit_row = f'{unit}: {kind}' if unit in SPLIT_UNITS else unit
            rows = {'kind': kind, 'unit': unit_row, 'rail': rail_of(name)}
            for title, table_kind in TABLE_KINDS.items():
                if kind == table_kind:
                    rows[title] = unit
            for title, row in rows.items():
                tables[title][row].add(internal, switching, leakage, total, traced)
            whole.add(internal, switching, leakage, total)
            masters[master] += 1

    if whole.cells == 0:
        fail(f'{path}: no instances after the header')
    print(f'{grade}: {whole.cells} instances of {len(masters)} masters, {whole.total * 1e3:.3f} mW', flush=True)
    if tracing:
        if missing:
            fail(f'{path}: {len(missing)} instances are not in {tracing.path}, such as '
                 f'{", ".join(missing[:5])}')
        matched = whole.cells - skipped
        print(f'{grade}: {skipped} fill, decap, antenna and tap cells are not in the netlist and keep the '
              f'units of their names', flush=True)
        if matched != len(tracing.masters):
            print(f'{grade}: {len(tracing.masters) - matched} instances of the netlist have no line in the table',
                  flush=True)
    return tables, whole, ways


def unit_order(row):
    unit = row.split(':')[0]
    return (unit == UNATTRIBUTED, unit == 'top', rail_of(unit + '/') != 'VDD_FEC', row)


def ordered_rows(title, rows):
    if title == 'kind':
        unknown = set(rows) - set(KINDS)
        if unknown:
            fail(f'kinds {sorted(unknown)} have no place in the table')
        return [kind for kind in KINDS if kind in rows]
    if title == 'rail':
        return [rail for rail in RAILS if rail in rows]
    return sorted(rows, key=unit_order)


def check_sum(grade, heading, rows, expected):
    total = sum(power.total for power in rows.values())
    cells = sum(power.cells for power in rows.values())
    if abs(total - expected.total) > 1e-9 * abs(expected.total) + PARTS_FLOOR_W or cells != expected.cells:
        fail(f'{grade}: the rows of "{heading}" add up to {total * 1e3:.6f} mW in {cells} cells, '
             f'not {expected.total * 1e3:.6f} mW in {expected.cells}')


def milliwatts(value, digits=3):
    return f'{round(value * 1e3, digits) + 0.0:.{digits}f}'


def print_table(grade, title, heading, rows, whole, records, traced):
    current = title == 'rail'
    traced = traced and title in TRACED_TABLES
    label = {'kind': 'kind', 'rail': 'rail'}.get(title, 'unit')
    print()
    print(f'{grade}: {heading}')
    print(f'{label:36s} {"cells":>7s} {"mW":>8s} {"share":>7s} {"internal":>9s} {"switching":>9s} '
          f'{"leakage":>9s}' + (f' {"mA at 1.2 V":>11s}' if current else '')
          + (f' {"by netlist":>10s}' if traced else ''))

    total = Power()
    lines = []
    for row in ordered_rows(title, rows):
        power = rows[row]
        lines.append((row, power))
        total.cells += power.cells
        total.internal += power.internal
        total.switching += power.switching
        total.leakage += power.leakage
        total.total += power.total
        total.traced += power.traced
    lines.append(('total', total))

    for row, power in lines:
        share = 100 * power.total / whole.total
        amps = power.total / SUPPLY_V
        print(f'{row:36s} {power.cells:7d} {milliwatts(power.total):>8s} {share:6.2f}% '
              f'{milliwatts(power.internal):>9s} {milliwatts(power.switching):>9s} '
              f'{milliwatts(power.leakage, 4):>9s}' + (f' {amps * 1e3:11.2f}' if current else '')
              + (f' {milliwatts(power.traced):>10s}' if traced else ''))
        records.append([grade, title, row, power.cells, milliwatts(power.total, 6), f'{share:.3f}',
                        milliwatts(power.internal, 6), milliwatts(power.switching, 6),
                        milliwatts(power.leakage, 6), f'{amps * 1e3:.4f}' if current else '',
                        milliwatts(power.traced, 6) if traced else ''])


def print_tracing(grade, ways, tables):
    found = ways['output'].total + ways['input'].total + ways['shared'].total
    traced = sum(power.traced for power in tables['unit'].values())
    if abs(traced - found) > 1e-9 * abs(found) + PARTS_FLOOR_W:
        fail(f'{grade}: the by-netlist column adds up to {traced * 1e3:.6f} mW, not the '
             f'{found * 1e3:.6f} mW of the traced cells')
    cells = sum(power.cells for power in ways.values())
    power = sum(power.total for power in ways.values())
    print(f'{grade}: {cells} cells without a unit in their names ({milliwatts(power)} mW) take one from the netlist:')
    for way, text in [('output', 'by the registers and SRAMs they reach'),
                      ('input', 'by the registers and SRAMs that reach them'),
                      ('shared', 'by the unit that holds the units tied for most of them'),
                      ('none', f'reach none and count as "{UNATTRIBUTED}"')]:
        print(f'{grade}:   {ways[way].cells:6d} cells {milliwatts(ways[way].total):>8s} mW {text}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('tables', nargs='+', help='GRADE=FILE, an instances.tsv of sign-off')
    parser.add_argument('--csv', type=Path, help='write every row here as well')
    parser.add_argument('--netlist', help='final netlist, to give unnamed cells the unit they drive')
    parser.add_argument('--liberty', nargs='+', default=[], help='Liberty files of every master in the netlist')
    args = parser.parse_args()

    # Read the grades and their tables
    grades = []
    for argument in args.tables:
        grade, _, path = argument.partition('=')
        if not grade or not path:
            fail(f'{argument!r} is not GRADE=FILE')
        grades.append((grade, Path(path)))
    print(f'Power breakdown of {", ".join(grade for grade, _ in grades)}', flush=True)

    # Trace the netlist once for every grade
    tracing = None
    if args.netlist:
        if not args.liberty:
            fail('a netlist needs the Liberty files of its masters (--liberty)')
        tracing = Tracing(args.netlist, args.liberty)

    # Print each grade's tables
    records = []
    for grade, path in grades:
        tables, whole, ways = read_table(grade, path, tracing)

        # Check that every table adds up before printing any
        kinds = tables['kind']
        for title, heading in HEADINGS.items():
            expected = kinds.get(TABLE_KINDS[title], Power()) if title in TABLE_KINDS else whole
            check_sum(grade, heading, tables[title], expected)

        print()
        print(f'{grade}: {whole.total * 1e3:.3f} mW in {whole.cells} instances, shares of that total, '
              f'power in mW')
        for title, heading in HEADINGS.items():
            print_table(grade, title, heading, tables[title], whole, records, tracing is not None)
        print()
        if tracing:
            print_tracing(grade, ways, tables)
        else:
            print(f'{grade}: cells that synthesis and the router left without a unit in their names count '
                  f'as "u_fec" on VDD_FEC and as "top" on VDD')
        print(f'{grade}: every table adds up to its total')

    # Write the rows for the run records
    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, 'w', newline='') as output:
            writer = csv.writer(output)
            writer.writerow(['grade', 'table', 'row', 'cells', 'power_mw', 'share_pct', 'internal_mw',
                             'switching_mw', 'leakage_mw', 'current_ma', 'by_netlist_mw'])
            writer.writerows(records)
        print(f'Wrote {len(records)} rows to {args.csv}', flush=True)


if __name__ == '__main__':
    main()
