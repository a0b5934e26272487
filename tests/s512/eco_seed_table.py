#!/usr/bin/env python3
"""Per-seed figures of release 1.7's bench runs against their bounds."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

FIGURE = re.compile(r'^FIGURE (\S+) (\S+)$')
STOPPED_AGAIN = re.compile(r'^collision: \d+ ports stopped again, .* worst first frame (-?\d+) cycles, limit (-?\d+)$')

# The bench's own bounds, from the interface document, where a figure's
# cases fix one. kbuf_read_after_write_min_ns is a least value.
OWN_BOUNDS = {
    'early_fetch_cycles': 23,
    'early_reset_next_worst_cycles': 23,
    'early_burst_two_cycles': 31,
    'early_burst_three_cycles': 39,
    'early_burst_four_cycles': 47,
    'early_fast_burst_four_cycles': 47,
    'early_slow_burst_four_cycles': 47,
    'early_elder_first_worst_cycles': 30,
    'early_elder_second_worst_cycles': 40,
    'early_fast_elder_first_worst_cycles': 30,
    'early_fast_elder_second_worst_cycles': 40,
    'early_slow_elder_first_worst_cycles': 30,
    'early_slow_elder_second_worst_cycles': 40,
}
LEAST = {'kbuf_read_after_write_min_ns': 8.0}

COLUMNS = [
    ('workload', 'restart_latency_max_cycles'),
    ('collision', 'collision_worst_cycles'),
    ('collision', 'collision_three_worst_cycles'),
    ('collision', 'collision_alone_worst_cycles'),
    ('collision', 'collision_stopped_again_worst_cycles'),
    ('collision', 'collision_old_key_first_frame_cycles'),
    ('collision', 'collision_reset_again_cycles'),
    ('collision', 'collision_reset_again_next_cycles'),
    ('collision', 'collision_own_run_first_frame_cycles'),
    ('early_restart', 'early_fetch_cycles'),
    ('early_restart', 'early_burst_three_cycles'),
    ('early_restart', 'early_burst_four_cycles'),
    ('early_restart', 'early_reset_next_worst_cycles'),
    ('early_restart', 'early_elder_first_worst_cycles'),
    ('early_restart', 'early_elder_second_worst_cycles'),
    ('early_restart', 'early_elder_early_worst_cycles'),
    ('early_stop', 'early_stop_running_worst_cycles'),
    ('early_stop', 'early_stop_restart_worst_cycles'),
    ('early_stop', 'early_resume_worst_cycles'),
    ('early_clocks', 'early_fast_burst_four_cycles'),
    ('early_clocks', 'early_slow_burst_four_cycles'),
    ('early_clocks', 'early_fast_elder_second_worst_cycles'),
    ('early_clocks', 'early_slow_elder_second_worst_cycles'),
]


def goals(paths):
    bounds = {}
    for path in paths:
        with open(path, 'rb') as handle:
            for goal in tomllib.load(handle).get('goal', []):
                name = goal.get('figure', '')
                if name.startswith('bench_') and 'max' in goal:
                    bounds[name[len('bench_'):]] = goal['max']
    return bounds


def read_run(path):
    figures = {}
    verdict = 'missing'
    first_error = ''
    if not path.exists():
        return figures, verdict, first_error
    lines = path.read_text(errors='replace').splitlines()
    body = [line for line in lines if not line.startswith('- ')]
    verdict = 'pass' if body and body[-1] == 'BENCH PASS' else 'FAIL'
    for line in lines:
        if m := FIGURE.match(line):
            figures[m[1]] = float(m[2]) if '.' in m[2] else int(m[2])
        elif m := STOPPED_AGAIN.match(line):
            figures['collision_stopped_again_limit'] = int(m[2])
        elif not first_error and ('%Error' in line or 'ERROR' in line):
            first_error = line.strip()
    return figures, verdict, first_error


def bound_of(name, figures, bounds):
    if name == 'collision_stopped_again_worst_cycles':
        return figures.get('collision_stopped_again_limit')
    return bounds.get(name, OWN_BOUNDS.get(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('logs', type=Path)
    parser.add_argument('--runs', required=True, help='run names, comma-separated')
    parser.add_argument('--seeds', type=int, default=40)
    parser.add_argument('--goals', nargs='+', required=True)
    args = parser.parse_args()

    runs = args.runs.split(',')
    bounds = goals(args.goals)
    failed_runs = []
    over = []
    spans = {}

    header = ['seed'] + [name.replace('_cycles', '') for _, name in COLUMNS] + ['runs passed']
    rows = [header]
    for seed in range(1, args.seeds + 1):
        results = {run: read_run(args.logs / f'{run}.{seed}.log') for run in runs}
        row = [str(seed)]
        for run, name in COLUMNS:
            figures = results.get(run, ({}, 'missing', ''))[0]
            value = figures.get(name)
            if value is None:
                row.append('-')
                if run in results:
                    over.append(f'seed {seed}: {run} printed no {name}')
                continue
            bound = bound_of(name, figures, bounds)
            mark = ''
            if bound is not None and value > bound:
                mark = '*'
                over.append(f'seed {seed}: {name} {value} over {bound}')
            row.append(f'{value}{mark}')
            spans.setdefault(name, []).append(value)
        for run, (figures, _, _) in results.items():
            for name, least in LEAST.items():
                if name in figures and figures[name] < least:
                    over.append(f'seed {seed}: {run} {name} {figures[name]} under {least}')
            for name, value in figures.items():
                if name in dict((n, r) for r, n in COLUMNS):
                    continue
                bound = bounds.get(name, OWN_BOUNDS.get(name))
                if bound is not None and isinstance(value, (int, float)) and value > bound:
                    over.append(f'seed {seed}: {run} {name} {value} over {bound}')
        passed = sum(1 for _, verdict, _ in results.values() if verdict == 'pass')
        for run, (_, verdict, error) in results.items():
            if verdict != 'pass':
                failed_runs.append(f'seed {seed}: {run} {verdict}: {error[:160]}')
        row.append(f'{passed}/{len(runs)}')
        rows.append(row)

    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    for row in rows:
        print('  '.join(cell.rjust(width) for cell, width in zip(row, widths)))
    print()
    print('figure, bound, seeds 1 to %d' % args.seeds)
    for run, name in COLUMNS:
        values = spans.get(name, [])
        bound = 'limit of its place' if name == 'collision_stopped_again_worst_cycles' else \
            bounds.get(name, OWN_BOUNDS.get(name, 'none'))
        if values:
            print(f'  {name}: {min(values)} to {max(values)}, bound {bound}')
        else:
            print(f'  {name}: not printed, bound {bound}')
    print()
    print(f'{len(failed_runs)} runs failed, {len(over)} figures off their bounds')
    for line in failed_runs + over:
        print('  ' + line)
    return 1 if failed_runs or over else 0


if __name__ == '__main__':
    sys.exit(main())
