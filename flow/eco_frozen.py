#!/usr/bin/env python3
"""Frozen table of a functional ECO's sign-off configuration.

Compares the start release's final DEF with the ECO's and names every logic cell
that the ECO removed, or moved with or without a new size, and every flop it added to the
clock tree. Fill and decap are physical only and left out, as the frozen
check leaves them out.
"""

import argparse
import re
import sys

PHYSICAL = ('sg13g2_fill', 'sg13g2_decap')

# What each ECO changes, for the table's header
CHANGES = {
    '1.1': 'The restart ECO changes key_fetch, the four key buffer readers and ident.',
    '1.2': 'The restart mark ECO changes key_fetch and the four key buffer readers, and evens out the core scan chains.',
    '1.7': 'The early fetch ECO of the 512-stream derivative adds a Gray word count to each port front, its synchroniser '
           'and the early fetch to each key buffer reader, and a second set of word registers behind eight new clock '
           'gates to key_fetch, and evens out the core scan chains.',
}


def components(path):
    cells = {}
    inside = False
    pending = ''
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside:
            continue
        pending += line
        if ';' not in line:
            continue
        match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                         pending, re.S)
        pending = ''
        if not match:
            continue
        name = match.group(1).replace('\\', '')
        cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if not cells:
        sys.exit(f'eco_frozen: no components read from {path}')
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the start release')
    parser.add_argument('--start-path', required=True, help='the start as the configuration names it')
    parser.add_argument('--eco', required=True, help='DEF of the ECO')
    parser.add_argument('--release', default='1.1', choices=sorted(CHANGES), help='release that the ECO makes')
    parser.add_argument('--start-release', default='1.0', help='release that the ECO starts from')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    start = components(args.start)
    eco = components(args.eco)
    groups = {'removed': [], 'resized': [], 'moved': [], 'added flops': []}
    for name, (master, x, y, orient) in sorted(start.items()):
        if master.startswith(PHYSICAL):
            continue
        if name not in eco:
            groups['removed'].append(name)
        elif eco[name][1:] == (x, y, orient):
            continue
        elif eco[name][0] != master:
            groups['resized'].append(name)
        else:
            groups['moved'].append(name)
    buffers = []
    for name, (master, x, y, orient) in sorted(eco.items()):
        if name not in start and 'dfrbp' in master:
            groups['added flops'].append(name)
        if name not in start and name.startswith('clkbuf_'):
            buffers.append(name)
    if buffers:
        groups['added clock buffers'] = buffers
    # New clock gates are new nodes of the clock tree; listed only where an
    # ECO adds them, so earlier tables stay as they were.
    gates = [name for name, (master, x, y, orient) in sorted(eco.items())
             if name not in start and master == 'sg13g2_slgcp_1']
    if gates:
        groups['added clock gates'] = gates

    reasons = {
        'removed': f'logic of release {args.start_release} that the patched RTL no longer uses',
        'resized': 'cells that timing repair gave another size, which moved them',
        'moved': 'cells that timing repair moved to shorten a late path, or that the legalizer shifted',
        'added flops': 'registers that the patched RTL adds, each a new sink of its clock tree',
        'added clock buffers': 'leaf buffers for new flops with no clock leaf with room within reach',
        'added clock gates': 'clock gates that the patched RTL adds, each a new node of the clock tree',
    }
    if args.release == '1.7':
        reasons['added clock buffers'] = ('leaf buffers for new flops with no clock leaf with room within reach, sibling '
                                          'buffers for the new gates, and the buffers of the new gates\' subtrees')
    with open(args.output, 'w') as out:
        out.write(f'# Written by flow/eco_frozen.py from the final DEFs of release {args.start_release} and the ECO.\n')
        out.write(f'# {CHANGES[args.release]}\n\n')
        out.write('[frozen]\n')
        out.write(f'start = "{args.start_path}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "the ECO removes the logic that the patched RTL dropped, adds its new logic and '
                  'flops, and repairs timing; the cells below are those changes, by name"\n')
        out.write('except = [\n')
        for group, names in groups.items():
            out.write(f'  # {group}: {reasons[group]} ({len(names)})\n')
            for name in names:
                out.write(f'  "{name}",\n')
        out.write(']\n')
    for group, names in groups.items():
        print(f'eco_frozen: {len(names)} {group}')


if __name__ == '__main__':
    main()
