#!/usr/bin/env python3
import argparse
import re
import sys


def read_flops(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.split()[1])
    return chains


def scan_data(text, instance):
    """Span of the net on the SCD pin of one instance."""
    name = re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b")
    header = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.MULTILINE)
    if not header:
        sys.exit(f"plant_fault: no instance {instance}")
    end = text.index(";", header.end())
    # An escaped net name keeps the blank that ends it.
    pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)").search(text, header.end(), end)
    if not pin:
        sys.exit(f"plant_fault: {instance} has no SCD pin")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description="Plant a scan chain fault in a copy of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", required=True, help="flop listing written by chains.py")
    parser.add_argument("--fault", required=True, choices=["swap", "cut", "skip"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = read_flops(args.flops)

    # A swap crosses the middle links of chains 0 and 1, a cut ties the scan
    # input of the middle flop of chain 9 low, and a skip feeds a flop of
    # chain 4 from the flop two places ahead of it.
    if args.fault == "swap":
        first = chains[0][len(chains[0]) // 2]
        second = chains[1][len(chains[1]) // 3]
        (head_start, head_end), (tail_start, tail_end) = sorted([scan_data(text, first), scan_data(text, second)])
        text = (text[:head_start] + text[tail_start:tail_end] + text[head_end:tail_start]
                + text[head_start:head_end] + text[tail_end:])
        print(f"plant_fault: scan inputs of {first} and {second} swapped")
    elif args.fault == "skip":
        position = len(chains[4]) // 2
        target = chains[4][position]
        start, end = scan_data(text, target)
        source_start, source_end = scan_data(text, chains[4][position - 1])
        text = text[:start] + text[source_start:source_end] + text[end:]
        print(f"plant_fault: {chains[4][position - 1]} left out of chain 4")
    else:
        target = chains[9][len(chains[9]) // 2]
        start, end = scan_data(text, target)
        text = text[:start] + "1'b0" + text[end:]
        print(f"plant_fault: scan input of {target} tied low")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
