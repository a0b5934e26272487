#!/usr/bin/env python3
"""Planted fault for release 1.7's equivalence check: a copy of the final
netlist in which one of the ECO's new registers (u_key_fetch.hold_off, the
hold on running keys after an early key's last read) takes its data input
through an added inverter. The copy must not prove equal to the patched
RTL. (A first try swapped two word registers' data inputs; the checker
still searched after 34 minutes, since the words meet the outputs only deep
in the key path.)"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--flop', default='u_key_fetch.hold_off$')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

text = open(args.netlist).read()
match = None
for candidate in re.finditer(r'\n\s*sg13g2_sdfrbpq?_\d\s+\\(\S+)\s*\((.*?)\);', text, re.S):
    if candidate.group(1).startswith(args.flop):
        match = candidate
        break
if match is None:
    sys.exit(f'invert_flop_data: no flop {args.flop}')
data = re.search(r'\.D\(([^()]*)\)', match.group(2)).group(1).strip()
body = re.sub(r'\.D\([^()]*\)', '.D(eco_fault_net)', match.group(2), count=1)
fault = f' sg13g2_inv_1 eco_fault_inv (.A({data if not data.startswith(chr(92)) else data + " "}), .Y(eco_fault_net));\n'
out = text[:match.start(2)] + body + text[match.end(2):]
end = out.rindex('endmodule')
out = out[:end] + fault + out[end:]
header = out.index(');') + 2
out = out[:header] + '\n wire eco_fault_net;' + out[header:]
open(args.output, 'w').write(out)
print(f'invert_flop_data: {match.group(1)} takes its data {data} through an added inverter')
