#!/usr/bin/env python3
"""Each early SRAM's clock advance inside the window that the early SRAM
clock report gives (flow/report_macro_clocks.tcl, per corner): the window
starts at the advance that the worst read needs for +0.10 ns and ends where
the 0.6 ns core skew bound would break. Fails on any advance outside its
corner's window, or on an empty window."""

import re
import sys

lines = open(sys.argv[1]).read().splitlines()
windows = {}
advances = []
for line in lines:
    match = re.match(r'macro_clocks: (\w+) advance [-0-9.]+ to [-0-9.]+, .* window ([-0-9.]+) to ([-0-9.]+)', line)
    if match:
        windows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        continue
    match = re.match(r'macro_clocks: (\w+) (\S+) arrival ([-0-9.]+), advance ([-0-9.]+), read setup ([-0-9.]+)', line)
    if match:
        advances.append((match.group(1), match.group(2), float(match.group(4)), float(match.group(5))))
if not windows or not advances:
    sys.exit('s512_eco_windows: no window or no early SRAM in ' + sys.argv[1])
failed = 0
for corner, memory, advance, setup in advances:
    low, high = windows[corner]
    verdict = 'PASS' if low <= advance <= high else 'FAIL'
    failed += verdict == 'FAIL'
    print(f's512_eco_windows: {corner:5s} {memory:22s} advance {advance:.3f} ns, window {low:.3f} to {high:.3f} ns, '
          f'read setup {setup:+.3f} ns: {verdict}')
print(f's512_eco_windows: {len(advances) - failed} of {len(advances)} advances inside their window')
sys.exit(1 if failed else 0)
