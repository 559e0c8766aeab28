#!/usr/bin/env python3
# Static drop by layer and via

import argparse
import collections
import csv

SHEET_OHMS = {'M1': 1.268, 'M2': 0.832, 'M3': 0.654, 'M4': 0.487, 'M5': 0.463,
              'M6': 0.38, 'M7': 0.401, 'M8': 0.401, 'M9': 0.401}
CUT_OHMS = {'M1M2': 17.2, 'M2M3': 17.2, 'M3M4': 17.2, 'M4M5': 11.8,
            'M5M6': 11.8, 'M6M7': 8.2, 'M7M8': 8.2, 'M8M9': 6.3}

parser = argparse.ArgumentParser(
    description='Split the current-weighted static drop of one rail by layer and via, from the '
                'segment currents that the sign-off ir check writes (NET.current.csv).')
parser.add_argument('current_csv')
parser.add_argument('--widths', required=True,
                    help='strap width per layer, M1 to M9, in um, with commas between them')
parser.add_argument('--cuts', required=True,
                    help='cuts per via segment, V1 to V8, with commas between them')
parser.add_argument('--box', help='only segments whose middle lies in x0,y0,x1,y1 (um)')
parser.add_argument('--current', type=float, default=0.195 / 0.7,
                    help='rail current in A that the dissipation is divided by')
args = parser.parse_args()

widths = dict(zip(SHEET_OHMS, map(float, args.widths.split(','))))
cuts = dict(zip(CUT_OHMS, map(float, args.cuts.split(','))))
box = [float(value) for value in args.box.split(',')] if args.box else None

# The report gives each segment's current as a magnitude, so the split uses the dissipation
# I^2 R of each layer: summed over the grid it equals the drop at every load weighted by its
# current, which makes the rows add up to the current-weighted mean drop.
print(f'ir_layer_split: reading {args.current_csv}')
dissipation = collections.defaultdict(float)
largest = collections.defaultdict(float)
with open(args.current_csv) as stream:
    rows = csv.reader(stream)
    next(rows)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
        if box and not (box[0] <= (x0 + x1) / 2 <= box[2] and box[1] <= (y0 + y1) / 2 <= box[3]):
            continue
        if layer0 == layer1:
            kind = layer0
            ohms = SHEET_OHMS[kind] * (abs(x1 - x0) + abs(y1 - y0)) / widths[kind]
        else:
            kind = layer0 + layer1
            ohms = CUT_OHMS[kind] / cuts[kind]
        dissipation[kind] += current * current * ohms
        largest[kind] = max(largest[kind], current * ohms)

total = sum(dissipation.values())
print(f'ir_layer_split: {1e3 * total / args.current:.2f} mV current-weighted mean drop')
print('layer   drop (mV)  share (%)  largest segment (mV)')
for kind in sorted(dissipation, key=lambda kind: -dissipation[kind]):
    print(f'{kind:6s} {1e3 * dissipation[kind] / args.current:10.2f} '
          f'{100 * dissipation[kind] / total:10.1f} {1e3 * largest[kind]:21.2f}')
