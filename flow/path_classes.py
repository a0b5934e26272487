#!/usr/bin/env python3
"""Setup endpoints of the core clock by unit and by path class."""
import argparse
import json
import re
import sys

# The unit is the endpoint's top-level instance, or the port.
UNITS = [
    ("dsc_queue", r"^u_dsc_queue\."),
    ("key_fetch", r"^u_key_fetch\."),
    ("kbuf_reader", r"^u_kbuf_reader\d\."),
    ("ident", r"^u_ident\."),
    ("rmw", r"^u_rmw\."),
    ("sweep", r"^u_sweep\."),
    ("cfg", r"^u_cfg\."),
    ("rx_front", r"^u_rx_front\d\."),
    ("reset", r"^u_core_rst\."),
    ("key buffer SRAM", r"^u_kbuf\d\.u_mem/"),
    ("stream table SRAM", r"^(g_stab\.)?u_stab\d\.u_mem/"),
    ("state SRAM", r"^(g_state\.)?u_state\.u_mem/"),
    ("count SRAM", r"^(g_state\.)?u_count\.u_mem/"),
    ("output port", r"^(dsc_|cfg_|scan_out)"),
    ("spare cells", r"^spare_"),
]

# Path classes, first match wins: (name, endpoint pattern, startpoint pattern).
# A None pattern matches anything.
SRAM = r"^(g_(stab|state)\.)?u_(kbuf\d|stab\d|state|count)\.u_mem/"
CLASSES = [
    ("scan inputs (SCD, shift paths held off in this mode)", r"/SCD$", None),
    ("east edge: dsc_ready and the queue's pop", r"^(u_dsc_queue\.|dsc_)", None),
    ("east edge: dsc_ready into other units", None, r"^dsc_ready$"),
    ("configuration path", r"^(u_cfg\.|cfg_)", None),
    ("configuration path", None, r"^(cfg_|u_cfg\.)"),
    ("timeout sweep", r"^u_sweep\.", None),
    ("SRAM inputs (address, data, enables)", SRAM, None),
    ("256-bit compare from the four stream table macros", r"^u_ident\.", r"^(g_stab\.)?u_stab\d\.u_mem/"),
    ("ident: slot and match logic", r"^u_ident\.", None),
    ("same-stream update: state and count macros into rmw", r"^u_rmw\.", r"^(g_state\.)?u_(state|count)\.u_mem/"),
    ("same-stream update: sequence compare, history and forward", r"^u_rmw\.", None),
    ("key fetch arbitration", r"^u_key_fetch\.", None),
    ("key buffer readers", r"^u_kbuf_reader\d\.", None),
    ("port fronts", r"^u_rx_front\d\.", None),
    ("reset synchroniser", r"^u_core_rst\.", None),
    ("scan outputs", r"^scan_out", None),
]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def class_of(end, start):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern and not re.search(end_pattern, end):
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--paths")
    parser.add_argument("--period", type=float)
    parser.add_argument("--select", action="store_true", help="print the worst endpoint of each class and stop")
    parser.add_argument("--signoff", help="sign-off's setup report of the same layout, mode and corner")
    parser.add_argument("--points", type=int, default=6, help="first points of each worst path")
    args = parser.parse_args()

    rows = []
    with open(args.endpoints) as handle:
        header = handle.readline().rstrip("\n")
        if header != "endpoint\tstartpoint\tslack_ns":
            sys.exit(f"path_classes: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"path_classes: line {number} does not parse: {line!r}")
            end, start, slack = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"path_classes: line {number}: slack {slack!r} is no number")
            rows.append((end, start, slack))
    if not rows:
        sys.exit("path_classes: no endpoints")

    unknown = []
    classified = []
    for end, start, slack in rows:
        unit = unit_of(end)
        cls = class_of(end, start)
        if unit is None or cls is None:
            unknown.append((end, start))
        classified.append((end, start, slack, unit, cls))
    if unknown:
        for end, start in unknown[:20]:
            print(f"path_classes: no unit or class for {start} -> {end}", file=sys.stderr)
        sys.exit(f"path_classes: {len(unknown)} endpoints fall into no unit or class")

    classes = {}
    for row in classified:
        classes.setdefault(row[4], []).append(row)
    order = sorted(classes.items(), key=lambda item: min(r[2] for r in item[1]))
    if args.select:
        for _, members in order:
            print(min(members, key=lambda r: r[2])[0])
        return
    if not args.paths or args.period is None:
        sys.exit("path_classes: --paths and --period are needed for the report")

    full = {}
    with open(args.paths) as handle:
        blocks = [block.strip() for block in handle.read().split("\x1e") if block.strip()]
    if len(blocks) != len(order):
        sys.exit(f"path_classes: {len(blocks)} paths in the report for {len(order)} classes")
    for block in blocks:
        try:
            checks = json.loads(block)["checks"]
        except (ValueError, KeyError) as error:
            sys.exit(f"path_classes: a path in the report does not parse: {error}")
        if len(checks) != 1 or not checks[0].get("source_path"):
            sys.exit("path_classes: a report holds no path or more than one")
        full[checks[0]["source_path"][-1]["pin"]] = checks[0]

    failing = [row for row in classified if row[2] < 0]
    wns = min(row[2] for row in classified)
    tns = sum(row[2] for row in failing)
    print(f"endpoints with a slack under {args.period} ns: {len(classified)}")
    print(f"WNS {wns:.3f} ns, TNS {tns:.3f} ns, failing endpoints {len(failing)}")
    print()

    print("FAILING ENDPOINTS BY UNIT")
    units = {}
    for row in failing:
        units.setdefault(row[3], []).append(row[2])
    if not units:
        print("  none")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"  {unit:<22} {len(slacks):6d}  worst {min(slacks):7.3f}  TNS {sum(slacks):9.3f}")
    print()

    print("ENDPOINTS BY CLASS (all endpoints read; failing ones counted apart)")
    for name, members in order:
        fails = [r for r in members if r[2] < 0]
        print(f"  {name:<58} worst {min(r[2] for r in members):7.3f}  failing {len(fails):5d}"
              f"  TNS {sum(r[2] for r in fails):9.3f}  endpoints {len(members):5d}")
    print()

    print("WORST PATH OF EACH CLASS")
    for name, members in order:
        end, start, slack, _, _ = min(members, key=lambda r: r[2])
        print(f"- {name}: {slack:.3f} ns, {start} -> {end}")
        path = full.get(end)
        if path is None:
            sys.exit(f"path_classes: no path in the report ends at {end}")
        points = path["source_path"]
        for point in points[: args.points]:
            arrival = point.get("arrival", 0.0) * 1e9
            cell = point.get("cell", "")
            print(f"    {arrival:7.3f}  {point['pin']} ({cell})")
        if len(points) > args.points:
            last = points[-1]
            print(f"    ... {len(points) - args.points - 1} points ...")
            print(f"    {last.get('arrival', 0.0) * 1e9:7.3f}  {last['pin']}")
    print()

    if args.signoff:
        print("FLOW AGAINST SIGN-OFF (classes with a core_clk path in sign-off's report)")
        with open(args.signoff) as handle:
            text = handle.read()
        reported = {}
        count = 0
        for block in text.split("Startpoint: ")[1:]:
            group = re.search(r"^Path Group: (.+)$", block, re.M)
            end = re.search(r"^Endpoint: (\S+)", block, re.M)
            slack = re.search(r"^\s*([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
            if not (group and end and slack):
                sys.exit("path_classes: a path of sign-off's report does not parse")
            if group.group(1).strip() != "core_clk":
                continue
            count += 1
            # Sign-off names a register or macro by its instance alone, so
            # a pin is added for the class patterns.
            start = block.split()[0]
            start = start + "/Q" if "/" not in start and start.startswith("u_") else start
            finish = end.group(1)
            finish = finish + "/D" if "/" not in finish and finish.startswith("u_") else finish
            name = class_of(finish, start)
            if name is None:
                continue
            reported[name] = min(reported.get(name, 1e9), float(slack.group(1)))
        if count == 0:
            sys.exit("path_classes: no core_clk path in sign-off's report")
        for name, members in order:
            flow = min(r[2] for r in members)
            if name in reported:
                print(f"  {name:<58} flow {flow:7.3f}  sign-off {reported[name]:7.3f}  "
                      f"difference {flow - reported[name]:+.3f}")
            else:
                print(f"  {name:<58} flow {flow:7.3f}  not in sign-off's report")
        print(f"  ({count} core_clk paths in sign-off's report)")
        print()

    print("SLACK HISTOGRAM (endpoints, ns)")
    edges = [-1.0, -0.75, -0.5, -0.4, -0.3, -0.2, -0.1, 0.0, 0.1, 0.2, 0.3, 0.5, 1.0, 2.0, args.period]
    bins = [0] * (len(edges) + 1)
    for row in classified:
        index = 0
        while index < len(edges) and row[2] >= edges[index]:
            index += 1
        bins[index] += 1
    labels = [f"< {edges[0]:.2f}"] + [f"{edges[i]:.2f} to {edges[i + 1]:.2f}" for i in range(len(edges) - 1)] \
        + [f">= {edges[-1]:.2f}"]
    for label, count in zip(labels, bins):
        if label.startswith(">="):
            continue
        print(f"  {label:>16}  {count:6d}")


if __name__ == "__main__":
    main()
