#!/usr/bin/env python3
"""Decap capacitance of a final DEF against the layout's target."""

import argparse
import re
import sys


def settings(path):
    text = open(path).read()
    target = re.search(r'^set decap_target\s+([0-9.]+)', text, re.M)
    cells = re.search(r'^set decap_cells\s+\{([^}]*)\}', text, re.M)
    if not target or not cells:
        sys.exit(f'check_decap: no decap_target or decap_cells in {path}')
    words = cells.group(1).split()
    return float(target.group(1)), dict(zip(words[0::2], map(float, words[1::2])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True, help='layout settings that hold the target and cell values')
    args = parser.parse_args()

    target, values = settings(args.settings)
    counts = dict.fromkeys(values, 0)
    inside = False
    components = 0
    for line in open(args.def_file):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            inside = False
            break
        match = re.match(r'\s*-\s+\S+\s+(\S+)', line) if inside else None
        if match:
            components += 1
            if match.group(1) in counts:
                counts[match.group(1)] += 1
    if not components:
        sys.exit(f'check_decap: no components read from {args.def_file}')
    total = sum(counts[master] * values[master] for master in counts)
    for master, count in counts.items():
        print(f'check_decap: {count} {master}')
    print(f'check_decap: {total:.1f} pF of decap, target {target:.0f} pF')
    if total < target:
        sys.exit(f'check_decap: {target - total:.1f} pF under the target')


if __name__ == '__main__':
    main()
