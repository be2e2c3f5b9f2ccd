#!/usr/bin/env python3
"""TopMetal2 space beside wide lines."""

import argparse
import sys

import klayout.db as db


def parse_layer(text):
    number, datatype = text.split('/')
    return int(number), int(datatype)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('--top', required=True)
    parser.add_argument('--layer', default='134/0', help='TopMetal2 drawing')
    parser.add_argument('--name', default='TopMetal2')
    parser.add_argument('--wide', type=float, default=5.0, help='um; a line wider than this is wide')
    parser.add_argument('--run', type=float, default=50.0, help='um; parallel run beyond which the rule applies')
    parser.add_argument('--space', type=float, default=5.0, help='um; least space beside a wide line')
    parser.add_argument('--fault', nargs=4, type=float, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='um; add one rectangle to the layer before the check')
    args = parser.parse_args()

    # Read the layout
    print(f'Reading {args.gds}', flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f'FAIL wide metal space: {args.gds} has no cell {args.top}')
        return 1
    dbu = layout.dbu
    layer = layout.find_layer(*parse_layer(args.layer))
    if layer is None:
        print(f'FAIL wide metal space: {args.gds} has no layer {args.layer}')
        return 1
    metal = db.Region(top.begin_shapes_rec(layer))
    if args.fault:
        box = db.DBox(*args.fault).to_itype(dbu)
        metal.insert(box)
        print(f'Added {args.name} rectangle {args.fault} um')
    metal.merge()
    if metal.is_empty():
        print(f'FAIL wide metal space: no {args.name} shapes in {args.top}')
        return 1

    # Split the lines wider than the limit from the rest. Opening the layer by
    # half the width removes every part that is not wider than it
    half = round(args.wide / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    narrow = metal - wide
    print(f'{args.name}: {metal.count()} shapes, {wide.count()} wide parts')

    # Find spaces under the limit over a parallel run longer than the limit:
    # between wide parts, and between a wide part and the rest
    space = round(args.space / dbu)
    run = round(args.run / dbu) + 1
    metrics = db.Metrics.Euclidian
    pairs = wide.space_check(space, False, metrics, None, run, None)
    pairs += wide.separation_check(narrow, space, False, metrics, None, run, None)

    # Report each place
    least = None
    for pair in pairs.each():
        distance = pair.distance() * dbu
        least = distance if least is None else min(least, distance)
        centre = pair.bbox().center()
        print(f'  {distance:.2f} um at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f})')
    if pairs.count():
        places = 'place' if pairs.count() == 1 else 'places'
        print(f'FAIL wide metal space: {pairs.count()} {places} where a {args.name} line wider than '
              f'{args.wide} um has less than {args.space} um of space over more than {args.run} um, '
              f'least {least:.2f} um')
        return 1
    print(f'PASS wide metal space: no {args.name} line wider than {args.wide} um has less than '
          f'{args.space} um of space over more than {args.run} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
