#!/usr/bin/env python3
"""The spare cells of a final DEF by cluster, as a reStructuredText table."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True, help='final netlist, for the spare flops\' clocks')
    parser.add_argument('--release', required=True)
    args = parser.parse_args()

    units = 1000
    clusters = collections.OrderedDict()
    for line in open(args.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        match = re.match(r'\s*- (spare_(\S+)_[a-z0-9]+_\d+) (\S+) .*\( (-?\d+) (-?\d+) \)', line)
        if match:
            name, cluster, master, x, y = match.groups()
            clusters.setdefault(cluster, []).append((name, master, int(x) / units, int(y) / units))
    if not clusters:
        sys.exit(f'spare_list: no spare cells in {args.def_file}')

    clocks = {}
    text = open(args.netlist).read()
    for name, clock in re.findall(r'sg13g2_sdfrbpq_1\s+\\?(spare_\S+)\s*\((?:[^;]*?)\.CLK\(([^)]+)\)', text, re.S):
        clocks[name] = clock.strip()

    # A spare gate is in use once its output drives a net, a spare flop once
    # its D pin has left the tie nets.
    used = set()
    for name, body in re.findall(r'\s\\?(spare_\S+)\s*\(([^;]*)\);', text):
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
        if pins.get('Y', '').strip() or ('D' in pins and not re.match(r'\s*spare_\S+_(low|high)_\d+', pins['D'])):
            used.add(name)

    print(f'.. Written by flow/spare_list.py from the final layout of release {args.release}.')
    print()
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - cluster')
    print('     - centre (um)')
    print('     - gates')
    print('     - flops')
    print('     - tie cells')
    if used:
        print('     - in use')
    totals = collections.Counter()
    for cluster, cells in clusters.items():
        gates = collections.Counter(master.replace('sg13g2_', '') for _, master, _, _ in cells
                                    if 'tie' not in master and 'sdf' not in master)
        flops = [name for name, master, _, _ in cells if 'sdf' in master]
        ties = sum(1 for _, master, _, _ in cells if 'tie' in master)
        unknown = [name for name in flops if name not in clocks]
        if unknown:
            sys.exit(f'spare_list: no clock found for {unknown[0]} in {args.netlist}')
        xs = [x for _, _, x, _ in cells]
        ys = [y for _, _, _, y in cells]
        domains = collections.Counter(re.sub(r'^.*?((?:core|rx)_clk\d?)$', r'\1', clocks[name]) for name in flops)
        print(f'   * - {cluster}')
        print(f'     - {sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}')
        print(f"     - {', '.join(f'{count} {cell}' for cell, count in sorted(gates.items())) or 'none'}")
        print(f"     - {', '.join(f'{count} on {net}' for net, count in sorted(domains.items())) or 'none'}")
        print(f'     - {ties}')
        if used:
            print(f"     - {', '.join(sorted(name for name, _, _, _ in cells if name in used)) or 'none'}")
        totals['gates'] += sum(gates.values())
        totals['flops'] += len(flops)
        totals['ties'] += ties
    print()
    line = f"{len(clusters)} clusters, {totals['gates']} gates, {totals['flops']} flops, {totals['ties']} tie cells"
    print(line + (f", {len(used)} gates or flops in use." if used else '.'))


if __name__ == '__main__':
    main()
