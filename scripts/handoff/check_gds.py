#!/usr/bin/env python3
"""Check that a hand-off layout stream holds every cell's layout"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Fail on a layout stream with an empty cell or a missing block")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME:COUNT, a block placed COUNT times in the top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append("top cells %s, not %s" % (" ".join(tops) or "none", args.top))
    top = layout.cell(args.top)

    # Every cell that the level or one of its blocks places is drawn, with shapes or cells of its own.
    # Cells deeper down belong to the kit's layouts, whose SRAMs hold a few empty ones.
    owners = [args.top] + [entry.split(":")[0] for entry in args.block]
    empty = set()
    for owner in owners:
        cell = layout.cell(owner)
        for index in (cell.each_child_cell() if cell else []):
            child = layout.cell(index)
            shapes = sum(child.shapes(layer).size() for layer in layout.layer_indexes())
            if shapes == 0 and child.child_cells() == 0:
                empty.add(child.name)
    if empty:
        problems.append("%d empty cells placed: %s" % (len(empty), " ".join(sorted(empty)[:8])))

    # Hardened blocks merged with their own layouts
    for entry in args.block:
        name, count = entry.split(":")
        cell = layout.cell(name)
        if cell is None:
            problems.append("no cell %s" % name)
            continue
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name) if top else 0
        drawn = cell.child_cells()
        print("check_gds: %s placed %d times, %d cells of its own below it" % (name, placed, drawn))
        if placed != int(count):
            problems.append("%s placed %d times, not %s" % (name, placed, count))
        if drawn == 0:
            problems.append("%s holds no cells, so its layout was not merged" % name)

    if top:
        box = top.dbbox()
        print("check_gds: %s, %d cells, top %s of %.2f x %.2f um" % (args.gds, layout.cells(), args.top, box.width(), box.height()))
    for problem in problems:
        print("check_gds: %s" % problem)
    print("check_gds: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
