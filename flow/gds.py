import argparse
import os
import re
import sys

import klayout.db as db

PDK = os.path.expandvars("$PDK_ROOT/ihp-sg13g2")
PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")


def def_macros(def_file):
    """The SRAM masters that the DEF places, two-port first as the kit lists them."""
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{def_file} has no COMPONENTS section")
    return sorted(set(re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+)", section.group(1), re.M)), reverse=True)


def kit_files(macros):
    lef_files = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"] + \
        [f"{PDK}/libs.ref/sg13g2_sram/lef/{name}.lef" for name in macros]
    gds_files = [f"{PDK}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + \
        [f"{PDK}/libs.ref/sg13g2_sram/gds/{name}.gds" for name in macros]
    return lef_files, gds_files

# The SRAMs' GDS holds empty placeholder cells of the bit-cell kit.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# IHP purposes: drawing 0, pin 2, label 25. Other kits put pins on
# datatype 16 and read them from 20, which this kit does not need.
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def def_ports(def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{def_file} has no PINS section")
    return {match.group(1): match.group(2) for match in
            re.finditer(r"^\s*- (\S+) \+ NET \S+.*?\+ USE (\w+)", section.group(1), re.M | re.S)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"no file {args.def_file}")
    lef_files, gds_files = kit_files(def_macros(args.def_file))
    for path in [args.lyt, *lef_files, *gds_files]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # READ THE LAYOUT
    # The technology's reader settings apply, with the LEF and map files
    # named by their full paths: the technology would look for them beside
    # the DEF and drop the vias with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = os.path.join(os.path.dirname(args.lyt), "sg13g2.map")
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} holds no cell {args.top}")

    # CELL LAYOUTS
    missing = sorted({layout.cell(index).name for index in top.called_cells()
                      if layout.cell(index).is_empty() and not EMPTY_ALLOWED.fullmatch(layout.cell(index).name)
                      and not layout.cell(index).name.startswith("VIA_")})
    ghosts = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()})
    if missing or ghosts:
        fail(f"cells without a layout: {', '.join((missing + ghosts)[:10])}")

    # PINS
    # Every signal and supply port needs a pin shape and a label on its
    # metal in the top cell.
    pins = set()
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE and not top.shapes(index).is_empty():
            pins.add(info.layer)
        if info.datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string)
    ports = def_ports(args.def_file)
    unlabelled = sorted(set(ports) - labels)
    if unlabelled:
        fail(f"{len(unlabelled)} ports without a label, such as {', '.join(unlabelled[:5])}")
    if not pins:
        fail("no pin shapes in the top cell")

    # WRITE
    # Only the top cell's tree goes out, without the unused library cells.
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.copy_tree(top)
    out.write(args.output)
    print(f"gds: wrote {args.output}, {len(ports)} ports labelled, "
          f"{len(list(out_top.each_child_cell()))} cell masters")


if __name__ == "__main__":
    main()
