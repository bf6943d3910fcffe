# Spare cell plan on a routed level

import argparse
import collections
import math
import re
import sys

import kit


def parse_arguments():
    parser = argparse.ArgumentParser(description="Place spare cells and their ties by query on a routed level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF and the LEFs of the level's macros")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def read_lef_cells(paths):
    """Size, class and input pins of every macro in the LEF files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            inputs = [pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M)
                      if re.search(r"DIRECTION\s+INPUT", pin_body) and not re.search(r"USE\s+(POWER|GROUND)", pin_body)]
            cells[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                     "class": kind.group(1) if kind else "", "inputs": inputs}
    return cells


def read_def(path):
    """Units, rows, placement blockages and placed components of a DEF."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if section:
        for box in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(0)):
            blockages.append(tuple(float(value) / units for value in box))
    components = []
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if not components or not rows:
        raise RuntimeError("%s has no placed components or no rows" % path)
    return rows, blockages, components


def module_of(name):
    return re.split(r"[.\[]", name, maxsplit=1)[0]


def read_wiring(path, layers):
    """Supply shapes and vias by net, and the boxes of signal wires and vias on the given layers."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    supply = collections.defaultdict(list)
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        via = re.search(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (via\d+_\d+_(\d+)_(\d+)\S*)", line)
        if wire:
            layer, width, x0, y0, x1, y1 = wire.groups()
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            half = float(width) / 2
            box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                   max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
            supply[net].append((layer, tuple(value / units for value in box), None))
        elif via:
            layer, x, y, name, width, height = via.groups()
            x, y, width, height = float(x), float(y), float(width), float(height)
            box = ((x - width / 2) / units, (y - height / 2) / units, (x + width / 2) / units, (y + height / 2) / units)
            supply[net].append(("via", box, name))
    signal = []
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    for statement in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d* ]+\))+)( \S+)?", section):
        layer, points, via = statement.groups()
        coordinates = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
            previous = coordinates[-1] if coordinates else (None, None)
            coordinates.append((previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units))
        xs = [c[0] for c in coordinates]
        ys = [c[1] for c in coordinates]
        if layer in layers or (via and any(via.strip().startswith(name) for name in layers.values())):
            signal.append((min(xs), min(ys), max(xs), max(ys)))
    return supply, signal


def overlaps(box, other, margin):
    return not (box[2] + margin <= other[0] or other[2] + margin <= box[0] or box[3] + margin <= other[1] or other[3] + margin <= box[1])


def main():
    args = parse_arguments()
    settings = kit.read_settings(args.settings)
    cells = read_lef_cells(args.lef)
    rows, blockages, components = read_def(args.def_file)
    prefix = settings["spare_prefix"]
    masters = dict(zip(*[iter(kit.tcl_list(settings["spare_masters"]))] * 2))
    cluster = dict(zip(*[iter(kit.tcl_list(settings["spare_cluster"]))] * 2))
    pool_cells = dict(zip(*[iter(kit.tcl_list(settings.get("spare_pool_cells", "")))] * 2))
    pools = dict(zip(*[iter(kit.tcl_list(settings.get("spare_pools", "")))] * 2))
    fanout = int(settings["spare_tie_fanout"])
    clearance = float(settings["spare_clearance"])
    halo = float(settings["sram_halo"])
    fills = kit.tcl_list(settings["fill_cells"])
    for kind, master in masters.items():
        if master not in cells:
            raise RuntimeError("no LEF view of %s (%s)" % (master, kind))

    # Released standard cells, macros and the keep-out round each macro
    standard = [c for c in components if cells.get(c[1], {}).get("class") == "CORE" and c[1] not in fills]
    spares_before = [c for c in standard if c[0].startswith(prefix)]
    if spares_before:
        raise RuntimeError("the start layout holds %d cells named %s*" % (len(spares_before), prefix))
    keepouts = list(blockages)
    outlines = []
    for name, master, x, y, orient in components:
        if cells.get(master, {}).get("class") == "BLOCK":
            width, height = cells[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((x, y, x + width, y + height))
            margin = halo + clearance
            keepouts.append((x - margin, y - margin, x + width + margin, y + height + margin))
    print("spares: %d released standard cells, %d macros, %d keep-outs" % (
        len(standard), sum(cells.get(c[1], {}).get("class") == "BLOCK" for c in components), len(keepouts)))

    # Released cells and registers binned for density and labels
    bin_size = 10.0
    density = collections.Counter()
    labels = collections.defaultdict(collections.Counter)
    for name, master, x, y, orient in standard:
        key = (int(x // bin_size), int(y // bin_size))
        density[key] += 1
        if master.startswith(("sg13g2_sdf", "sg13g2_dfr")):
            labels[key][module_of(name)] += 1

    def window(x, y, half):
        low_x, high_x = int((x - half) // bin_size), int((x + half) // bin_size)
        low_y, high_y = int((y - half) // bin_size), int((y + half) // bin_size)
        count, names = 0, collections.Counter()
        for bin_x in range(low_x, high_x + 1):
            for bin_y in range(low_y, high_y + 1):
                count += density.get((bin_x, bin_y), 0)
                names.update(labels.get((bin_x, bin_y), {}))
        return count, names

    row_height = float(settings["row_height"])
    row_spans = collections.defaultdict(list)
    for row_x, row_y, count, step in rows:
        row_spans[round(row_y / row_height)].append((row_x, row_x + count * step))

    def on_row(x, y):
        return any(low <= x <= high for low, high in row_spans.get(math.floor(y / row_height), []))

    def free(x, y):
        return on_row(x, y) and not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keepouts)

    # Cells of a cluster and of a pool, in the order they are laid out
    def expand(counts):
        order = []
        remaining = {kind: int(count) for kind, count in counts.items()}
        while any(remaining.values()):
            for kind in counts:
                if remaining[kind]:
                    order.append(kind)
                    remaining[kind] -= 1
        return order

    cluster_kinds = expand(cluster)
    pool_kinds = expand(pool_cells)
    ties_per = lambda kinds: (math.ceil(sum(1 for k in kinds if "RESET_B" in cells[masters[k]]["inputs"]) / fanout)
                              + math.ceil(sum(len(cells[masters[k]]["inputs"]) - ("RESET_B" in cells[masters[k]]["inputs"])
                                              for k in kinds) / fanout))
    cluster_size = len(cluster_kinds) + ties_per(cluster_kinds)
    pool_size = len(pool_kinds) + ties_per(pool_kinds) if pools else 0
    target = float(settings["spare_share"]) * len(standard)
    grid_count = max(0, round((target - pool_size * len(pools)) / cluster_size))
    print("spares: %.0f cells at a share of %s; %d pools of %d cells and %d grid clusters of %d cells" % (
        target, settings["spare_share"], len(pools), pool_size, grid_count, cluster_size))

    # Pool centres: the median place of each pool's registers
    centres = []
    for pool, pattern in pools.items():
        places = [(x, y) for name, master, x, y, orient in standard if re.match(pattern, name)]
        if len(places) < 8:
            raise RuntimeError("pool %s: only %d registers match %s" % (pool, len(places), pattern))
        xs, ys = sorted(p[0] for p in places), sorted(p[1] for p in places)
        centres.append((pool, xs[len(xs) // 2], ys[len(ys) // 2], pool_kinds, "pool beside %s" % pattern))

    # Grid: the pitch whose free, populated points come nearest the cluster count
    xs = [c[2] for c in standard]
    ys = [c[3] for c in standard]
    box = (min(xs), min(ys), max(xs), max(ys))

    def grid_points(pitch):
        points = []
        columns = int((box[2] - box[0]) // pitch) + 1
        lines = int((box[3] - box[1]) // pitch) + 1
        offset_x = box[0] + ((box[2] - box[0]) - (columns - 1) * pitch) / 2
        offset_y = box[1] + ((box[3] - box[1]) - (lines - 1) * pitch) / 2
        for line in range(lines):
            for column in range(columns):
                x, y = offset_x + column * pitch, offset_y + line * pitch
                if not free(x, y):
                    continue
                count, names = window(x, y, min(pitch / 2, 30.0))
                if sum(names.values()) < int(settings["spare_grid_min_registers"]):
                    continue
                if any(math.hypot(x - cx, y - cy) < pitch / 2 for _, cx, cy, _, _ in centres):
                    continue
                points.append((x, y, names.most_common(1)[0][0], count))
        return points

    # The widest pitch that gives enough points, less the points with the fewest cells round them
    pitch = None
    if grid_count:
        area = (box[2] - box[0]) * (box[3] - box[1])
        pitch = math.floor(math.sqrt(area / grid_count))
        while pitch > 10 and len(grid_points(pitch)) < grid_count:
            pitch -= 1
        points = grid_points(pitch)
        if len(points) < grid_count:
            raise RuntimeError("no pitch gives %d grid points" % grid_count)
        points = sorted(sorted(points, key=lambda point: -point[3])[:grid_count], key=lambda point: (point[1], point[0]))
        print("spares: grid pitch %d um, %d points" % (pitch, len(points)))
        for index, (x, y, label, count) in enumerate(points):
            centres.append(("g%02d" % index, x, y, cluster_kinds, "grid in %s" % label))

    # Cells of each pool or grid point on a serpentine lattice round its centre, then ties beside
    # their loads, each tie driving at most the fanout limit
    lattice = float(settings["spare_lattice"])
    lines = ["# Spare cells and ties, written by flow/spares.py"]
    table = []
    totals = collections.Counter()
    for pool, cx, cy, kinds, where in centres:
        side = math.ceil(math.sqrt(len(kinds)))
        spots = []
        for row in range(side):
            columns = range(side) if row % 2 == 0 else reversed(range(side))
            for column in columns:
                spots.append((cx + (column - (side - 1) / 2) * lattice, cy + (row - (side - 1) / 2) * lattice))
        counters = collections.Counter()
        loads = {"hi": [], "lo": []}
        for kind, (x, y) in zip(kinds, spots):
            name = "%s%s_%s_%d" % (prefix, pool, kind, counters[kind])
            counters[kind] += 1
            lines.append("spare_cell %s %s %.2f %.2f %s" % (name, masters[kind], x, y, pool))
            for pin in cells[masters[kind]]["inputs"]:
                loads["hi" if pin == "RESET_B" else "lo"].append((name, pin, x, y))
        for level, pins in loads.items():
            tie_kind = "tie" + level
            for start in range(0, len(pins), fanout):
                group = pins[start:start + fanout]
                tie = "%s%s_%s_%d" % (prefix, pool, tie_kind, counters[tie_kind])
                net = "%s%s_%s_%d" % (prefix, pool, level, counters[tie_kind])
                counters[tie_kind] += 1
                x = sum(p[2] for p in group) / len(group)
                y = sum(p[3] for p in group) / len(group)
                lines.append("spare_cell %s %s %.2f %.2f %s" % (tie, masters[tie_kind], x, y, pool))
                lines.append("spare_tie %s %s %s" % (tie, net, " ".join("%s/%s" % (p[0], p[1]) for p in group)))
        totals.update(counters)
        table.append((pool, where, cx, cy, counters))

    # Straps that end short of their net's mesh, joined to the nearest mesh wire beyond their end
    # where the way holds no other net's metal and no macro
    joins = []
    if settings.get("spare_join_nets"):
        strap_layer, mesh_layer = kit.tcl_list(settings["spare_join_layers"])
        space = float(settings["spare_join_space"])
        supply, signal = read_wiring(args.def_file, {strap_layer: settings["spare_join_signal_via"]})
        blocked = outlines + signal
        for net in kit.tcl_list(settings["spare_join_nets"]):
            others = [box for other, shapes in supply.items() if other != net for layer, box, via in shapes
                      if layer in (strap_layer, "via")]
            straps = [box for layer, box, via in supply[net] if layer == strap_layer and box[3] - box[1] > box[2] - box[0]]
            mesh = [box for layer, box, via in supply[net] if layer == mesh_layer]
            vias = [(box, via) for layer, box, via in supply[net] if layer == "via" and via.startswith(settings["spare_join_via_prefix"])]
            if not vias:
                raise RuntimeError("%s has no %s via to copy" % (net, settings["spare_join_via_prefix"]))
            via_name = vias[0][1]
            for x0, y0, x1, y1 in straps:
                across = [m for m in mesh if m[0] <= x0 and m[2] >= x1]
                for end, candidates in (("bottom", [m for m in across if m[3] < y0]), ("top", [m for m in across if m[1] > y1])):
                    if not candidates:
                        continue
                    wire = max(candidates, key=lambda m: m[3]) if end == "bottom" else min(candidates, key=lambda m: m[1])
                    box = (x0, wire[1], x1, y0) if end == "bottom" else (x0, y1, x1, wire[3])
                    gap = box[3] - box[1] - (wire[3] - wire[1])
                    if gap > float(settings["spare_join_max_gap"]):
                        continue
                    if any(overlaps(box, other, space) for other in blocked + others):
                        continue
                    via_y = (wire[1] + wire[3]) / 2
                    joins.append((net, strap_layer, box, via_name, (x0 + x1) / 2, via_y, end, gap))
                    lines.append("spare_strap %s %s %.3f %.3f %.3f %.3f %s %.3f %.3f" % (
                        net, strap_layer, box[0], box[1], box[2], box[3], via_name, (x0 + x1) / 2, via_y))
                    print("spares: %s %s strap at x %.2f joined at its %s end to the %s wire at y %.2f, %.2f um" % (
                        net, strap_layer, (x0 + x1) / 2, end, mesh_layer, via_y, gap))
        print("spares: %d straps joined to their mesh" % len(joins))

    # Plan report
    count = sum(totals.values())
    with open(args.report, "w") as report:
        report.write("spare plan of %s\n" % args.def_file)
        report.write("released standard cells %d, spare and tie cells %d (%.2f%%)\n" % (
            len(standard), count, 100.0 * count / len(standard)))
        if pitch:
            report.write("grid pitch %d um, %d points\n" % (pitch, grid_count))
        kinds = sorted(totals)
        report.write("%-5s %-28s %9s %9s %s\n" % ("pool", "place", "x", "y", " ".join("%6s" % k for k in kinds)))
        for pool, where, x, y, counters in table:
            report.write("%-5s %-28s %9.2f %9.2f %s\n" % (pool, where, x, y, " ".join("%6d" % counters[k] for k in kinds)))
        report.write("%-5s %-28s %9s %9s %s\n" % ("all", "", "", "", " ".join("%6d" % totals[k] for k in kinds)))
        for net, layer, box, via, x, y, end, gap in joins:
            report.write("join %s %s strap at x %.2f, %s end, %.2f um to the mesh wire at y %.2f\n" % (net, layer, x, end, gap, y))
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("spares: %d spare and tie cells (%.2f%% of the released standard cells) in %d pools and grid points" % (
        count, 100.0 * count / len(standard), len(table)))
    print("saved %s and %s" % (args.tcl, args.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
