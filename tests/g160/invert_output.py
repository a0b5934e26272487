#!/usr/bin/env python3
"""Copy a netlist with the buffer that drives one output port made an inverter."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="dsc_valid")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"sg13g2_buf_(\d+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*)\.X\(" + re.escape(args.port) + r"\)")
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"invert_output: {len(matches)} buffers drive {args.port}, expected one")
    text = pattern.sub(lambda m: f"sg13g2_inv_{m.group(1)}{m.group(2)}.Y({args.port})", text)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"invert_output: the buffer on {args.port} is now an inverter")


if __name__ == "__main__":
    main()
