#!/usr/bin/env python3
"""Abstract of an L-shaped block"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_shapes  # noqa: E402


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Cut an abstract's obstructions to the die outline and state the outline")
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level, for the die outline")
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
    parser.add_argument("--reach", type=float, default=1.0, help="farthest that a pin may stand back from the edge, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = lef_shapes.read_die(args.def_file)
    boxes = lef_shapes.slabs(die)
    macro = lef_shapes.read_macro(args.lef)
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    if macro["size"] is None or abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        print("shape_lef: %s has SIZE %s, the die's bounding box is %.3f x %.3f" % (args.lef, macro["size"], width, height))
        return 1
    print("shape_lef: die of %d corners, %d rectangles" % (len(die), len(boxes)))

    # Cut the obstructions of each layer to the rectangles of the die
    layers = []
    cut = {}
    for layer, kind, numbers in macro["obstructions"]:
        if kind != "RECT":
            print("shape_lef: %s has an obstruction %s on %s, which this script does not cut" % (args.lef, kind, layer))
            return 1
        if layer not in cut:
            layers.append(layer)
            cut[layer] = []
        for box in boxes:
            part = lef_shapes.clip(tuple(numbers), box)
            if part and part not in cut[layer]:
                cut[layer].append(part)

    # Keep a way free from each pin that stands back from the die edge to that edge, one spacing
    # wider than the pin on each side, so that the chip's router can reach it
    spacing = lef_shapes.read_spacing(args.tech)
    ways = 0
    for name, pin in sorted(macro["pins"].items()):
        for shape in pin["shapes"]:
            way = lef_shapes.access(shape, die, args.reach)
            if not way or shape[0] not in cut:
                continue
            margin = spacing.get(shape[0], 0.0)
            if way[0] == shape[1] and way[2] == shape[3]:
                way = (way[0] - margin, way[1], way[2] + margin, way[3])
            else:
                way = (way[0], way[1] - margin, way[2], way[3] + margin)
            cut[shape[0]] = [part for rect in cut[shape[0]] for part in lef_shapes.subtract(rect, way)]
            ways += 1
    print("shape_lef: %d pins stand back from the edge, each with a way free to it" % ways)

    obs = ["  OBS"]
    for layer in layers:
        obs.append("    LAYER %s ;" % layer)
        for part in cut[layer]:
            obs.append("     RECT  %s ;" % " ".join(number(v) for v in part))

    # The outline itself on the overlap layer, which tells a placer the block's true footprint
    if len(die) > 4:
        obs.append("    LAYER OVERLAP ;")
        obs.append("     POLYGON  %s ;" % " ".join("%s %s" % (number(x), number(y)) for x, y in die))
    obs.append("  END")

    # Put the new obstructions in place of the old
    lines = open(args.lef).read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
    with open(args.out, "w") as file:
        file.write("\n".join(lines[:start] + obs + lines[end + 1:]) + "\n")
    print("shape_lef: wrote %s, obstructions on %d layers cut to the die%s" % (
        args.out, len(layers), ", outline on OVERLAP" if len(die) > 4 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
