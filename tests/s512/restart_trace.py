#!/usr/bin/env python3
"""Trace the slowest first frame after a restart in a traced workload run."""
import argparse
import re
import sys

COMMIT = re.compile(r'^\S+ ns: commit port (\d) frame (\d+) at core edge (\d+)$')
DESCRIPTOR = re.compile(r'^\S+ ns: descriptor port (\d) frame (\d+) .*, set at core edge (\d+)$')
CYCLE = re.compile(r'^CYCLE (\d+) (.*)$')
FIGURE = re.compile(r'^FIGURE restart_latency_max_cycles (\d+)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log')
    parser.add_argument('--lead', type=int, default=12)
    args = parser.parse_args()

    commits = {port: [] for port in range(4)}
    shown = {port: [] for port in range(4)}
    cycles = {}
    figure = None
    with open(args.log) as log:
        for line in log:
            line = line.rstrip('\n')
            if m := COMMIT.match(line):
                commits[int(m[1])].append((int(m[2]), int(m[3])))
            elif m := DESCRIPTOR.match(line):
                shown[int(m[1])].append((int(m[2]), int(m[3])))
            elif m := CYCLE.match(line):
                cycles[int(m[1])] = dict(zip(m[2].split()[0::2], m[2].split()[1::2]))
            elif m := FIGURE.match(line):
                figure = int(m[1])
    if figure is None:
        sys.exit('restart_trace: no restart_latency_max_cycles figure in the log')
    if not cycles or not any(commits.values()):
        sys.exit('restart_trace: the log holds no trace (run with +trace and the bound trace module)')

    # Commits and descriptors pair in order by frame number. A commit that a
    # reset cut off has no descriptor and is passed over.
    decided = {port: {} for port in range(4)}
    for port in range(4):
        next_shown = 0
        for index, (frame, edge) in enumerate(commits[port]):
            if next_shown < len(shown[port]) and shown[port][next_shown][0] == frame:
                decided[port][index] = shown[port][next_shown][1]
                next_shown += 1
        if next_shown != len(shown[port]):
            sys.exit(f'restart_trace: port {port} has descriptors that pair with no commit')

    # A port's first commit after port_up rises is its restart key.
    firsts = []
    for port in range(4):
        up_edges = []
        last = '1'
        for edge in sorted(cycles):
            bit = cycles[edge]['port_up'][3 - port]
            if bit == '1' and last == '0':
                up_edges.append(edge)
            last = bit
        for up in up_edges:
            later = [i for i, (frame, edge) in enumerate(commits[port]) if edge >= up]
            if later and later[0] in decided[port]:
                frame, edge = commits[port][later[0]]
                firsts.append((decided[port][later[0]] - edge, port, frame, edge, decided[port][later[0]]))
    if not firsts:
        sys.exit('restart_trace: no first frame after a restart found')
    worst = [f for f in firsts if f[0] == figure]
    if not worst:
        sys.exit(f'restart_trace: no first frame after a restart took the bench figure of {figure} cycles')
    latency, port, frame, commit, decided = worst[0]
    print(f'restart_trace: bench figure {figure}, {len(firsts)} first frames after a restart traced')
    print(f'restart_trace: slowest first frame port {port} frame {frame}, committed at edge {commit}, '
          f'shown at {decided}: {latency} cycles')

    start = commit - args.lead
    burst = sorted((edge, p, f) for p in range(4) for f, edge in commits[p] if start <= edge <= decided)
    print('commits from cycle 0 = edge %d:' % commit)
    for edge, p, f in burst:
        print(f'  {edge - commit:+4d} port {p} frame {f}')
    print('cycles (0 = the commit edge):')
    for edge in range(start, decided + 1):
        if edge in cycles:
            row = cycles[edge]
            print(f'  {edge - commit:+4d} ' + ' '.join(f'{k} {v}' for k, v in row.items()))


if __name__ == '__main__':
    main()
