#!/usr/bin/env python3
"""Cells, area and power by class, from sign-off's power/instances.tsv."""

import argparse
import csv
import re
import sys

CLASSES = ['macros', 'registers', 'clock_gates', 'clock_leaf_buffers', 'clock_upper_buffers', 'logic',
           'placement_repair', 'fanout_buffers', 'port_buffers', 'hold_cells', 'ties', 'antenna_diodes',
           'spare', 'decap', 'fill']


def cell_class(instance, master, blocks):
    if instance.startswith('spare_'):
        return 'spare'
    if master in blocks:
        return 'macros'
    for pattern, name in [('sg13g2_fill_', 'fill'), ('sg13g2_decap_', 'decap'), ('sg13g2_antennanp', 'antenna_diodes'),
                          ('sg13g2_tie', 'ties')]:
        if master.startswith(pattern):
            return name
    if re.match(r'sg13g2_\w*lgcp_', master):
        return 'clock_gates'
    if re.match(r'sg13g2_\w*df|sg13g2_dll', master):
        return 'registers'
    if instance.startswith('clkbuf_leaf'):
        return 'clock_leaf_buffers'
    if instance.startswith(('clkbuf_', 'clock_root')):
        return 'clock_upper_buffers'
    if instance.startswith(('input', 'output')):
        return 'port_buffers'
    if instance.startswith('hold'):
        return 'hold_cells'
    if instance.startswith('fanout'):
        return 'fanout_buffers'
    if instance.startswith(('rebuffer', 'split', 'remap', 'wire', 'gate_clone')):
        return 'placement_repair'
    return 'logic'


def lef_areas(paths):
    areas, blocks = {}, set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif macro and words[:1] == ['CLASS'] and words[1] == 'BLOCK':
                blocks.add(macro)
            elif macro and words[:1] == ['SIZE']:
                areas[macro] = float(words[1]) * float(words[3])
    return areas, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--power', required=True, help="sign-off's power/instances.tsv")
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    areas, blocks = lef_areas(args.lef)
    totals = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            master = row['cell']
            if master not in areas:
                sys.exit(f'power_classes: no LEF size for {master}')
            entry = totals[cell_class(row['instance'], master, blocks)]
            entry[0] += 1
            entry[1] += areas[master]
            for column, key in enumerate(['internal_w', 'switching_w', 'leakage_w', 'total_w'], 2):
                entry[column] += float(row[key]) * 1e3

    print(args.title)
    print()
    header = ['class', 'cells', 'area (um2)', 'internal (mW)', 'switching (mW)', 'leakage (mW)', 'total (mW)']
    print('\t'.join(header))
    sums = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for name in CLASSES:
        entry = totals[name]
        sums = [a + b for a, b in zip(sums, entry)]
        print('\t'.join([name, str(entry[0]), f'{entry[1]:.0f}'] + [f'{value:.3f}' for value in entry[2:]]))
    print('\t'.join(['all', str(sums[0]), f'{sums[1]:.0f}'] + [f'{value:.3f}' for value in sums[2:]]))


if __name__ == '__main__':
    main()
