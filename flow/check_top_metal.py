import argparse
import sys

import klayout.db as db

TOP_METAL_2 = 134
OUTLINE = (189, 4)
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise ValueError(f"{args.gds} holds no cell {args.top}")
    except Exception as error:
        print(f"FAIL check_top_metal: {error}")
        print("check_top_metal: 0 passed, 1 failed")
        sys.exit(1)

    # TOPMETAL2
    # Any datatype counts, in the top cell and in every cell below it.
    shapes = 0
    where = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != TOP_METAL_2:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        if where is None and not region.is_empty():
            where = region.bbox().to_dtype(layout.dbu)
    verdict("top_metal_2", shapes == 0,
            "no shape on TopMetal2" if shapes == 0 else f"{shapes} shapes on TopMetal2, the first within {where}")

    # OUTLINE
    index = layout.find_layer(*OUTLINE)
    region = db.Region() if index is None else db.Region(top.shapes(index))
    region.merge()
    if region.count() != 1 or not region.is_box():
        verdict("outline", False, f"{region.count()} shapes on {OUTLINE[0]}/{OUTLINE[1]}, expected one rectangle")
    else:
        box = region.bbox().to_dtype(layout.dbu)
        aspect = box.height() / box.width()
        inside = top.dbbox().inside(box)
        verdict("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and inside,
                f"{box.width():.2f} x {box.height():.2f} um, height over width {aspect:.4f} "
                f"(target {ASPECT} within {ASPECT_TOLERANCE:.0%})"
                + ("" if inside else f", but the layout reaches {top.dbbox()}"))

    passed = sum(results)
    failed = len(results) - passed
    print(f"check_top_metal: {passed} passed, {failed} failed")
    sys.exit(failed > 0)


if __name__ == "__main__":
    main()
