#!/usr/bin/env python3
"""Worst path of each path group from sign-off's timing reports, as a short table."""

import argparse
import pathlib
import re
import sys

CHECKS = [("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold")]
STAGE = re.compile(r"^\s*((?:[-\d.]+\s+)+)[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        yield "Startpoint: " + block


def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip()
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
    if slack is None:
        raise ValueError(f"no slack line for {start} -> {end}")
    launch = block.split("data arrival time")[0]
    stages = []
    in_data = False
    for line in launch.splitlines():
        match = STAGE.match(line)
        if not match:
            continue
        numbers, pin, cell = match.groups()
        delay = numbers.split()[-2]
        if not in_data:
            if pin.split("/")[0] == start.split("/")[0] and not cell.startswith("sg13g2_buf"):
                in_data = True
            elif pin == start:
                in_data = True
            continue
        stages.append((float(delay), pin, cell))
    stages.sort(reverse=True)
    return group, start, end, float(slack.group(1)), stages[:3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    args = parser.parse_args()
    root = pathlib.Path(args.timing)
    for mode, corner, kind in CHECKS:
        folders = sorted(root.glob(f"{mode}/{corner}_*"))
        if len(folders) != 1:
            sys.exit(f"path_excerpt: no single {mode}/{corner} folder in {root}")
        report = folders[0] / f"{kind}.rpt"
        if not report.is_file():
            sys.exit(f"path_excerpt: no {report}")
        seen = {}
        for block in paths(report.read_text()):
            group, start, end, slack, stages = parse(block)
            if group not in seen:
                seen[group] = (start, end, slack, stages)
        if not seen:
            sys.exit(f"path_excerpt: no path in {report}")
        print(f"{mode} {kind} at {corner}")
        for group, (start, end, slack, stages) in seen.items():
            print(f"  {group:<12} {slack:7.3f} ns  {start} -> {end}")
            for delay, pin, cell in stages:
                print(f"  {'':<12} {delay:7.3f} ns  {pin} ({cell})")


if __name__ == "__main__":
    main()
