#!/usr/bin/env python3
"""Split of a rail's worst static drop over its layers and cuts."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

NODE = re.compile(r'^(?:itermnode|node)_([a-z0-9]+)_(-?\d+)_(-?\d+)$')


def fail(text):
    print(f'FAIL grid share: {text}')
    sys.exit(1)


def read_network(path):
    resistors, sources, loads = [], [], []
    if not os.path.exists(path):
        fail(f'no network at {path}')
    with open(path) as deck:
        for number, line in enumerate(deck, 1):
            fields = line.split()
            if not fields or fields[0][0] in '*.':
                continue
            kind = fields[0][0].upper()
            try:
                if kind == 'R' and len(fields) == 4:
                    resistors.append((fields[1].lower(), fields[2].lower(), float(fields[3].split('=')[-1])))
                elif kind == 'V' and len(fields) == 5:
                    sources.append((fields[1].lower(), float(fields[4]), line))
                elif kind == 'I' and len(fields) == 5:
                    ground = fields[1] == '0'
                    loads.append((fields[2 if ground else 1].lower(), line, ground))
                else:
                    raise ValueError
            except ValueError:
                fail(f'cannot read line {number} of {path}: {line.strip()!r}')
    for node0, node1, _ in resistors:
        if not NODE.match(node0) or not NODE.match(node1):
            fail(f'a resistor of {path} joins a node without layer and place: {node0} {node1}')
    if not resistors or not sources or not loads:
        fail(f'{path} has {len(resistors)} resistors, {len(sources)} sources and {len(loads)} loads')
    return resistors, sources, loads


def solve(lines, stem):
    for old in (stem + '.raw', stem + '.log'):
        if os.path.exists(old):
            os.remove(old)
    with open(stem + '.cir', 'w') as deck:
        deck.write('* supply network\n')
        deck.writelines(lines)
        deck.write(f'.control\nop\nset filetype=ascii\nwrite {stem}.raw all\nquit\n.endc\n.end\n')
    with open(stem + '.log', 'w') as log:
        result = subprocess.run(['ngspice', '-b', stem + '.cir'], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(stem + '.raw'):
        fail(f'the circuit simulator stopped on {stem}.cir (see {stem}.log)')
    names, values, state = [], [], None
    with open(stem + '.raw') as raw:
        for line in raw:
            if line.startswith('Variables:'):
                state = 'names'
            elif line.startswith('Values:'):
                state = 'values'
            elif state == 'names' and len(line.split()) == 3:
                fields = line.split()
                names.append(fields[1][2:-1] if fields[2] == 'voltage' else None)
            elif state == 'values' and line.split():
                values.append(float(line.split()[-1]))
    if not names or len(names) != len(values):
        fail(f'{stem}.raw holds {len(names)} names and {len(values)} values')
    return {name: value for name, value in zip(names, values) if name}


def split_drop(resistors, volts, unit):
    # The drop at a pin is the sum over the resistors of R times the load
    # current times the current that a unit load at the pin alone would draw
    shares = defaultdict(float)
    for node0, node1, resistance in resistors:
        load_current = (volts[node0] - volts[node1]) / resistance
        unit_current = (unit[node0] - unit[node1]) / resistance
        layer0 = NODE.match(node0).group(1)
        layer1 = NODE.match(node1).group(1)
        key = layer0 if layer0 == layer1 else 'cut ' + '-'.join(sorted({layer0, layer1}))
        shares[key] += resistance * load_current * unit_current
    return shares


def place(node):
    layer, x, y = NODE.match(node).groups()
    return f'({int(x) / 1000:.2f}, {int(y) / 1000:.2f}) on {layer}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('network', help='the rail as written by write_pg_spice')
    parser.add_argument('work', help='folder for the circuits and their results')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    rail = os.path.basename(args.network).rsplit('.', 1)[0]

    resistors, sources, loads = read_network(args.network)
    print(f'{rail}: {len(resistors)} resistors, {len(sources)} sources, {len(loads)} loads')
    body = [f'R{index} {node0} {node1} {resistance}\n' for index, (node0, node1, resistance) in enumerate(resistors)]
    body += [line for _, _, line in sources]
    supply = sources[0][1]

    print(f'{rail}: solving the loads')
    volts = solve(body + [line for _, line, _ in loads], os.path.join(args.work, 'load'))
    missing = [node for node, _, _ in loads if node not in volts]
    if missing:
        fail(f'{len(missing)} load pins have no voltage, the first {missing[0]}')
    ground = loads[0][2]

    # The worst cell pin (Metal1) and the worst macro pin (Metal4 bars)
    worst = {}
    for node, _, _ in loads:
        kind = 'macro pin' if '_metal4_' in node else 'cell pin'
        if kind not in worst or abs(volts[node] - supply) > abs(volts[worst[kind]] - supply):
            worst[kind] = node
    for kind, pin in sorted(worst.items()):
        print(f'{rail}: solving a unit load at the worst {kind}')
        source = f'IUNIT 0 {pin} DC 1\n' if ground else f'IUNIT {pin} 0 DC 1\n'
        unit = solve(body + [source], os.path.join(args.work, kind.replace(' ', '_')))
        shares = split_drop(resistors, volts, unit)
        total = sum(shares.values())
        drop = abs(volts[pin] - supply)
        if abs(abs(total) - drop) > 1e-6 + 1e-3 * drop:
            fail(f'the split of the {kind} drop adds up to {abs(total) * 1000:.3f} mV, not {drop * 1000:.3f} mV')
        print(f'{rail} worst {kind}: {drop * 1000:.2f} mV ({100 * drop / 1.2:.2f}%) at {place(pin)}')
        print(f'  {"stage":26s} {"mV":>8s} {"share":>7s}')
        for key, value in sorted(shares.items(), key=lambda item: -abs(item[1])):
            if abs(value) >= 5e-7:
                print(f'  {key:26s} {abs(value) * 1000:8.3f} {100 * value / total:6.1f}%')


main()
