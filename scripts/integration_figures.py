#!/usr/bin/env python3
# Integration figures of the top from its build and sign-off

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_NS = 0.005
WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}
BLOCK_LABELS = {"eq_lane": "lanes inside"}

# Rows of the pin and budget tables, as the integration notes group the ports. A name with a star
# matches ports by pattern; any other name is a port or a bus.
PIN_GROUPS = [
    ["fe0_*", "fe1_*"],
    ["clk_fe", "rst_fe_n"],
    ["s_axi_*", "irq"],
    ["clk_core", "rst_core_n", "clk_axi", "rst_axi_n"],
    ["tck", "trst_n", "tms", "tdi", "tdo", "tdo_en"],
    ["scan_en", "scan_in", "scan_out"],
    ["dec_*"],
]
BUDGET_GROUPS = [
    ["fe0_*", "fe1_*"],
    ["dec_valid", "dec_data", "dec_last", "dec_ready"],
    ["s_axi_*", "irq"],
    ["tms", "tdi", "tdo", "tdo_en"],
    ["scan_in", "scan_out"],
    ["rst_core_n", "rst_axi_n", "rst_fe_n", "trst_n"],
    ["scan_en"],
]


class FigureError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Print the outline, pin, clock, clock margin and port budget tables of the "
                                                 "integration notes from a level's build and sign-off output")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder, such as build/signoff/izar_dem")
    parser.add_argument("--build", required=True, help="the level's build folder, such as build/izar_dem")
    parser.add_argument("--views", nargs="*", default=[], help="more folders with the Liberty and LEF of its blocks")
    parser.add_argument("--out", required=True, help="folder for the timing sessions' logs")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        return figures(args)
    except FigureError as error:
        print("integration_figures: %s" % error)
        print("integration_figures: FAIL")
        return 1


def figures(args):
    signoff = Path(args.signoff)
    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    views = [build] + [Path(folder) for folder in args.views]

    # Inputs
    report = load_report(signoff / "report.json")
    modes, corners = timed_views(report, signoff / "report.json")
    main_mode = modes[0]
    def_path = need(build / "final.def")
    netlist = need(signoff / "layout" / "final.v")
    constraints = {}
    for mode in modes:
        for corner in corners.values():
            constraints[mode, corner] = read_sdc(need(signoff / "timing" / mode / corner / "effective.sdc"))
    facts = {corner: need(signoff / "timing" / main_mode / corner / "sta.tsv") for corner in corners.values()}
    spef = {corner: need(signoff / "parasitics" / ("%s.spef" % corner)) for corner in (corners["slow"], corners["fast"])}
    print("integration_figures: %s and %s, modes %s, corners %s" % (build, signoff, " ".join(modes), " ".join(corners.values())))

    # Layout
    layout = read_def(def_path)
    print("integration_figures: %s, %d signal pins, %d components" % (def_path, len(layout["pins"]), len(layout["components"])))
    outline = outline_figures(layout)
    blocks = block_figures(layout, outline, views)
    pins = pin_figures(layout, outline)

    # Clocks, their insertion delays and the hold margins between synchronous ones
    slow_sdc = constraints[main_mode, corners["slow"]]
    clocks = clock_figures(slow_sdc, modes, constraints, corners)
    insertion = {corner: read_insertion(facts[corner]) for corner in corners.values()}
    for clock in clocks["names"]:
        for corner in corners.values():
            if clock not in insertion[corner]:
                raise FigureError("%s gives no mean arrival of %s" % (facts[corner], clock))
    margins = margin_figures(args, report, main_mode, corners, clocks, layout, netlist, spef, signoff, views, out)

    # Port budgets
    budgets = budget_figures(layout, modes, constraints, corners["slow"], clocks)

    # Tables
    print()
    print_outline(outline, blocks)
    print()
    print_pins(pins)
    print()
    print_clocks(clocks, insertion, corners)
    print()
    print_margins(margins, corners)
    print()
    print_budgets(budgets)
    print()
    print("integration_figures: done")
    return 0


def need(path):
    if not path.is_file():
        raise FigureError("%s is missing" % path)
    return path


def load_report(path):
    need(path)
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        raise FigureError("%s can't be read (%s)" % (path, error))


def timed_views(report, path):
    """Modes in the run's order, the first being the main one, and its slow, typical and fast corners."""
    items = [item["name"].split("/") for item in report.get("checks", {}).get("slack", {}).get("items", [])]
    views = [(words[1], words[2]) for words in items if len(words) == 3 and words[0] in ("setup", "hold")]
    if not views:
        raise FigureError("%s holds no setup or hold item, so the run did not time the level" % path)
    modes = list(dict.fromkeys(mode for mode, _ in views))
    corners = {}

    # The kit names its corners by process: slow_..., typ_..., fast_...
    for role in ("slow", "typ", "fast"):
        found = [corner for corner in dict.fromkeys(corner for _, corner in views) if corner.startswith(role)]
        if len(found) != 1:
            raise FigureError("%s times %d %s corners, not one" % (path, len(found), role))
        corners[role] = found[0]
    return modes, corners


# Constraints as sign-off read them

def read_sdc(path):
    """Clocks, port delays, bounds, false paths and case analysis of a written SDC."""
    text = path.read_text().replace("\\\n", " ")
    sdc = {"path": path, "clocks": {}, "delays": [], "bounds": [], "false": [], "case": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if not name or not period:
                raise FigureError("%s: can't read '%s'" % (path, line.strip()))
            sdc["clocks"][name.group(1)] = float(period.group(1))
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            ports = re.findall(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if not clock or len(ports) != 1:
                raise FigureError("%s: can't read '%s'" % (path, line.strip()))
            sides = [side for side in ("min", "max") if " -%s" % side in line] or ["min", "max"]
            for side in sides:
                sdc["delays"].append({"port": ports[0], "direction": command[4:-6], "clock": clock.group(1), "side": side,
                                      "value": float(words[1])})
        elif command in ("set_max_delay", "set_min_delay", "set_false_path"):
            parts = split_options(line)
            entry = {"from": ports_in(parts.get("-from", "")), "to": ports_in(parts.get("-to", "")),
                     "from_clocks": clocks_in(parts.get("-from", "")), "to_clocks": clocks_in(parts.get("-to", "")),
                     "hold": "-hold" in words, "ignore_latency": "-ignore_clock_latency" in words}
            if command == "set_false_path":
                sdc["false"].append(entry)
            else:
                entry["value"] = float(words[-1])
                sdc["bounds"].append(dict(entry, kind=command))
        elif command == "set_case_analysis":
            port = re.search(r"\[get_ports \{(\S+)\}\]", line)
            if port:
                sdc["case"][port.group(1)] = words[1]
        elif command == "set_clock_groups":
            sdc["false"].append({"from": [], "to": [], "from_clocks": re.findall(r"get_clocks \{(\S+)\}", line),
                                 "to_clocks": re.findall(r"get_clocks \{(\S+)\}", line), "hold": False, "ignore_latency": False})
    if not sdc["clocks"]:
        raise FigureError("%s creates no clock" % path)
    return sdc


def split_options(line):
    """Text after each of -from, -to and -through, up to the next of them."""
    marks = [(match.start(), match.group(1)) for match in re.finditer(r"\s(-from|-to|-through|-rise_from|-fall_from)\s", line)]
    parts = {}
    for number, (start, name) in enumerate(marks):
        end = marks[number + 1][0] if number + 1 < len(marks) else len(line)
        parts[name] = line[start:end]
    return parts


def ports_in(text):
    return re.findall(r"get_ports \{([^}]+)\}", text)


def clocks_in(text):
    return re.findall(r"get_clocks \{([^}]+)\}", text)


# Layout

def read_def(path):
    """Outline polygon, signal pins and components of a DEF, in um."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not area:
        raise FigureError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    # Signal pins: one rectangle and one placement each
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise FigureError("%s has no PINS" % path)
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+) \+ NET", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        shape = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if len(shape) != 1 or not place or not direction:
            raise FigureError("%s: pin %s has %d shapes or no placement" % (path, name.group(1), len(shape)))
        layer, x1, y1, x2, y2 = shape[0]
        width, height = (int(x2) - int(x1)) / scale, (int(y2) - int(y1)) / scale
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        pins[name.group(1).replace("\\", "")] = {"layer": layer, "x": int(place.group(1)) / scale,
                                                 "y": int(place.group(2)) / scale, "width": width, "height": height,
                                                 "direction": direction.group(1).lower()}

    # Components and their places
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise FigureError("%s has no COMPONENTS" % path)
    components = {}
    for entry in section.group(1).split(";"):
        found = re.search(r"^\s*- (\S+) (\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise FigureError("%s: component %s is not placed" % (path, found.group(1)))
        components[found.group(1).replace("\\", "")] = {"master": found.group(2), "x": int(place.group(1)) / scale,
                                                        "y": int(place.group(2)) / scale, "orient": place.group(3)}
    return {"points": points, "pins": pins, "components": components}


def outline_figures(layout):
    """Bounding box, the notch that the L leaves out, its area and its edges with their outward sides."""
    points = layout["points"]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    if len(points) != 6:
        raise FigureError("the outline has %d corners, not the six of an L" % len(points))
    missing = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3]) if (x, y) not in points]
    if len(missing) != 1:
        raise FigureError("the outline lacks %d corners of its bounding box, not one" % len(missing))
    inner = [(x, y) for x, y in points if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(inner) != 1:
        raise FigureError("the outline has %d inner corners, not one" % len(inner))
    corner = missing[0]
    notch = (min(inner[0][0], corner[0]), min(inner[0][1], corner[1]), max(inner[0][0], corner[0]), max(inner[0][1], corner[1]))
    doubled = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))

    # Edges with the side that faces out, from the winding
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        dx, dy = x2 - x1, y2 - y1
        normal = (dy, -dx) if doubled > 0 else (-dy, dx)
        side = {(0, 1): "north", (0, -1): "south", (1, 0): "east", (-1, 0): "west"}[(sign(normal[0]), sign(normal[1]))]
        outer = (x1 == x2 and x1 in (box[0], box[2])) or (y1 == y2 and y1 in (box[1], box[3]))
        edges.append({"from": (x1, y1), "to": (x2, y2), "side": side, "outer": outer})
    return {"box": box, "notch": notch, "inner": inner[0], "area": abs(doubled) / 2, "edges": edges}


def sign(value):
    return (value > 0) - (value < 0)


def block_figures(layout, outline, views):
    """Hard blocks placed in the level: each master with a LEF of its own, its size, and the arm that holds each."""
    masters = sorted({component["master"] for component in layout["components"].values()})
    blocks = []
    for master in masters:
        if master.startswith("sg13g2_"):
            continue
        lefs = [path for folder in views for path in sorted(folder.rglob("%s.lef" % master))]
        if not lefs:
            if not kit_lef(master):
                raise FigureError("no LEF of %s in %s or the kit" % (master, " ".join(str(folder) for folder in views)))
            continue
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lefs[0].read_text(), re.M)
        if not size:
            raise FigureError("%s gives no SIZE" % lefs[0])
        width, height = float(size.group(1)), float(size.group(2))
        arms = {}
        notch = outline["notch"]
        box = outline["box"]
        for name, component in sorted(layout["components"].items()):
            if component["master"] != master:
                continue
            if component["orient"] in ("E", "W", "FE", "FW"):
                extent = (component["x"], component["y"], component["x"] + height, component["y"] + width)
            else:
                extent = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            arm = "corner"
            for label, lies in arm_tests(notch, box):
                if lies(extent):
                    arm = label
            arms.setdefault(arm, []).append(name)
        print("integration_figures: %s from %s, %.2f x %.2f um, %s" % (
            master, lefs[0], width, height, "; ".join("%s %s" % (arm, " ".join(names)) for arm, names in sorted(arms.items()))))
        blocks.append({"master": master, "width": width, "height": height, "arms": arms})
    return blocks


def kit_lef(master):
    """Whether the kit holds the master's abstract, as an SRAM does."""
    folders = [Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef",
               Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lef"]
    return any((folder / ("%s.lef" % master)).is_file() for folder in folders)


def arm_tests(notch, box):
    """The two arms of the L beside the notch, each named by the direction in which it reaches out."""
    top = notch[3] == box[3]
    right = notch[2] == box[2]

    def beside(extent):
        across = extent[2] <= notch[0] + 1e-6 if right else extent[0] >= notch[2] - 1e-6
        return extent[1] >= notch[1] - 1e-6 and extent[3] <= notch[3] + 1e-6 and across

    def below(extent):
        across = extent[3] <= notch[1] + 1e-6 if top else extent[1] >= notch[3] - 1e-6
        return extent[0] >= notch[0] - 1e-6 and extent[2] <= notch[2] + 1e-6 and across

    return [("north" if top else "south", beside), ("east" if right else "west", below)]


def pin_figures(layout, outline):
    """Each pin's edge, how far it stands back, and the rows of the pin table."""
    pins = layout["pins"]
    for name, pin in pins.items():
        best = None
        for edge in outline["edges"]:
            distance = segment_distance((pin["x"], pin["y"]), edge["from"], edge["to"])
            if best is None or distance < best[0]:
                best = (distance, edge)
        distance, edge = best
        along = edge["from"][0] == edge["to"][0]
        depth = pin["width"] if along else pin["height"]
        width = pin["height"] if along else pin["width"]
        if distance > depth + 1e-6:
            raise FigureError("pin %s at (%.2f, %.2f) lies %.2f um from the nearest edge" % (name, pin["x"], pin["y"], distance))
        pin["edge"] = edge
        pin["depth"] = depth
        pin["pin_width"] = width
        pin["back"] = round(distance - depth / 2, 3)

    # Rows: each group split by edge
    rows = []
    placed = set()
    for group in PIN_GROUPS:
        members = [name for name in natural(pins) if any(matches(name, pattern) for pattern in group)]
        if not members:
            raise FigureError("no pin matches %s" % " ".join(group))
        placed.update(members)
        parts = {}
        for name in members:
            parts.setdefault(id(pins[name]["edge"]), []).append(name)
        for part in sorted(parts.values(), key=lambda names: members.index(names[0])):
            rows.append(pin_row(group, members, part, pins))
    unplaced = [name for name in natural(pins) if name not in placed]
    if unplaced:
        raise FigureError("pins in no group of the table: %s" % " ".join(unplaced))

    # Pin sizes, spacing and the notch pins' distance from the inner corner
    pitches = {True: set(), False: set()}
    for row in rows:
        spots = sorted(row["spots"])
        pitches[row["horizontal"]].update(round(b - a, 3) for a, b in zip(spots, spots[1:]))
    notch_pins = [name for name in pins if not pins[name]["edge"]["outer"]]
    starts = {}
    for name in notch_pins:
        edge = pins[name]["edge"]
        spot = pins[name]["x"] if edge["from"][1] == edge["to"][1] else pins[name]["y"]
        corner = outline["inner"][0] if edge["from"][1] == edge["to"][1] else outline["inner"][1]
        starts[edge["side"]] = min(starts.get(edge["side"], 1e9), abs(spot - corner))
    return {"rows": rows, "widths": sorted({pin["pin_width"] for pin in pins.values()}),
            "depths": sorted({pin["depth"] for pin in pins.values()}),
            "layers": {side: sorted({pins[name]["layer"] for name in pins if (pins[name]["edge"]["side"] in ("north", "south")) == side})
                       for side in (True, False)},
            "pitches": pitches, "notch_pins": len(notch_pins),
            "back": sorted({pins[name]["back"] for name in notch_pins}), "starts": starts}


def segment_distance(point, start, end):
    (px, py), (x1, y1), (x2, y2) = point, start, end
    length = (x2 - x1) ** 2 + (y2 - y1) ** 2
    share = max(0.0, min(1.0, ((px - x1) * (x2 - x1) + (py - y1) * (y2 - y1)) / length))
    return ((px - x1 - share * (x2 - x1)) ** 2 + (py - y1 - share * (y2 - y1)) ** 2) ** 0.5


def matches(name, pattern):
    if "*" in pattern:
        return fnmatch.fnmatchcase(name, pattern)
    return name == pattern or re.sub(r"\[\d+\]$", "", name) == pattern


def natural(names):
    return sorted(names, key=lambda name: [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", name)])


def pin_row(group, members, part, pins):
    edge = pins[part[0]]["edge"]
    layers = sorted({pins[name]["layer"] for name in part})
    horizontal = edge["from"][1] == edge["to"][1]
    spots = [pins[name]["x"] if horizontal else pins[name]["y"] for name in part]
    axis = "x" if horizontal else "y"
    if len(part) == 1:
        place = "%s %s" % (axis, number(spots[0], 1))
    elif len(part) == 2:
        place = "%s %s and %s" % (axis, number(min(spots), 1), number(max(spots), 1))
    else:
        place = "%s %s to %s" % (axis, number(min(spots), 1), number(max(spots), 1))
    if edge["outer"]:
        where = edge["side"]
    else:
        line = edge["from"][1] if horizontal else edge["from"][0]
        where = "notch, facing %s (%s = %s)" % (edge["side"], "y" if horizontal else "x", number(line, 2))
    return {"ports": port_label(group, members, part), "edge": where, "layer": ", ".join(layers), "place": place,
            "spots": spots, "horizontal": horizontal}


def port_label(group, members, part):
    """The group's own names when the row holds it whole, else its buses with their bits."""
    if part == members:
        label = ", ".join("``%s``" % bus_name(pattern, members) for pattern in group)
        if any("*" in pattern for pattern in group):
            label += " (%d)" % len(members)
        return label
    buses = {}
    for name in part:
        base, bit = re.match(r"^(.*?)(?:\[(\d+)\])?$", name).groups()
        buses.setdefault(base, []).append(None if bit is None else int(bit))
    names = []
    for base in natural(buses):
        bits = buses[base]
        if bits == [None]:
            names.append("``%s``" % base)
        else:
            names.append("``%s[%d:%d]``" % (base, max(bits), min(bits)))
            if max(bits) - min(bits) + 1 != len(bits):
                raise FigureError("%s takes bits %s on one edge, which are not one range" % (base, bits))
    return ", ".join(names)


def bus_name(pattern, members):
    if "*" in pattern:
        return pattern
    bits = [int(name[len(pattern) + 1:-1]) for name in members if name.startswith(pattern + "[")]
    return "%s[%d:%d]" % (pattern, max(bits), min(bits)) if bits else pattern


def words(count):
    return WORDS.get(count, str(count))


def number(value, places):
    return "{:,.{}f}".format(value, places)


# Clocks

def clock_figures(sdc, modes, constraints, corners):
    """Each clock's period in the main mode, the modes that share those periods, and its relation to the first clock."""
    names = list(sdc["clocks"])
    reference = names[0]
    related = {}
    for name in names[1:]:
        crossings = [entry for entry in sdc["bounds"] + sdc["false"]
                     if (reference in entry["from_clocks"] and name in entry["to_clocks"])
                     or (name in entry["from_clocks"] and reference in entry["to_clocks"])]
        ratio = sdc["clocks"][name] / sdc["clocks"][reference]
        if crossings:
            related[name] = "asynchronous"
        elif abs(ratio - round(ratio)) < 1e-6 and round(ratio) == 2:
            related[name] = "synchronous half of %s" % reference
        elif abs(ratio - round(ratio)) < 1e-6:
            related[name] = "synchronous, 1/%d of %s" % (round(ratio), reference)
        else:
            raise FigureError("%s is neither bounded as asynchronous to %s nor a whole division of it" % (name, reference))
    same = [mode for mode in modes if constraints[mode, corners["slow"]]["clocks"] == sdc["clocks"]]
    others = {}
    for mode in modes:
        if mode not in same:
            others.setdefault(tuple(sorted(constraints[mode, corners["slow"]]["clocks"].items())), []).append(mode)
    print("integration_figures: clocks %s in %s" % (
        ", ".join("%s %s ns" % (name, short(period)) for name, period in sdc["clocks"].items()), " ".join(same)))
    for periods, group in others.items():
        print("integration_figures: clocks %s in %s" % (", ".join("%s %s ns" % (name, short(period)) for name, period in periods),
                                                          " ".join(group)))
    return {"names": names, "periods": sdc["clocks"], "reference": reference, "related": related, "modes": same}


def read_insertion(path):
    """Sign-off's mean clock arrival at each clock's registers, from its timing facts."""
    insertion = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            insertion[fields[1]] = float(fields[3])
    return insertion


def short(value):
    text = "%.3f" % value
    return text.rstrip("0").rstrip(".") if "." in text else text


def margin_figures(args, report, mode, corners, clocks, layout, netlist, spef, signoff, views, out):
    """Worst hold of the paths each way between the first clock and each synchronous one, at the slow and fast corners."""
    pairs = []
    for name, relation in clocks["related"].items():
        if relation != "asynchronous":
            pairs += [(clocks["reference"], name), (name, clocks["reference"])]
    if not pairs:
        return []
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise FigureError("%s is not set, so the kit's Liberty can't be found" % variable)
    masters = sorted({component["master"] for component in layout["components"].values()})

    def session(corner):
        log = out / ("margins_%s_%s.log" % (mode, corner))
        environment = dict(os.environ, MARGIN_LIBERTY=" ".join(str(path) for path in libraries(masters, corner, views)),
                           MARGIN_NETLIST=str(netlist), MARGIN_TOP=str(report.get("top")), MARGIN_SPEF=str(spef[corner]),
                           MARGIN_SDC=str(signoff / "timing" / mode / corner / "effective.sdc"),
                           MARGIN_PAIRS=" ".join("%s %s" % pair for pair in pairs))
        with open(log, "w") as stream:
            status = subprocess.call(["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(ROOT / "scripts/clock_margins.tcl")],
                                     stdout=stream, stderr=subprocess.STDOUT, env=environment)
        return corner, status, log

    sessions = [corners["slow"], corners["fast"]]
    with ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        results = list(pool.map(session, sessions))
    margins = []
    for corner, status, log in results:
        text = log.read_text()
        errors = re.findall(r"^Error.*$", text, re.M)
        worst = re.search(r"^margins: worst hold (\S+)$", text, re.M)
        if status or errors or not worst:
            raise FigureError("the timing session at %s failed (exit %d%s), see %s" % (corner, status, ", " + errors[0] if errors else "", log))

        # The session must time the level as sign-off did
        figure = report.get("figures", {}).get("hold_slack_%s_%s_ns" % (mode, corner))
        if figure is None:
            raise FigureError("report.json has no hold slack of %s at %s" % (mode, corner))
        print("integration_figures: %s %s worst hold %.4f ns, sign-off %.4f ns" % (mode, corner, float(worst.group(1)), figure))
        if abs(float(worst.group(1)) - figure) > TOLERANCE_NS:
            raise FigureError("the session's worst hold at %s is %.4f ns and sign-off's %.4f ns, more than %.0f ps apart" % (
                corner, float(worst.group(1)), figure, TOLERANCE_NS * 1000))
        for start, end in pairs:
            found = re.search(r"^margins: %s %s (\S+) (\S+) (\S+)$" % (re.escape(start), re.escape(end)), text, re.M)
            if not found:
                raise FigureError("the session at %s found no hold path from %s to %s, see %s" % (corner, start, end, log))
            print("integration_figures: %s %s to %s hold %s ns, %s to %s" % (corner, start, end, found.group(1), found.group(2),
                                                                            found.group(3)))
            margins.append({"corner": corner, "from": start, "to": end, "slack": float(found.group(1))})
    return margins


def libraries(masters, corner, views):
    """Liberty of the corner: the kit's cells, then each other master from the level's views or the kit."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    found = [need(platform / ("sg13g2_stdcell_%s.lib" % corner))]
    for master in masters:
        if master.startswith("sg13g2_"):
            continue
        own = [path for folder in views for path in sorted(folder.rglob("%s_%s.lib" % (master, corner)))]

        # The kit's SRAM views are characterized at -55 C where the cells' fast corner is at -40 C
        kit = [folder / ("%s_%s.lib" % (master, corner.replace("m40C", "m55C"))) for folder in (srams, platform)]
        choice = (own + [path for path in kit if path.is_file()])[:1]
        if not choice:
            raise FigureError("no Liberty of %s at %s" % (master, corner))
        found += choice
    return found


# Port budgets

def budget_figures(layout, modes, constraints, corner, clocks):
    """Budget of each port group: its clock, its delays outside the block and the period, or how it is bounded."""
    ports = natural(name for name, pin in layout["pins"].items() if name not in clocks["periods"])
    rows = []
    grouped = set()
    for group in BUDGET_GROUPS:
        members = [name for name in ports if any(matches(name, pattern) for pattern in group)]
        if not members:
            raise FigureError("no port matches %s" % " ".join(group))
        grouped.update(members)
        rows.append(budget_row(group, members, layout, modes, constraints, corner, clocks))
    left = [name for name in ports if name not in grouped]
    if left:
        raise FigureError("ports in no group of the budget table: %s" % " ".join(left))
    return rows


def budget_row(group, members, layout, modes, constraints, corner, clocks):
    label = ", ".join("``%s``" % pattern for pattern in group)
    views = {mode: constraints[mode, corner] for mode in modes}

    # Held by case analysis in every mode
    if all(name in sdc["case"] for sdc in views.values() for name in members):
        return {"ports": label, "clock": "none", "budget": "static, changed only with the clocks stopped", "period": "-"}

    # Asynchronous: bounded from the port, no hold, no delay
    main = views[modes[0]]
    bounds = {name: [entry for entry in main["bounds"] if name in entry["from"] and entry["ignore_latency"]] for name in members}
    if all(bounds.values()):
        values = {entry["value"] for name in members for entry in bounds[name]}
        if any(delay["port"] in members for delay in main["delays"]) or len(values) != 1:
            raise FigureError("%s: bounded and delayed, or bounded to %s" % (label, sorted(values)))
        value = values.pop()
        period = [name for name, length in main["clocks"].items() if abs(length - value) < 1e-3]
        text = "one %s period" % period[0] if period else "%s ns" % short(value)
        return {"ports": label, "clock": "none", "budget": "asynchronous, the wire inside bounded to %s" % text, "period": "-"}

    # Budgets: the main mode's, else those of the modes in which no bound replaces them
    timed = []
    for mode, sdc in views.items():
        bounded = any(name in entry["from"] + entry["to"] for entry in sdc["bounds"] for name in members)
        delayed = [delay for delay in sdc["delays"] if delay["port"] in members]
        if delayed and not bounded:
            timed.append(mode)
    if not timed:
        raise FigureError("%s have no budget in any mode" % label)
    use = [modes[0]] if modes[0] in timed else timed
    figures = set()
    for mode in use:
        sdc = views[mode]
        delays = [delay for delay in sdc["delays"] if delay["port"] in members]
        missing = [name for name in members if not any(delay["port"] == name and delay["side"] == "max" for delay in delays)]
        if missing:
            raise FigureError("%s in %s: no delay on %s" % (label, mode, " ".join(missing)))
        clock = {delay["clock"] for delay in delays}
        if len(clock) != 1:
            raise FigureError("%s in %s take delays of clocks %s" % (label, mode, " ".join(sorted(clock))))
        clock = clock.pop()
        inputs = {round(delay["value"], 3) for delay in delays if delay["direction"] == "input" and delay["side"] == "max"}
        outputs = {round(delay["value"], 3) for delay in delays if delay["direction"] == "output" and delay["side"] == "max"}
        least = {round(delay["value"], 3) for delay in delays if delay["side"] == "min"}
        if len(inputs) > 1 or len(outputs) > 1:
            raise FigureError("%s in %s have budgets %s in and %s out, not one each" % (label, mode, sorted(inputs), sorted(outputs)))
        figures.add((clock, min(inputs) if inputs else None, min(outputs) if outputs else None, tuple(sorted(least)),
                     sdc["clocks"][clock]))
    if len(figures) != 1:
        raise FigureError("%s have different budgets in %s" % (label, " and ".join(use)))
    clock, into, out_of, least, period = figures.pop()
    if into is not None and out_of is not None and into == out_of:
        text = "%s ns, each way" % short(into)
    elif into is not None and out_of is not None:
        text = "%s ns in, %s ns out" % (short(into), short(out_of))
    else:
        text = "%s ns, %s" % (short(into if into is not None else out_of), "inputs" if into is not None else "outputs")
    if use != [modes[0]]:
        text = text.replace(", each way", "") + " in " + " and ".join(use)
    if least != (0.0,):
        text += ", minimum %s ns" % " and ".join(short(value) for value in least)
    return {"ports": label, "clock": clock, "budget": text, "period": "%s ns" % short(period)}


# Tables

def table(header, rows, widths):
    """A simple reStructuredText table; only the columns after the first wrap, on lines whose first column is blank."""
    widths = [max([width, len(header[0])] + [len(row[0]) for row in rows]) if column == 0 else width
              for column, width in enumerate(widths)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [[row[0]]] + [textwrap.wrap(cell, width) or [""] for cell, width in zip(row[1:], widths[1:])]
        for line in range(max(len(cell) for cell in cells)):
            parts = [(cell[line] if line < len(cell) else "").ljust(width) for cell, width in zip(cells, widths)]
            lines.append(" ".join(parts).rstrip())
    lines.append(rule)
    for line in lines:
        print(line)


def print_outline(outline, blocks):
    box, notch = outline["box"], outline["notch"]
    rows = [("bounding box", "%s x %s um" % (number(box[2] - box[0], 2), number(box[3] - box[1], 2))),
            ("notch, the decoder's quarter", "from (%s, %s) to (%s, %s)" % tuple(number(value, 2) for value in notch)),
            ("block area", "%s um2" % number(outline["area"], 0))]
    for block in blocks:
        count = sum(len(names) for names in block["arms"].values())
        where = ""
        if "corner" not in block["arms"] and len(block["arms"]) == 2 and len({len(names) for names in block["arms"].values()}) == 1:
            where = ", %s in each arm" % words(len(next(iter(block["arms"].values()))))
        else:
            where = ", " + ", ".join("%d in the %s" % (len(names), arm if arm == "corner" else arm + " arm")
                                     for arm, names in sorted(block["arms"].items()))
        rows.append((BLOCK_LABELS.get(block["master"], "%s inside" % block["master"]),
                     "%s of %s x %s um%s" % (words(count), number(block["width"], 2), number(block["height"], 2), where)))
    table(("Item", "Value"), rows, [32, 51])


def print_pins(pins):
    rows = [(row["ports"], row["edge"], row["layer"], row["place"]) for row in pins["rows"]]
    table(("Ports", "Edge", "Layer", "Place (um)"), rows, [0, 20, 7, 24])
    print()
    print("pins: %s um wide, %s um deep" % (" and ".join(short(value) for value in pins["widths"]),
                                           " and ".join(short(value) for value in pins["depths"])))
    for horizontal, label in ((True, "horizontal"), (False, "vertical")):
        print("pins: on %s edges on %s, %s um apart within a row" % (
            label, ", ".join(pins["layers"][horizontal]), " or ".join(short(value) for value in sorted(pins["pitches"][horizontal]))))
    print("pins: %d on the notch edges, %s um back from the edge, the first %s from the inner corner" % (
        pins["notch_pins"], " and ".join(short(value) for value in pins["back"]),
        " and ".join("%s um on the edge facing %s" % (short(value), side) for side, value in sorted(pins["starts"].items()))))


def print_clocks(clocks, insertion, corners):
    rows = []
    for name in clocks["names"]:
        period = clocks["periods"][name]
        relation = "reference" if name == clocks["reference"] else clocks["related"][name]
        delays = " / ".join("%.2f" % insertion[corner][name] for corner in corners.values())
        rows.append((name, "%s ns (%.0f MHz)" % (short(period), 1000 / period), relation, "%s ns" % delays))
    modes = clocks["modes"]
    heading = ", ".join(modes[:-1]) + " and " + modes[-1] + " modes" if len(modes) > 1 else modes[0] + " mode"
    table(("Clock", heading, "Relation", "Insertion, %s" % "/".join(corners)), rows, [0, 28, 41, 25])


def print_margins(margins, corners):
    rows = []
    pairs = list(dict.fromkeys((margin["from"], margin["to"]) for margin in margins))
    for start, end in pairs:
        cells = {margin["corner"]: margin["slack"] for margin in margins if (margin["from"], margin["to"]) == (start, end)}
        late = end if end != pairs[0][0] else start
        rows.append(("``%s`` to ``%s`` (%s %s)" % (start, end, late, "late" if end == late else "early"),
                     "%.3f ns" % cells[corners["slow"]], "%.3f ns" % cells[corners["fast"]]))
    table(("Hold paths", "Slow corner", "Fast corner"), rows, [0, 11, 11])


def print_budgets(budgets):
    rows = [(row["ports"], row["clock"], row["budget"], row["period"]) for row in budgets]
    table(("Ports", "Clock", "Budget outside the block", "Period"), rows, [0, 9, 28, 9])


if __name__ == "__main__":
    sys.exit(main())
