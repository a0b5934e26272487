import argparse
import os
import shutil
import subprocess
import sys

import klayout.db as db

CHECK = "flow/check_top_metal.py"


def run_check(gds, top):
    result = subprocess.run([sys.executable, CHECK, gds, "--top", top], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def strap_on_top_metal_2(layout, top):
    box = top.bbox()
    top.shapes(layout.layer(134, 0)).insert(db.Box(box.left, box.bottom, box.left + 4000, box.top))


def pin_in_a_cell(layout, top):
    # A TopMetal2 pin inside one of the kit's cells, found only by a
    # search through the hierarchy.
    cell = layout.cell(next(iter(top.each_child_cell())))
    cell.shapes(layout.layer(134, 2)).insert(db.Box(0, 0, 500, 500))


def wide_outline(layout, top):
    index = layout.find_layer(189, 4)
    box = db.Region(top.shapes(index)).bbox()
    top.shapes(index).clear()
    top.shapes(index).insert(db.Box(box.left, box.bottom, box.left + int(box.height() / 1.2), box.top))


def no_outline(layout, top):
    top.shapes(layout.find_layer(189, 4)).clear()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    cases = [("clean", None, 0)] + [(plant.__name__, plant, 1) for plant in
                                    (strap_on_top_metal_2, pin_in_a_cell, wide_outline, no_outline)]
    passed = failed = 0
    for name, plant, expected in cases:
        path = args.gds
        if plant:
            layout = db.Layout()
            layout.read(args.gds)
            plant(layout, layout.cell(args.top))
            path = os.path.join(args.work, f"{name}.gds")
            layout.write(path)
        status, output = run_check(path, args.top)
        ok = (status == 0) == (expected == 0)
        print(f"{'PASS' if ok else 'FAIL'} {name}: check_top_metal exit {status}, "
              f"expected {'0' if expected == 0 else 'non-zero'}")
        for line in output.splitlines():
            print(f"  {line}")
        passed += ok
        failed += not ok
    print(f"test_check_top_metal: {passed} passed, {failed} failed")
    sys.exit(failed > 0)


if __name__ == "__main__":
    main()
