#!/usr/bin/env python3
"""Deliberate test bug: one pin move of the metal ECO made wrong in a copy of its netlist.

The first spare input that the edit list joins to a marked net is joined
instead to the marked net of the next port, which the map also uses.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edits', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('-o', dest='out', required=True)
    args = parser.parse_args()

    moves = re.findall(r'^\s*\{(\S+) (\S+) \{([^}]*)\} (\S+)\}$', open(args.edits).read(), re.M)
    marked = [(inst, pin, new) for inst, pin, old, new in moves if pin == 'B' and old]
    if len(marked) < 2:
        sys.exit('wrong_edit: fewer than two spare inputs on marked nets in the edit list')
    inst, pin, right = marked[0]
    wrong = next(new for _inst, _pin, new in marked[1:] if new != right)

    text = open(args.netlist).read()
    pattern = re.compile(r'(\s\\?' + re.escape(inst) + r'\s*\([^;]*?\.' + pin + r'\()' + re.escape(right) + r'(\))', re.S)
    text, count = pattern.subn(r'\g<1>' + wrong + r'\g<2>', text)
    if count != 1:
        sys.exit(f'wrong_edit: {inst}/{pin} on {right} found {count} times in {args.netlist}')
    open(args.out, 'w').write(text)
    print(f'wrong_edit: {inst}/{pin} joined to {wrong} in place of {right}')


if __name__ == '__main__':
    main()
