#!/usr/bin/env python3
"""New flops' clock arrivals against release 1.6's register arrival range.

Reads the per-corner arrival lists of release 1.6's final layout and of the
ECO's (flow/s512_eco_arrivals.tcl), takes the new flops as the registers of
the ECO that release 1.6 does not have, and reports for each corner and
clock the range of release 1.6's registers (min and max over all registers
of that clock) and the new flops' arrivals against it. Fails when any new
flop's arrival lies outside its clock's range at any corner.
"""

import argparse
import collections
import sys


def read(path):
    arrivals = collections.defaultdict(dict)
    for line in open(path):
        corner, clock, pin, arrival = line.split()
        arrivals[clock][pin.replace('\\', '')] = float(arrival)
    return corner, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', action='append', required=True, help='release 1.6 arrivals, one file a corner')
    parser.add_argument('--eco', action='append', required=True, help='ECO arrivals, the same corners in order')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    outside = 0
    lines = []
    for start_path, eco_path in zip(args.start, args.eco):
        corner, start = read(start_path)
        eco_corner, eco = read(eco_path)
        if corner != eco_corner:
            sys.exit(f's512_eco_arrivals: {start_path} is {corner}, {eco_path} is {eco_corner}')
        for clock in sorted(eco):
            new = {pin: value for pin, value in eco[clock].items() if pin not in start.get(clock, {})}
            if not new:
                continue
            if clock not in start:
                sys.exit(f's512_eco_arrivals: release 1.6 has no register of {clock}')
            low, high = min(start[clock].values()), max(start[clock].values())
            misses = {pin: value for pin, value in new.items() if value < low or value > high}
            outside += len(misses)
            first = min(new, key=new.get)
            last = max(new, key=new.get)
            lines.append(f'{corner:5s} {clock:9s} release 1.6 {len(start[clock])} registers {low:.3f} to {high:.3f} ns; '
                         f'{len(new)} new flops {new[first]:.3f} to {new[last]:.3f} ns '
                         f'(earliest {first}, latest {last}); {len(misses)} outside: '
                         f'{"PASS" if not misses else "FAIL"}')
            for pin, value in sorted(misses.items(), key=lambda item: item[1]):
                lines.append(f'      outside: {pin} {value:.3f} ns')
    if not lines:
        sys.exit('s512_eco_arrivals: no new flop found')
    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    for line in lines:
        print('s512_eco_arrivals: ' + line)
    if outside:
        print(f's512_eco_arrivals: {outside} new flop arrivals outside release 1.6\'s range')
        sys.exit(1)
    print('s512_eco_arrivals: every new flop within release 1.6\'s register arrival range at every corner')


if __name__ == '__main__':
    main()
