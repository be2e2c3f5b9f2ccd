#!/usr/bin/env python3
"""Standard cells, flops and area by unit of a flat netlist."""

import argparse
import re
import sys
from collections import defaultdict


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(name):
    levels = name.split('/')
    depth = len(levels) - 1
    if depth == 0:
        return 'top level'
    unit = levels[0]
    if unit == 'u_fec' and depth > 1:
        if levels[1].startswith('u_lane'):
            unit = 'u_fec/u_lane*'
            if depth > 2:
                unit += '/' + levels[2]
        else:
            unit = 'u_fec/' + levels[1]
        unit = re.sub(r'_gate$', '', unit)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    print(f'Reading cell areas from {len(args.liberty)} Liberty files')
    areas = cell_areas(args.liberty)
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    missing = set()
    instance = re.compile(r'\s*(sg13g2_\w+)\s+(\\?\S+)\s*\(')
    with open(args.netlist) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master not in areas:
                missing.add(master)
                continue
            unit = unit_of(name.lstrip('\\'))
            cells[unit] += 1
            area[unit] += areas[master]
            if 'dfrbp' in master:
                flops[unit] += 1
    if missing:
        sys.exit(f'no area for {", ".join(sorted(missing))}')
    if not cells:
        sys.exit(f'no cells counted in {args.netlist}')

    total_area = sum(area.values())
    print(f'{"unit":24s} {"cells":>7s} {"flops":>6s} {"area um2":>10s} {"share":>6s}')
    for unit in sorted(cells, key=lambda name: -area[name]):
        print(f'{unit:24s} {cells[unit]:7d} {flops[unit]:6d} {area[unit]:10.0f} '
              f'{100 * area[unit] / total_area:5.1f}%')
    print(f'{"total":24s} {sum(cells.values()):7d} {sum(flops.values()):6d} {total_area:10.0f} 100.0%')


if __name__ == '__main__':
    main()
