#!/usr/bin/env python3
"""Cells and area of a final layout by unit, from the DEF and the cell LEF."""
import argparse
import re
import sys

UNITS = ["u_rx_front", "u_kbuf_reader", "u_key_fetch", "u_ident", "u_rmw", "u_sweep", "u_dsc_queue", "u_cfg",
         "u_core_rst"]
APART = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_tap")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    rows = {}
    in_components = False
    seen = 0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if not match:
                sys.exit(f"unit_cells: component line does not parse: {line.strip()}")
            name, master = match.groups()
            seen += 1
            if master not in areas:
                sys.exit(f"unit_cells: no LEF size for {master}")
            if master.startswith(APART) or master.startswith("RM_IHPSG13"):
                continue
            name = name.replace("\\", "")
            if name.startswith("spare_"):
                unit = "spare cells"
            else:
                unit = next((u for u in UNITS if name.startswith(u)), "unnamed (synthesis and the flow)")
            count, area = rows.get(unit, (0, 0.0))
            rows[unit] = (count + 1, area + areas[master])
    if seen == 0:
        sys.exit("unit_cells: no components read")
    total_count = sum(count for count, _ in rows.values())
    total_area = sum(area for _, area in rows.values())
    print(f"{'unit':<34} {'cells':>7} {'area (um2)':>11}")
    for unit in UNITS + ["spare cells", "unnamed (synthesis and the flow)"]:
        if unit in rows:
            print(f"{unit:<34} {rows[unit][0]:7d} {rows[unit][1]:11.0f}")
    print(f"{'standard cells, decap, fill and taps apart':<34} {total_count:7d} {total_area:11.0f}")


if __name__ == "__main__":
    main()
