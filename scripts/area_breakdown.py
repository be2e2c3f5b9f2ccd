#!/usr/bin/env python3
"""Standard-cell area by kind at each layout stage."""

import argparse
import re
import sys
from collections import defaultdict

KINDS = [
    'synthesized cells', 'scan swap', 'resizing of synthesized cells',
    'repair buffers', 'hold cells', 'clock buffers', 'clock gates',
    'scan buffers', 'reset trees', 'port buffers', 'fence buffers',
    'tie cells', 'spares', 'diodes',
]

NAMED_KINDS = [
    (r'spare_g\d+_', 'spares'),
    (r'(clkbuf|clkload|core_clk_|sram_clock|fec_root_drive)', 'clock buffers'),
    (r'(scan_en_tree|scan_port|u_scan_out_|u_clamp_scan)', 'scan buffers'),
    (r'\w*_reset_\w*\d+$', 'reset trees'),
    (r'(input|output)\d+$', 'port buffers'),
    (r'fence_corner', 'fence buffers'),
    (r'hold\d+$', 'hold cells'),
    (r'(rebuffer|fanout|load_slew|split|wire|remap|max_cap|max_length|gain)\d+$', 'repair buffers'),
    (r'_\d+__\d+$', 'repair buffers'),
]


def read_cells(path):
    cells = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                sys.exit(f'{path}: cannot read line {line!r}')
            name, master, area = fields
            if master.startswith('sg13g2_fill') or master.startswith('RM_'):
                continue
            cells[name.replace('\\', '')] = (master, float(area))
    if not cells:
        sys.exit(f'{path}: no standard cells')
    return cells


def kind_of(name, master):
    if re.match(r'spare_g\d+_', name.split('/')[-1]):
        return 'spares'
    if 'tie' in master:
        return 'tie cells'
    if 'antenna' in master:
        return 'diodes'
    if master == 'sg13g2_slgcp_1':
        return 'clock gates'
    base = name.split('/')[-1]
    for pattern, kind in NAMED_KINDS:
        if re.match(pattern, base):
            return kind
    return None


def breakdown(cells, synthesized):
    area = defaultdict(float)
    unknown = []
    for name, (master, cell_area) in cells.items():
        if name in synthesized and 'tie' not in master:
            first_master, first_area = synthesized[name]
            area['synthesized cells'] += first_area
            if master != first_master:
                swapped = 'dfrbp' in first_master and 'sdfrbp' in master
                kind = 'scan swap' if swapped else 'resizing of synthesized cells'
                area[kind] += cell_area - first_area
            continue
        kind = kind_of(name, master)
        if kind is None:
            unknown.append(f'{name} ({master})')
            continue
        area[kind] += cell_area
    return area, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('stages', nargs='+', help='NAME=FILE, the synthesized netlist first')
    args = parser.parse_args()

    stages = [stage.split('=', 1) for stage in args.stages]
    print(f'Reading {len(stages)} stages')
    synthesized = read_cells(stages[0][1])
    columns = []
    for name, path in stages:
        area, unknown = breakdown(read_cells(path), synthesized)
        if unknown:
            sys.exit(f'{name}: {len(unknown)} cells of no known kind, such as {", ".join(unknown[:5])}')
        columns.append((name, area))

    print(f'{"kind (um2)":30s}' + ''.join(f'{name:>13s}' for name, _ in columns))
    for kind in KINDS:
        print(f'{kind:30s}' + ''.join(f'{area[kind]:13.0f}' for _, area in columns))
    print(f'{"total":30s}' + ''.join(f'{sum(area.values()):13.0f}' for _, area in columns))
    print(f'{"added after synthesis":30s}' + ''.join(
        f'{sum(area.values()) - sum(columns[0][1].values()):13.0f}' for _, area in columns))


if __name__ == '__main__':
    main()
