#!/usr/bin/env python3
"""Floorplan and scan check of a placed level, before the clock tree."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import kit  # noqa: E402

# The specification's figures for each level
SPEC = {
    "eq_lane": {"utilization": 0.54, "chains": 4, "balance_flops": 1, "signal_top": "Metal5",
                "supply_pins": "TopMetal1", "grid_layers": {"Metal1", "Metal5", "TopMetal1"}},
    "izar_dem": {"utilization": 0.52, "chains": 8, "balance_flops": 1, "signal_top": "TopMetal1",
                 "supply_pins": "TopMetal2", "grid_layers": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}},
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
MAX_HOP_UM = 200.0
MAX_BALANCE = 1.05
MAX_CHANNEL_UM = 30.0


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%-5s %-13s %s" % ("pass" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def read_def(path):
    """Die, components, pins, nets and supply layers of a DEF file, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "x": float(x) / units, "y": float(y) / units,
                                "orient": orient, "status": status}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = {"master": master, "x": None, "y": None, "orient": None, "status": "UNPLACED"}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shapes = []
        for layer, a, b, c, d in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            ox, oy = (float(place.group(1)), float(place.group(2))) if place else (0.0, 0.0)
            shapes.append((layer, (ox + float(a)) / units, (oy + float(b)) / units,
                           (ox + float(c)) / units, (oy + float(d)) / units))
        pins[head.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes, "placed": bool(place)}

    nets = {}
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (match.group(1) if match else "").split(";"):
        head = re.search(r"-\s+(\S+)", entry)
        if head:
            nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

    supply_layers = set()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        wires = r"(?:ROUTED|NEW)\s+(\S+)\s+\d+(?:\s+\+\s+SHAPE\s+\S+)?\s+\([^)]*\)\s+\("
        supply_layers = set(re.findall(wires, match.group(1)))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "supply_layers": supply_layers}


def polygon_edges(die):
    """Each edge of the die as (label, x0, y0, x1, y1): compass side, and notch for edges inside the bounding box."""
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    turn = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    edges = []
    for index, (x0, y0) in enumerate(die):
        x1, y1 = die[(index + 1) % len(die)]
        forward = (x1 > x0 or y1 > y0) == (turn > 0)
        if y0 == y1:
            side = "south" if forward else "north"
            outer = y0 in (min(ys), max(ys))
        else:
            side = "east" if forward else "west"
            outer = x0 in (min(xs), max(xs))
        edges.append((side if outer else "notch", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return edges


def pin_edge(shape, edges, notch_inset=0.0):
    """The label of the die edge that a pin shape touches, or on a notch edge stands back from by
    at most the notch inset."""
    layer, x0, y0, x1, y1 = shape
    for label, ex0, ey0, ex1, ey1 in edges:
        reach = notch_inset + 1e-3 if label == "notch" else 1e-3
        if ey0 == ey1 and min(abs(y0 - ey0), abs(y1 - ey0)) < reach and ex0 <= x0 and x1 <= ex1:
            return label
        if ex0 == ex1 and min(abs(x0 - ex0), abs(x1 - ex0)) < reach and ey0 <= y0 and y1 <= ey1:
            return label
    return None


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def box(component, sizes):
    """Placed outline of a component, with width and height swapped for no orientation here."""
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SPEC))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--placed-def", help="DEF after placement and before the clock tree, on which utilization is "
                        "measured as the specification defines it (default: --def)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed at this level")
    parser.add_argument("--lane-chains", default="build/eq_lane/scan_chains.txt",
                        help="chain description of the lane, where the chains pass through lanes")
    args = parser.parse_args()

    spec = SPEC[args.level]
    settings = kit.read_settings(args.settings)
    outline = kit.read_settings(args.outline)
    print("check: reading", args.def_file)
    layout = read_def(args.def_file)
    components = layout["components"]
    macros = kit.tcl_list(settings["macros"])
    lefs = [kit.cell_lef()] + [kit.macro_lef(name) for name in macros if not name.startswith("eq_lane")] + args.lef
    sizes = kit.lef_sizes(lefs)
    directions = kit.lef_pin_directions(lefs)
    report = Report()

    # Everything placed, on known masters
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    report.check("placed", not unplaced and not unknown,
                 "%d components, %d unplaced, unknown masters: %s" % (len(components), len(unplaced), " ".join(unknown) or "none"))
    if unknown:
        return finish(report)

    # Utilization: own cells and SRAMs over the core less the lane outlines
    core = [float(v) for v in outline["core_area"].split()]
    core_points = list(zip(core[0::2], core[1::2])) if len(core) > 4 else \
        [(core[0], core[1]), (core[2], core[1]), (core[2], core[3]), (core[0], core[3])]
    blocks = {n: c for n, c in components.items() if c["master"] in sizes and sizes[c["master"]][0] * sizes[c["master"]][1] > 2000}
    lanes = {n: c for n, c in blocks.items() if c["master"].startswith("eq_lane")}
    srams = {n: c for n, c in blocks.items() if n not in lanes}
    cells = {n: c for n, c in components.items() if n not in blocks}
    if args.placed_def:
        print("check: reading", args.placed_def, "for the utilization after placement")
        placed = read_def(args.placed_def)["components"]
        cells = {n: c for n, c in placed.items() if n not in blocks}
        unknown = sorted({c["master"] for c in cells.values() if c["master"] not in sizes})
        if unknown:
            report.check("utilization", False, "unknown masters in %s: %s" % (args.placed_def, " ".join(unknown)))
            return finish(report)
    lane_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in lanes.values())
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values() if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    used += sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in srams.values())
    utilization = used / (polygon_area(core_points) - lane_area)
    tolerance = float(settings["utilization_tolerance"])
    report.check("utilization", abs(utilization - spec["utilization"]) <= tolerance and float(settings["utilization"]) == spec["utilization"],
                 "%.3f measured%s, %.2f specified, %.2f set, within %.2f" % (utilization, " after placement" if args.placed_def else "", spec["utilization"], float(settings["utilization"]), tolerance))

    # Macro orientations without a quarter turn
    turned = ["%s %s" % (n, c["orient"]) for n, c in blocks.items() if c["orient"] not in ORIENTATIONS]
    report.check("orientation", not turned, "%d macros, turned: %s" % (len(blocks), ", ".join(turned) or "none"))

    # Keep-outs around SRAMs and over the lanes
    halo = float(settings.get("sram_halo", 0))
    keepouts = [(n, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
                for n, c in srams.items() for b in [box(c, sizes)]]
    keepouts += [(n, box(c, sizes)) for n, c in lanes.items()]
    intruders = []
    for name, component in cells.items():
        outline_box = box(component, sizes)
        for owner, area in keepouts:
            if overlap(outline_box, area):
                intruders.append("%s in %s" % (name, owner))
    report.check("keepout", not intruders, "%d keep-outs, %d cells inside%s" % (
        len(keepouts), len(intruders), (": " + ", ".join(intruders[:5])) if intruders else ""))

    # Channels between the lanes of one arm
    if lanes:
        gaps = []
        boxes = sorted(box(c, sizes) for c in lanes.values())
        for a in boxes:
            for b in boxes:
                if a < b and min(a[3], b[3]) > max(a[1], b[1]) and b[0] >= a[2]:
                    gaps.append(b[0] - a[2])
        report.check("channel", gaps and max(gaps) <= MAX_CHANNEL_UM,
                     "lane channels %s um, at most %.0f" % (" ".join("%.1f" % g for g in sorted(gaps)) or "none", MAX_CHANNEL_UM))
    else:
        print("note  channel       no lanes at this level")

    # Pin sides by interface
    groups = kit.tcl_list(settings["pin_groups"])
    edges = polygon_edges(layout["die"])
    wrong = []
    signal_pins = {n: p for n, p in layout["pins"].items() if p["use"] == "SIGNAL"}
    for name, pin in signal_pins.items():
        want = None
        for group, edge, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
            if any(fnmatch.fnmatchcase(name.split("[")[0], p) or fnmatch.fnmatchcase(name, p) for p in patterns.split()):
                want = edge
                break
        got = pin_edge(pin["shapes"][0], edges, float(settings.get("notch_pin_inset", 0.0))) if pin["shapes"] and pin["placed"] else None
        if want is None or got != want:
            wrong.append("%s on %s, not %s" % (name, got, want))
    report.check("pin_sides", not wrong, "%d signal pins, %d off their side%s" % (
        len(signal_pins), len(wrong), (": " + ", ".join(wrong[:5])) if wrong else ""))

    # Routing layers of the flow and of the layout
    top = LAYERS.index(spec["signal_top"])
    high_pins = [n for n, p in signal_pins.items() if any(LAYERS.index(s[0]) > top for s in p["shapes"])]
    supply = {n: p for n, p in layout["pins"].items() if p["use"] in ("POWER", "GROUND")}
    supply_off = [n for n, p in supply.items() if any(s[0] != spec["supply_pins"] for s in p["shapes"])]
    grid_off = sorted(l for l in layout["supply_layers"] if l in LAYERS and l not in spec["grid_layers"])
    report.check("layers", settings["max_signal_layer"] == spec["signal_top"] and not high_pins and supply and not supply_off and not grid_off,
                 "signals up to %s (specified %s), %d signal pins above it, supply pins %s with %d off %s, grid on %s%s" % (
                     settings["max_signal_layer"], spec["signal_top"], len(high_pins), " ".join(sorted(supply)) or "none",
                     len(supply_off), spec["supply_pins"], " ".join(sorted(layout["supply_layers"] & set(LAYERS))),
                     (", not allowed: " + " ".join(grid_off)) if grid_off else ""))

    check_chains(report, args, settings, spec, layout, sizes, directions)
    return finish(report)


def read_chains(path):
    """Chains as (index, scan-in, scan-out, length, elements). An element is (instance, clock, kind,
    lane chain): a flop, a latch, or one chain of a lane, which the lane's own description holds."""
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]), "elements": []})
        else:
            kind = words[2] if len(words) > 2 else "flop"
            chains[-1]["elements"].append((words[0], words[1], kind, int(words[3]) if kind == "lane" else None))
    return chains


def lef_pin_centres(path):
    """Centre of each pin of each macro in a LEF file, relative to the macro's origin."""
    text = open(path).read()
    centres = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
            rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = (float(v) for v in rect.groups())
                centres[(macro.group(1), pin.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return centres


def check_chains(report, args, settings, spec, layout, sizes, directions):
    components = layout["components"]
    chains = read_chains(args.chains)
    exclude = kit.tcl_list(settings.get("scan_exclude", ""))

    # Lane chains count by the lane's own description
    lane_lengths = {}
    if any(e[2] == "lane" for c in chains for e in c["elements"]):
        if not os.path.exists(args.lane_chains):
            report.check("chain_count", False, "the chains pass through lanes, and %s is missing" % args.lane_chains)
            return
        lane_lengths = {c["index"]: c["length"] for c in read_chains(args.lane_chains)}
    size = lambda e: lane_lengths.get(e[3], 0) if e[2] == "lane" else (1 if e[2] == "flop" else 0)

    # Count and balance
    lengths = [sum(size(e) for e in c["elements"]) for c in chains]
    stated = [c["length"] for c in chains]
    balanced = lengths and max(lengths) <= MAX_BALANCE * min(lengths) and max(lengths) - min(lengths) <= spec["balance_flops"]
    report.check("chain_count", len(chains) == spec["chains"] == int(settings["scan_chains"]),
                 "%d chains, %d specified, %s set" % (len(chains), spec["chains"], settings["scan_chains"]))
    report.check("chain_balance", balanced and lengths == stated,
                 "flops per chain %s (stated %s), within %d flop and %.0f%%" % (
                     " ".join(map(str, lengths)), " ".join(map(str, stated)), spec["balance_flops"], (MAX_BALANCE - 1) * 100))

    # Every flop but the spares scanned once, none left plain
    listed = [e[0] for c in chains for e in c["elements"] if e[2] != "lane"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    spare_patterns = kit.tcl_list(settings.get("spare_pattern", ""))
    spares = {n for n in scan_flops if any(fnmatch.fnmatchcase(n, p) for p in spare_patterns)}
    scan_flops -= spares
    plain = [n for n, c in components.items() if re.match(r"sg13g2_dfrbp", c["master"])
             and not any(fnmatch.fnmatchcase(n, p) for p in exclude)]
    missing = sorted(scan_flops - set(listed))
    twice = sorted({n for n in listed if listed.count(n) > 1}) if len(listed) != len(set(listed)) else []
    report.check("chain_members", not missing and not twice and not plain and set(listed) <= set(components),
                 "%d scan flops, %d not in a chain, %d in two, %d plain flops outside the exclusions, %d listed but absent" % (
                     len(scan_flops), len(missing), len(twice), len(plain), len(set(listed) - set(components))))

    # Hops between scan elements; a lane chain is entered at its scan-in pin and left at its scan-out pin
    pins = {}
    for path in args.lef:
        pins.update(lef_pin_centres(path))

    def place(element, pin):
        c = components[element[0]]
        w, h = sizes[c["master"]]
        if element[2] != "lane":
            return c["x"] + w / 2, c["y"] + h / 2
        px, py = pins[(c["master"], "%s[%d]" % (pin, element[3]))]
        px = w - px if c["orient"] in ("FN", "S") else px
        py = h - py if c["orient"] in ("FS", "S") else py
        return c["x"] + px, c["y"] + py

    long_hops = []
    worst = 0.0
    for chain in chains:
        elements = [e for e in chain["elements"] if e[0] in components]
        for a, b in zip(elements, elements[1:]):
            (xa, ya), (xb, yb) = place(a, "scan_out"), place(b, "scan_in")
            hop = abs(xa - xb) + abs(ya - yb)
            worst = max(worst, hop)
            if hop > MAX_HOP_UM:
                long_hops.append("%s to %s %.0f um" % (a[0], b[0], hop))
    report.check("chain_hops", not long_hops, "longest hop %.0f um, at most %.0f%s" % (
        worst, MAX_HOP_UM, (": " + "; ".join(long_hops[:3])) if long_hops else ""))

    # Chain ends off synchronizer first stages
    no_end = kit.tcl_list(settings.get("scan_no_end", ""))
    bad_ends = [c["elements"][-1][0] for c in chains if c["elements"] and any(fnmatch.fnmatchcase(c["elements"][-1][0], p) for p in no_end)]
    report.check("chain_ends", not bad_ends, "last elements clear of %s%s" % (" ".join(no_end), (": " + " ".join(bad_ends)) if bad_ends else ""))

    # Wiring of each chain in the layout, through buffers and pairs of inverters only
    net_of = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"] if inst in components else None
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                return inst, pin
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                return "PIN", pin
        return None

    def source(net, depth=0, inverted=False):
        """What drives a net through buffers, delay cells and inverters: (instance, pin) of a flop
        or latch, or ('PIN', port), marked as inverted where an odd count of inverters lies between."""
        found = driver(net)
        if found and found[0] != "PIN" and depth < 64:
            master = components[found[0]]["master"]
            if re.match(r"sg13g2_(buf_|dlygate)", master):
                return source(net_of.get((found[0], "A")), depth + 1, inverted)
            if re.match(r"sg13g2_inv_", master):
                return source(net_of.get((found[0], "A")), depth + 1, not inverted)
        return found + ("inverted",) if found and inverted else found

    miswired = []
    for chain in chains:
        previous = ("PIN", chain["in"])
        for name, clock, kind, lane_chain in chain["elements"]:
            pin = {"flop": "SCD", "latch": "D"}.get(kind, "scan_in[%s]" % lane_chain)
            got = source(net_of.get((name, pin)))
            if got != previous:
                miswired.append("%s %s from %s" % (name, pin, got))
            previous = (name, "Q" if kind != "lane" else "scan_out[%d]" % lane_chain)
        got = source(chain["out"])
        if got != previous:
            miswired.append("%s from %s" % (chain["out"], got))
    report.check("chain_wiring", not miswired, "each element shifts from the one before%s" % (
        (": " + "; ".join(miswired[:3])) if miswired else ""))

    # Spare flops held still: clock and scan enable from a tie-low cell, reset from a tie-high cell
    if spare_patterns:
        untied = []
        for name in sorted(spares):
            for pin, tie in (("CLK", "sg13g2_tielo"), ("SCE", "sg13g2_tielo"), ("RESET_B", "sg13g2_tiehi")):
                net = net_of.get((name, pin))
                found = driver(net)
                master = components[found[0]]["master"] if found and found[0] in components else None
                if not master or not master.startswith(tie):
                    source = "%s (%s)" % (found[0], master) if found else "nothing"
                    untied.append("%s %s on %s from %s" % (name, pin, net, source))
        chained = sorted(spares & set(listed))
        report.check("spare_ties", spares and not untied and not chained,
                     "%d spare flops (%s), %d outside the chains, %d in a chain, %d pins off their tie cell%s" % (
                         len(spares), " ".join(spare_patterns), len(spares) - len(chained), len(chained), len(untied),
                         (": " + "; ".join((chained + untied)[:3])) if chained or untied else ""))


def finish(report):
    print("check: %s" % ("FAILED, %d checks" % report.failed if report.failed else "all checks pass"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
