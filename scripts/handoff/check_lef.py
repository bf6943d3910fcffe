#!/usr/bin/env python3
"""Check of a hand-off abstract against the layout"""

import argparse
import fnmatch
import os
import sys
import tomllib

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, ".."))
sys.path.insert(0, os.path.join(here, "..", "..", "flow"))
import check_floorplan  # noqa: E402
import kit  # noqa: E402
import lef_shapes  # noqa: E402


def same_outline(a, b):
    """Whether two polygons have the same corners, whatever the start and direction."""
    return set((round(x, 3), round(y, 3)) for x, y in a) == set((round(x, 3), round(y, 3)) for x, y in b) and len(a) == len(b)


def main():
    parser = argparse.ArgumentParser(description="Hold an abstract to the layout's outline, pin sides and feed points")
    parser.add_argument("--level", required=True, choices=sorted(check_floorplan.SPEC))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings, for its pin groups")
    parser.add_argument("--signoff", help="the level's sign-off configuration, whose [power] sources must lie on the pins")
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.settings, args.signoff):
        if path and not os.path.isfile(path):
            print("check_lef: %s is missing" % path)
            return 1
    report = check_floorplan.Report()
    spec = check_floorplan.SPEC[args.level]
    settings = kit.read_settings(args.settings)
    layout = check_floorplan.read_def(args.def_file)
    die = layout["die"]
    macro = lef_shapes.read_macro(args.lef)
    print("check_lef: %s against %s" % (args.lef, args.def_file))

    # Size and outline
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    size = macro["size"] or (0.0, 0.0)
    report.check("size", abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                 "SIZE %.3f x %.3f, die %.3f x %.3f" % (size[0], size[1], width, height))
    overlap = [numbers for layer, kind, numbers in macro["obstructions"] if layer == "OVERLAP" and kind == "POLYGON"]
    if len(die) > 4:
        drawn = [list(zip(numbers[0::2], numbers[1::2])) for numbers in overlap]
        report.check("outline", len(drawn) == 1 and same_outline(drawn[0], die),
                     "%d OVERLAP polygons, the die has %d corners%s" % (
                         len(drawn), len(die), "" if len(drawn) == 1 and same_outline(drawn[0], die) else ", not the die's outline"))
    else:
        report.check("outline", not overlap, "a rectangular die, %d OVERLAP polygons" % len(overlap))

    # Nothing in the notch: obstructions and pins stay within the die's outline
    stray = []
    for layer, kind, numbers in macro["obstructions"]:
        if layer == "OVERLAP":
            continue
        if kind != "RECT":
            stray.append("%s %s (not read)" % (layer, kind))
            continue
        outside = lef_shapes.outside_area(tuple(numbers), die)
        if outside > 1e-6:
            stray.append("%s %s, %.0f um2 outside" % (layer, " ".join("%g" % v for v in numbers), outside))
    report.check("notch_obs", not stray, "%d obstructions, %d reach outside the die%s" % (
        sum(layer != "OVERLAP" for layer, _, _ in macro["obstructions"]), len(stray), (": " + "; ".join(stray[:3])) if stray else ""))
    stray = ["%s %s" % (name, shape[0]) for name, pin in macro["pins"].items() for shape in pin["shapes"]
             if lef_shapes.outside_area(shape[1:], die) > 1e-6]
    report.check("notch_pins", not stray, "%d pin shapes outside the die%s" % (
        len(stray), (": " + ", ".join(stray[:5])) if stray else ""))

    # The same signal pins as the layout, each on its interface's edge
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = {name for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    missing = sorted(placed - set(signal))
    extra = sorted(set(signal) - placed)
    report.check("pin_names", not missing and not extra, "%d signal pins, layout %d, %d missing, %d extra%s" % (
        len(signal), len(placed), len(missing), len(extra), (": " + " ".join((missing + extra)[:5])) if missing or extra else ""))
    groups = kit.tcl_list(settings["pin_groups"])
    edges = check_floorplan.polygon_edges(die)
    inset = float(settings.get("notch_pin_inset", 0.0))
    wrong = []
    for name, pin in sorted(signal.items()):
        want = None
        for group, edge, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
            if any(fnmatch.fnmatchcase(name.split("[")[0], p) or fnmatch.fnmatchcase(name, p) for p in patterns.split()):
                want = edge
                break
        sides = {check_floorplan.pin_edge(shape, edges, inset) for shape in pin["shapes"]}
        if want is None or not pin["shapes"] or sides != {want}:
            wrong.append("%s on %s, not %s" % (name, "/".join(sorted(str(s) for s in sides)) or "nothing", want))
    report.check("pin_sides", not wrong, "%d signal pins, %d off their edge%s" % (
        len(signal), len(wrong), (": " + ", ".join(wrong[:5])) if wrong else ""))

    # A way free of obstructions from each pin that stands back from its edge to that edge
    blocked = []
    ways = 0
    for name, pin in sorted(signal.items()):
        for shape in pin["shapes"]:
            way = lef_shapes.access(shape, die, inset + 1e-3)
            if not way:
                continue
            ways += 1
            if any(layer == shape[0] and kind == "RECT" and lef_shapes.clip(tuple(numbers), way)
                   for layer, kind, numbers in macro["obstructions"]):
                blocked.append(name)
    report.check("pin_access", not blocked, "%d pins stand back from their edge, %d of them behind an obstruction%s" % (
        ways, len(blocked), (": " + ", ".join(blocked[:5])) if blocked else ""))

    # Supply pins on their layer, and each feed point on its net's pin
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    off = sorted(name for name, pin in supply.items() if not pin["shapes"] or any(s[0] != spec["supply_pins"] for s in pin["shapes"]))
    report.check("supply_pins", sorted(supply) == ["VDD", "VSS"] and not off, "supply pins %s, %d with shapes off %s" % (
        " ".join(sorted(supply)) or "none", len(off), spec["supply_pins"]))
    if args.signoff:
        with open(args.signoff, "rb") as file:
            sources = tomllib.load(file).get("power", {}).get("sources", {})
        loose = []
        count = 0
        for net, points in sorted(sources.items()):
            for layer, x, y in points:
                count += 1
                shapes = supply.get(net, {}).get("shapes", [])
                if not any(s[0] == layer and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in shapes):
                    loose.append("%s %s (%.2f, %.2f)" % (net, layer, x, y))
        report.check("feeds", count and not loose, "%d feed points, %d off their net's pin%s" % (
            count, len(loose), (": " + ", ".join(loose[:5])) if loose else ""))
    print("check_lef: %s" % ("FAIL, %d rules broken" % report.failed if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
