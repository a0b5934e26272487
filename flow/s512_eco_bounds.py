#!/usr/bin/env python3
"""Bounds of release 1.7's ECO on the cells it adds, removes and moves.

plan: before the layout stage, from the netlist comparison of the patched
synthesis with release 1.6's routed netlist (flow/eco_netlist.py's report),
states how many cells the stage may add, remove and move, with the factors
below, and writes them to a file.

check: after the stage, counts the cells that the ECO's DEF adds, removes
and moves against the start's DEF, as the frozen table does (fill and decap
left out, a moved or resized cell counted as moved), and fails where a count
exceeds its bound. The frozen table is written from the result and cannot
fail; this check is the bound.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_frozen import PHYSICAL, components  # noqa: E402

# FACTORS
# Repair cells: release 1.1's stage added 1,877 cells for 774 from its edits,
# 1.43 repair cells (buffers, hold cells, resized copies) for each edited
# cell; the bound allows 1.5.
REPAIR_PER_CELL = 1.5
# Clock cells: each new gate gets a copy of its twin's subtree (the word
# gates' subtrees hold 1 + 1 or 2 + up to 7 buffers) and may need a sibling
# buffer for its clock; each new flop outside the new gates may need a leaf
# buffer of its own where no leaf with room lies within reach, at most one
# for every two such flops (release 1.2 needed 8 for 60).
CLOCK_CELLS_PER_GATE = 16
CLOCK_CELLS_PER_FLOP = 0.5
# Removed: the logic that the edits remove, and repair's own buffer
# removals, which were none in release 1.1 (372 removed for 372 in the edits).
REMOVED_FACTOR = 1.1
REMOVED_SLACK = 20
# Moved (a start cell with a new place or master): timing repair resizes
# cells on the new paths and the legalizer shifts resized ones. Release 1.1
# moved or resized 680 cells for 774 edited; the bound is one for each
# edited cell and 100 more.
MOVED_PER_CELL = 1.0
MOVED_SLACK = 100


def read_report(path):
    figures = {}
    for line in open(path):
        match = re.match(r'([a-z ]+?) (\d+)$', line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    for name in ('cells added', 'logic cells removed', 'registers removed', 'registers added'):
        if name not in figures:
            sys.exit(f's512_eco_bounds: {path} gives no "{name}"')
    return figures


def plan(args):
    figures = read_report(args.report)
    added = figures['cells added']
    gates = figures.get('clock gates added', 0)
    flops = figures.get('flops added', figures['registers added'] - gates)
    gated = 0
    if args.patch:
        # Flops behind new gates, from the edits: their clock is a new gate's output
        blocks = re.split(r'\nset inst ', open(args.patch).read())
        gate_outputs = set()
        for block in blocks:
            if 'findMaster sg13g2_slgcp_1]' in block.split('\n')[0]:
                gate_outputs |= set(re.findall(r'findITerm GCLK\] connect \[eco_net \{(\S+)\}\]', block))
        for block in blocks:
            clocks = re.findall(r'findITerm CLK\] connect \[eco_net \{(\S+)\}\]', block)
            gated += bool(set(clocks) & gate_outputs)
    plain = max(flops - gated, 0)
    removed = figures['logic cells removed'] + figures['registers removed']
    clock_cells = CLOCK_CELLS_PER_GATE * gates + math.ceil(CLOCK_CELLS_PER_FLOP * plain)
    bounds = {
        'added_max': added + math.ceil(REPAIR_PER_CELL * added) + clock_cells,
        'removed_max': math.ceil(REMOVED_FACTOR * removed) + REMOVED_SLACK,
        'moved_max': math.ceil(MOVED_PER_CELL * added) + MOVED_SLACK,
    }
    lines = [
        '# Bounds of release 1.7\'s ECO, written before the layout stage by flow/s512_eco_bounds.py',
        f'# from {args.report}: {added} cells added by the edits ({figures["registers added"]} registers, '
        f'{gates} of them clock gates, {gated} flops behind the new gates, {plain} other flops), '
        f'{figures["logic cells removed"]} logic cells and {figures["registers removed"]} registers removed.',
        f'# added: the edits\' {added} cells, {REPAIR_PER_CELL} repair cells for each ({math.ceil(REPAIR_PER_CELL * added)}), '
        f'{CLOCK_CELLS_PER_GATE} clock cells for each new gate and {CLOCK_CELLS_PER_FLOP} for each other new flop '
        f'({clock_cells})',
        f'# removed: {REMOVED_FACTOR} times the {removed} cells that the edits remove, and {REMOVED_SLACK}',
        f'# moved (a cell of release 1.6 with a new place or master): {MOVED_PER_CELL} for each added cell, '
        f'and {MOVED_SLACK}',
        f'netlist_cells_added {added}',
        f'netlist_cells_removed {removed}',
        f'netlist_clock_gates_added {gates}',
        f'netlist_flops_added {flops}',
        f'netlist_flops_behind_new_gates {gated}',
    ] + [f'{name} {value}' for name, value in bounds.items()]
    with open(args.output, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    for name, value in bounds.items():
        print(f's512_eco_bounds: {name.replace("_max", "")} at most {value}')


def check(args):
    bounds = {}
    for line in open(args.bounds):
        match = re.match(r'(\w+_max) (\d+)$', line.strip())
        if match:
            bounds[match.group(1)] = int(match.group(2))
    for name in ('added_max', 'removed_max', 'moved_max'):
        if name not in bounds:
            sys.exit(f's512_eco_bounds: {args.bounds} gives no {name}')
    start = components(args.start)
    eco = components(args.eco)
    counts = {'added': 0, 'removed': 0, 'moved': 0}
    for name, (master, x, y, orient) in start.items():
        if master.startswith(PHYSICAL):
            continue
        if name not in eco:
            counts['removed'] += 1
        elif eco[name] != (master, x, y, orient):
            counts['moved'] += 1
    for name, (master, x, y, orient) in eco.items():
        if name not in start and not master.startswith(PHYSICAL):
            counts['added'] += 1
    failed = 0
    for name, count in counts.items():
        bound = bounds[f'{name}_max']
        verdict = 'PASS' if count <= bound else 'FAIL'
        failed += verdict == 'FAIL'
        print(f's512_eco_bounds: {name} {count}, at most {bound}: {verdict}')
    if failed:
        print(f's512_eco_bounds: {failed} counts over their bounds')
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    planning = commands.add_parser('plan')
    planning.add_argument('--report', required=True, help="flow/eco_netlist.py's report")
    planning.add_argument('--patch', help="flow/eco_netlist.py's database edits")
    planning.add_argument('-o', '--output', required=True)
    checking = commands.add_parser('check')
    checking.add_argument('--bounds', required=True)
    checking.add_argument('--start', required=True, help="DEF of release 1.6")
    checking.add_argument('--eco', required=True, help="DEF of the ECO")
    args = parser.parse_args()
    plan(args) if args.command == 'plan' else check(args)


if __name__ == '__main__':
    main()
