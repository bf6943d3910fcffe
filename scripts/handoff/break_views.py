#!/usr/bin/env python3
"""Bad copies of hand-off views, for the checks' own tests"""

import argparse
import re
import sys


def break_lef(source, out, pin):
    """Cover the notch with obstructions, as the layout tool writes them, and move one pin off its edge."""
    text = open(source).read()

    # Obstruct the whole bounding box on every layer, with no outline
    width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
    layers = []
    for layer in re.findall(r"^\s*LAYER (\S+) ;", text[text.index("\n  OBS"):], re.M):
        if layer != "OVERLAP" and layer not in layers:
            layers.append(layer)
    obs = "\n  OBS\n" + "".join("    LAYER %s ;\n     RECT  0 0 %s %s ;\n" % (layer, width, height) for layer in layers) + "  END\n"
    text = re.sub(r"\n  OBS\n.*?\n  END\n", lambda match: obs, text, count=1, flags=re.S)

    # Move the pin's shapes 20 um down and left, off any edge
    start = text.index("  PIN %s\n" % pin)
    end = text.index("  END %s\n" % pin, start)
    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lambda m: "RECT  %s ;" % " ".join(
        "%.3f" % (float(v) - 20.0) for v in m.groups()), text[start:end])
    open(out, "w").write(text[:start] + moved + text[end:])
    print("break_views: wrote %s, the bounding box obstructed on %d layers and %s moved 20 um in" % (out, len(layers), pin))


def break_gds(source, out, block):
    """Empty a block's cell, as a stream made with its abstract alone would leave it."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    layout.cell(block).clear()
    layout.write(out)
    print("break_views: wrote %s with %s empty" % (out, block))


def break_sdc(source, out):
    """Count every port delay from the clock's source instead of a register clock pin."""
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", open(source).read())
    open(out, "w").write(text)
    print("break_views: wrote %s without its %d reference pins" % (out, count))


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of an abstract, a layout stream or constraints")
    parser.add_argument("kind", choices=["lef", "gds", "sdc"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--pin", default="dec_data[0]", help="the abstract's pin to move 20 um into the block")
    parser.add_argument("--block", default="eq_lane", help="the stream's block to empty")
    args = parser.parse_args()
    if args.kind == "lef":
        break_lef(args.source, args.out, args.pin)
    elif args.kind == "gds":
        break_gds(args.source, args.out, args.block)
    else:
        break_sdc(args.source, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
