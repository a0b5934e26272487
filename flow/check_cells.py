#!/usr/bin/env python3
"""Standard cells of a final DEF against a bound, spare cells counted apart."""

import argparse
import sys

APART = ('sg13g2_fill_', 'sg13g2_decap_', 'sg13g2_tap')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--max', type=int, required=True, help='most standard cells, spare cells, decap, fill and taps apart')
    parser.add_argument('--macros', nargs='+', required=True, help='macro masters, counted apart')
    parser.add_argument('--spare-prefix', default='spare_')
    args = parser.parse_args()

    counts = {'standard': 0, 'spare': 0, 'decap, fill and taps': 0, 'macros': 0}
    inside = False
    declared = None
    for line in open(args.def_file):
        if line.startswith('COMPONENTS'):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside or not line.lstrip().startswith('-'):
            continue
        words = line.split()
        if len(words) < 3:
            sys.exit(f'check_cells: unread component line: {line.strip()}')
        name, master = words[1], words[2]
        if master in args.macros:
            counts['macros'] += 1
        elif master.startswith(APART):
            counts['decap, fill and taps'] += 1
        elif name.startswith(args.spare_prefix):
            counts['spare'] += 1
        else:
            counts['standard'] += 1
    total = sum(counts.values())
    if declared is None or total != declared:
        sys.exit(f'check_cells: read {total} components of {declared} declared in {args.def_file}')
    for key, value in counts.items():
        print(f'check_cells: {key} {value}')
    if counts['standard'] > args.max:
        print(f"check_cells: FAIL, {counts['standard']} standard cells over the bound of {args.max}")
        sys.exit(1)
    print(f"check_cells: PASS, {counts['standard']} standard cells within {args.max}")


if __name__ == '__main__':
    main()
