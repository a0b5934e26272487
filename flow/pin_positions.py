#!/usr/bin/env python3
"""Signal pin positions of a DEF as place_pin commands, for a layout that keeps them."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--source', required=True, help='the layout named in the written file')
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    section = re.search(r'^PINS (\d+) ;\n(.*?)^END PINS', text, re.M | re.S)
    if not section:
        sys.exit(f'pin_positions: no PINS section in {args.def_file}')
    entries = re.split(r'\n\s*- ', '\n' + section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        sys.exit(f'pin_positions: read {len(entries)} pins of {section.group(1)}')

    print(f'# Written by flow/pin_positions.py from {args.source}.')
    count = 0
    for entry in entries:
        name = entry.split()[0]
        if '+ USE SIGNAL' not in entry:
            continue
        shape = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if not shape:
            sys.exit(f'pin_positions: unread pin {name}')
        layer, x0, y0, x1, y1, x, y, orient = shape.groups()
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        if orient != 'N' or x0 != -x1 or y0 != -y1:
            sys.exit(f'pin_positions: pin {name} is not a centred shape in orientation N')
        print(f'place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / units:g} {y / units:g}}} '
              f'-pin_size {{{(x1 - x0) / units:g} {(y1 - y0) / units:g}}}')
        count += 1
    print(f'# {count} pins')


if __name__ == '__main__':
    main()
