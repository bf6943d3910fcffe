#!/usr/bin/env python3
# Power-grid current density

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

# Sign-off solves the grid at the workload's power (its ir log gives the same total as its power
# check, and this is checked below), while the specification's IR target holds at 1.25 times that
# power. Static currents scale linearly with power, so every current is scaled by 1.25.
POWER_FACTOR = 1.25
BIN_UM = 20.0
TOLERANCE_UM = 0.001
HEADER = ["Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current"]


class Problems(list):
    def add(self, text):
        self.append(text)
        print("density: problem: %s" % text)


class Index:
    """Rectangles binned for lookup."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(column, row)].append((box, item))

    def find(self, box):
        found = {}
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                for other, item in self.bins.get((column, row), []):
                    if other[0] <= box[2] and box[0] <= other[2] and other[1] <= box[3] and box[1] <= other[3]:
                        found[id(other)] = (other, item)
        return list(found.values())

    def at(self, x, y):
        return self.find((x - TOLERANCE_UM, y - TOLERANCE_UM, x + TOLERANCE_UM, y + TOLERANCE_UM))


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def read_text(path, problems):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        problems.add("%s can't be read: %s" % (path, error))
        return ""


def read_technology(path, problems):
    """Routing and cut layers in order, each one's limit in mA per um of width or per cut, and the
    cut layer between each pair of adjacent routing layers."""
    layers, limits = [], {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", read_text(path, problems), re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(ROUTING|CUT)\s*;", body, re.M)
        if not kind:
            continue
        layers.append((name, kind.group(1)))
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        if density and re.fullmatch(r"\s*[0-9.]+\s*", density.group(1)):
            limits[name] = float(density.group(1))
        elif density:
            problems.add("%s: the limit of %s is not one value: %s" % (path, name, density.group(1).strip()))
    if not layers:
        problems.add("%s has no routing or cut layer" % path)
    cuts = {(below[0], above[0]): cut[0] for below, cut, above in zip(layers, layers[1:], layers[2:])
            if (below[1], cut[1], above[1]) == ("ROUTING", "CUT", "ROUTING")}
    return layers, limits, cuts


def read_masters(paths, problems):
    """Size and supply-pin rectangles of each cell, macro and hardened block."""
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", read_text(path, problems), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
            if not size or origin and (float(origin.group(1)) or float(origin.group(2))):
                problems.add("%s: %s has no size or an origin off zero" % (path, name))
                continue
            pins = defaultdict(list)
            for pin, text in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                if not re.search(r"USE\s+(POWER|GROUND)", text):
                    continue
                if "POLYGON" in text:
                    problems.add("%s: %s pin %s has a polygon, which is not read" % (path, name, pin))
                for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", text):
                    for rect in re.findall(r"RECT([^;]*);", rects):
                        pins[pin].append((layer, tuple(float(value) for value in rect.split())))
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
        print("density: read %s" % path)
    return masters


def place(box, width, height, x, y, orient):
    """A rectangle of a master's frame in the design's, for an instance at (x, y) turned by orient."""
    corners = []
    for cx, cy in ((box[0], box[1]), (box[2], box[3])):
        cx, cy = {"N": (cx, cy), "S": (width - cx, height - cy), "FN": (width - cx, cy), "FS": (cx, height - cy),
                  "W": (height - cy, cx), "E": (cy, width - cx), "FW": (cy, cx), "FE": (height - cy, width - cx)}[orient]
        corners.append((x + cx, y + cy))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def statements(path, problems):
    """Each statement of a DEF file as a list of words, with its section."""
    section, words = None, []
    try:
        stream = open(path)
    except OSError as error:
        problems.add("%s can't be read: %s" % (path, error))
        return
    with stream:
        for line in stream:
            if not words and line.startswith("END "):
                section = None
                continue
            words += line.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[-1] != ";":
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                yield "UNITS", words
            elif words[0] == "-" and section:
                yield section, words
            words = []
    if words:
        problems.add("%s ends inside a statement" % path)


def options(words):
    """The + KEY values groups of a DEF statement."""
    groups, key = defaultdict(list), None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            groups[key].append([])
        elif word not in "();":
            groups[key][-1].append(word)
    return groups


class Net:
    def __init__(self):
        self.wires = defaultdict(Index)
        self.vias = defaultdict(Index)
        self.connected = defaultdict(set)
        self.counts = defaultdict(int)


class Layout:
    """The supply nets' wires, via arrays and pins, from the level's final DEF."""

    def __init__(self, path, nets, cuts, masters, problems):
        self.path, self.cuts, self.masters, self.problems = path, cuts, masters, problems
        self.nets = {net: Net() for net in nets}
        self.via_types = {}
        self.cells = Index()
        self.unit = 1000.0
        placed = []
        for section, words in statements(path, problems):
            if section == "UNITS":
                self.unit = float(words[3])
            elif section == "VIAS":
                self.via_types[words[1]] = self.read_via(words[1], options(words[2:]))
            elif section == "COMPONENTS" and words[2] not in masters:
                problems.add("%s: %s of %s has no LEF" % (path, words[1], words[2]))
            elif section == "COMPONENTS":
                groups = options(words[3:])
                point = (groups.get("PLACED") or groups.get("FIXED") or [None])[0]
                if point:
                    placed.append((words[1], words[2], self.um(point[0]), self.um(point[1]), point[2]))
            elif section == "PINS" and (options(words[2:]).get("NET") or [[None]])[0][0] in self.nets:
                self.read_pin(words[1], options(words[2:]))
            elif section == "SPECIALNETS" and words[1] in self.nets:
                self.read_wiring(self.nets[words[1]], words)

        # Pins of macros and blocks become shapes of their nets; cells are looked up by point
        for instance, master, x, y, orient in placed:
            width, height, pins = masters[master]
            if width < BIN_UM and height < BIN_UM:
                self.cells.add(place((0, 0, width, height), width, height, x, y, orient), (instance, master, x, y, orient))
                continue
            for net in self.nets.values():
                for pin in self.pins_of(net, instance, pins):
                    for layer, box in pins[pin]:
                        net.wires[layer].add(place(box, width, height, x, y, orient), "pin %s/%s" % (instance, pin))
                        net.counts["macro pin shapes"] += 1
        for name, net in self.nets.items():
            if not net.connected:
                problems.add("%s has no special net %s" % (path, name))
            counts = ", ".join("%d %s" % (count, kind) for kind, count in sorted(net.counts.items()))
            print("density: %s %s: %s" % (path, name, counts))

    def um(self, word):
        return int(word) / self.unit

    def pins_of(self, net, instance, pins):
        return [pin for pin in pins if pin in net.connected["*"] or pin in net.connected[instance]]

    def read_via(self, name, groups):
        """Cut count and rectangles (layer, box) around the origin of a via rule array."""
        if "VIARULE" not in groups or {"ORIGIN", "OFFSET", "PATTERN"} & set(groups):
            self.problems.add("%s: via %s is not a plain via rule array, which is not read" % (self.path, name))
            return 0, []
        bottom, cut, top = groups["LAYERS"][0]
        cut_x, cut_y = map(self.um, groups["CUTSIZE"][0])
        space_x, space_y = map(self.um, groups["CUTSPACING"][0])
        bottom_x, bottom_y, top_x, top_y = map(self.um, groups["ENCLOSURE"][0])
        rows, columns = (int(value) for value in groups.get("ROWCOL", [["1", "1"]])[0])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        return rows * columns, [(cut, (-half_x, -half_y, half_x, half_y)),
                                (bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                                (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]

    def read_pin(self, name, groups):
        net = self.nets[groups["NET"][0][0]]
        point = (groups.get("PLACED") or groups.get("FIXED") or [None])[0]
        if len(groups.get("PORT", [])) > 1 or not point or point[2] != "N":
            self.problems.add("%s: pin %s has several ports or is not placed north, which is not read" % (self.path, name))
            return
        x, y = self.um(point[0]), self.um(point[1])
        for shape in groups.get("LAYER", []):
            x0, y0, x1, y1 = (self.um(word) for word in shape[1:5])
            net.wires[shape[0]].add((x0 + x, y0 + y, x1 + x, y1 + y), "pin %s" % name)
            net.counts["pin shapes"] += 1

    def read_wiring(self, net, words):
        """The ROUTED and NEW paths of a special net."""
        position = 2
        while words[position] == "(":
            net.connected[words[position + 1]].add(words[position + 2])
            position += 4
        paths, current = [], None
        words = words[position:]
        for index, word in enumerate(words):
            after = words[index + 1] if index + 1 < len(words) else ""
            if word == "+" and after in ("ROUTED", "FIXED", "COVER") or word == "NEW" and current is not None:
                current = []
                paths.append(current)
            elif word == "+" and after == "SHAPE" and current is not None or word == ";":
                continue
            elif word == "+":
                current = None
                if after not in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                    self.problems.add("%s: unread part of the wiring: + %s" % (self.path, after))
            elif current is not None and (current or word not in ("ROUTED", "FIXED", "COVER")):
                current.append(word)
        for path in paths:
            self.read_path(net, path)

    def read_path(self, net, words):
        """layer width [SHAPE kind] points [via]"""
        layer, width = words[0], self.um(words[1])
        points, via = [], None
        position = 2
        while position < len(words):
            if words[position] == "(":
                values = words[position + 1:words.index(")", position)]
                if len(values) != 2:
                    self.problems.add("%s: a point with an extension is not read: %s" % (self.path, " ".join(words)))
                points.append((points[-1][0] if values[0] == "*" else self.um(values[0]),
                               points[-1][1] if values[1] == "*" else self.um(values[1])))
                position += len(values) + 2
            elif words[position] == "SHAPE":
                position += 2
            elif words[position] in self.via_types and position == len(words) - 1:
                via = words[position]
                position += 1
            else:
                self.problems.add("%s: unread word %s in %s" % (self.path, words[position], " ".join(words[:8])))
                return

        # A via: its cut array indexed by layer pair, its metal as wires
        if via:
            number, shapes = self.via_types[via]
            x, y = points[-1]
            for shape_layer, box in shapes:
                moved = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                pair = [pair for pair, cut in self.cuts.items() if cut == shape_layer]
                if pair:
                    net.vias[pair[0]].add(moved, (number, via))
                else:
                    net.wires[shape_layer].add(moved, "via %s" % via)
            net.counts["vias"] += 1
            return

        # A wire, flush at its ends as special wiring is
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                self.problems.add("%s: a diagonal wire on %s is not read" % (self.path, layer))
                continue
            net.wires[layer].add(box, "wire %g" % width)
            net.counts["wires"] += 1
        if len(points) < 2:
            self.problems.add("%s: a wire of one point on %s" % (self.path, layer))

    def cell_pins(self, net, layer, x, y):
        """Supply-pin rectangles of cells under a point."""
        found = []
        for _, (instance, master, cell_x, cell_y, orient) in self.cells.at(x, y):
            width, height, pins = self.masters[master]
            for pin in self.pins_of(net, instance, pins):
                for pin_layer, box in pins[pin]:
                    box = place(box, width, height, cell_x, cell_y, orient)
                    if pin_layer == layer and box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and \
                            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM:
                        found.append((box, "pin %s/%s" % (master, pin)))
        return found

    def wire_width(self, net, layer, x0, y0, x1, y1):
        """Width of the widest shape of the grid under both ends of a wire segment, across the segment."""
        ends = [net.wires[layer].at(x0, y0), net.wires[layer].at(x1, y1)]
        common = set(ends[0]) & set(ends[1])
        if common:
            across = (lambda box: box[3] - box[1]) if y0 == y1 else (lambda box: box[2] - box[0]) if x0 == x1 else narrow
            return max((across(box), item) for box, item in common)

        # A straight run of abutting shapes of one width, as a strap and its extension, is one wire
        if x0 == x1 or y0 == y1:
            vertical = x0 == x1
            low, high = sorted((y0, y1) if vertical else (x0, x1))
            line = (x0, low, x0, high) if vertical else (low, y0, high, y0)
            run = sorted(net.wires[layer].find(line), key=lambda found: found[0][1] if vertical else found[0][0])
            widths = {round(box[2] - box[0] if vertical else box[3] - box[1], 4) for box, _ in run}
            reach = low
            for box, _ in run:
                start, end = (box[1], box[3]) if vertical else (box[0], box[2])
                if start <= reach + TOLERANCE_UM:
                    reach = max(reach, end)
            if run and len(widths) == 1 and reach >= high - TOLERANCE_UM:
                return max((narrow(box), item) for box, item in run)

        # The solver puts a node on each cell's supply pin, off the rail, and chains these nodes
        # along the rail. A segment to such a node stands for the rail that the pin touches, and
        # takes the rail's narrow side; one within the pin alone takes the pin's.
        pins = [self.cell_pins(net, layer, x0, y0), self.cell_pins(net, layer, x1, y1)]
        for end, shapes in zip(ends, pins):
            end += [found for box, _ in shapes for found in net.wires[layer].find(box)]
        common = set(ends[0]) & set(ends[1]) or set(pins[0]) & set(pins[1])
        if common:
            return max((narrow(box), item) for box, item in common)
        return None

    def via_array(self, net, pair, x0, y0, x1, y1):
        """The via array under a via segment, the one of fewest cuts if there are several. The solver
        ties an array to the nearest node of each layer, which can lie a few um off the array, so the
        array is found within the span of the segment's two nodes."""
        found = net.vias[pair].find((min(x0, x1) - TOLERANCE_UM, min(y0, y1) - TOLERANCE_UM,
                                     max(x0, x1) + TOLERANCE_UM, max(y0, y1) + TOLERANCE_UM))
        return min(((number, via), box) for box, (number, via) in found) if found else None


def check_power(ir_folder, report_path, nets, problems):
    """The grid was solved at the workload's power, as the power check gives it."""
    try:
        with open(report_path) as stream:
            watts = json.load(stream)["checks"]["power"]["figures"]["power_mw"]["value"] / 1000
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.add("%s gives no power: %s" % (report_path, error))
        return
    for net in nets:
        solved = re.search(r"^Total power\s*:\s*(\S+)\s*W", read_text("%s/%s.log" % (ir_folder, net), problems), re.M)
        if not solved:
            problems.add("%s/%s.log gives no total power" % (ir_folder, net))
            continue
        print("density: %s was solved at %s W, and the workload's power is %.4g W" % (net, solved.group(1), watts))
        if abs(float(solved.group(1)) - watts) > 0.01 * watts:
            problems.add("%s was solved at %s W, not at the workload's %.4g W" % (net, solved.group(1), watts))


def check_net(path, layout, net, limits, problems):
    """Worst ratio of current to limit on each layer of one net."""
    worst, failed, arrays, unlimited = {}, defaultdict(int), defaultdict(float), set()
    rows = vias = 0

    def fail(kind, text):
        failed[kind] += 1
        if failed[kind] <= 5:
            problems.add(text)

    # A cut layer's figure is taken as mA per cut, as the kit's process specification gives it
    # (SG13G2 process specification, Maximum Current Densities: 0.4 mA a via on Via1 to Via4,
    # 1.4 on TopVia1, 10 on TopVia2), though LEF reads such a figure per um2 of cut.
    def judge(layer, amperes, size, what, place):
        if layer not in limits:
            if amperes > 0:
                unlimited.add(layer)
            return
        ratio = amperes / (limits[layer] * 1e-3 * size)
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, amperes * 1e3, limits[layer] * size, what, place)

    try:
        stream = open(path, newline="")
    except OSError as error:
        problems.add("%s can't be read: %s" % (path, error))
        return worst
    with stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if [" ".join(name.split()[:2]) for name in header] != HEADER:
            problems.add("%s: unexpected header %s" % (path, ",".join(header)))
            return worst
        for line, row in enumerate(reader, 2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
                assert len(row) == 7 and math.isfinite(amperes)
            except (IndexError, ValueError, AssertionError):
                fail("unparsed lines", "%s:%d: unparsed line %s" % (path, line, ",".join(row)))
                continue
            rows += 1
            amperes = abs(amperes) * POWER_FACTOR
            place = "(%.3f %.3f) to (%.3f %.3f)" % (x0, y0, x1, y1)

            # Wire segment: limit per um of the shape's width
            if layer0 == layer1:
                shape = layout.wire_width(net, layer0, x0, y0, x1, y1)
                if shape:
                    judge(layer0, amperes, shape[0], "%.3f um wide (%s)" % shape, place)
                else:
                    fail("segments on no shape", "%s:%d: %s segment %s lies on no shape of the net" % (
                        path, line, layer0, place))
                continue

            # Via segment: the solver gives one for a whole array, two for the widest arrays on SRAM
            # pins, so an array's cuts share the sum of its segments' currents
            pair = (layer0, layer1) if (layer0, layer1) in layout.cuts else (layer1, layer0)
            array = pair in layout.cuts and layout.via_array(net, pair, x0, y0, x1, y1)
            if not array:
                fail("vias on no array", "%s:%d: %s to %s via %s is on no via array of the net" % (
                    path, line, layer0, layer1, place))
                continue
            arrays[(layout.cuts[pair],) + array] += amperes
            vias += 1
    for (layer, (cuts, via), box), amperes in arrays.items():
        centre = "(%.3f %.3f)" % ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        judge(layer, amperes, cuts, "%d cuts (%s)" % (cuts, via), centre)
    for layer in sorted(unlimited):
        problems.add("%s: %s carries current, and the technology LEF gives it no limit" % (path, layer))
    for kind, count in failed.items():
        problems.add("%s: %d %s" % (path, count, kind))
    if not rows:
        problems.add("%s has no segment" % path)
    print("density: read %d segments of %s, %d of them on %d via arrays" % (rows, path, vias, len(arrays)))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Hold the supply grid's currents to the technology's DC limits")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder of the level, with NET.current.csv and NET.log")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--technology", required=True, help="the technology LEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells, macros and hardened blocks")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    problems = Problems()

    layers, limits, cuts = read_technology(args.technology, problems)
    print("density: limits in mA per um of width or per cut: %s" % ", ".join(
        "%s %g" % (name, limits[name]) for name, _ in layers if name in limits))
    check_power(args.ir, args.report, args.nets, problems)
    layout = Layout(args.layout, args.nets, cuts, read_masters(args.lef, problems), problems)

    # Worst segment of each layer and rail
    results = []
    for net in args.nets:
        worst = check_net("%s/%s.current.csv" % (args.ir, net), layout, layout.nets[net], limits, problems)
        results += [(net, layer) + worst[layer] for layer, _ in layers if layer in worst]
    print("density: currents at %.2f times the workload's power" % POWER_FACTOR)
    print("density: %-4s %-10s %6s %10s %9s  %-42s %s" % (
        "rail", "layer", "ratio", "current mA", "limit mA", "shape", "place (um)"))
    for net, layer, ratio, milliamperes, limit, what, place in results:
        print("density: %-4s %-10s %6.3f %10.4f %9.3f  %-42s %s" % (net, layer, ratio, milliamperes, limit, what, place))
        if ratio > 1.0:
            problems.add("%s %s at %s carries %.4f mA, %.3f times its limit of %.3f mA" % (
                net, layer, place, milliamperes, ratio, limit))
    if not results:
        problems.add("no segment was checked")
    print("current density: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
