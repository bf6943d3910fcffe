#!/usr/bin/env python3
"""Pin plan of the L-shaped top: each interface on its edge, beside the logic that serves it."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import kit  # noqa: E402

# Metal4 tracks along horizontal edges, Metal3 tracks along vertical ones
TRACK = {"x": (0.48, 0.24), "y": (0.42, 0.21)}


def on_track(value, axis):
    pitch, offset = TRACK[axis]
    return round((value - offset) / pitch) * pitch + offset


def port_name(name, bit):
    return name if bit is None else "%s[%d]" % (name, bit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = kit.read_settings(args.settings)
    outline = kit.read_settings(args.outline)
    die = [float(v) for v in outline["die_area"].split()]
    width, height = max(die[0::2]), max(die[1::2])
    notch_x, notch_y = (float(v) for v in outline["die_notch"].split())
    ports = kit.netlist_ports(args.netlist, settings["top"])
    groups = kit.tcl_list(settings["pin_groups"])
    pitch = float(settings["pin_pitch"])
    gap = float(settings["pin_group_gap"])
    inset = float(settings["notch_pin_inset"])

    # Assign each port to the first group that names it
    placed, by_edge = set(), {}
    for name, edge, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
        members = [p for p in ports if any(fnmatch.fnmatchcase(p[0], pat) for pat in patterns.split())
                   and port_name(p[0], p[2]) not in placed]
        members.sort(key=lambda p: (p[0], -1 if p[2] is None else p[2]))
        placed.update(port_name(p[0], p[2]) for p in members)
        by_edge.setdefault(edge, []).append((name, [port_name(*p[0::2]) for p in members]))
        print("pins: %-12s %3d ports, %s edge" % (name, len(members), edge))
    missing = [port_name(p[0], p[2]) for p in ports if port_name(p[0], p[2]) not in placed]
    if missing:
        raise SystemExit("pins: no group for %s" % " ".join(missing))

    # Run of positions for groups along an edge, centred on a point, on the edge's tracks
    def spread(edge_groups, centre, axis, low, high):
        span = sum(len(m) for _, m in edge_groups) * pitch + gap * (len(edge_groups) - 1)
        start = min(max(centre - span / 2, low), high - span)
        positions, value = [], start
        for name, members in edge_groups:
            run = []
            for _ in members:
                run.append(on_track(value, axis))
                value += pitch
            positions.append((name, members, run))
            value += gap - pitch
        return positions

    lines = []

    def emit(name, members, run, layer, fixed, axis):
        lines.append("# %s" % name)
        for port, value in zip(members, run):
            x, y = (value, fixed) if axis == "x" else (fixed, value)
            size = "0.24 1.00" if axis == "x" else "1.00 0.24"
            lines.append("place_pin -pin_name {%s} -layer %s -location {%.2f %.2f} -pin_size {%s}" % (port, layer, x, y, size))

    # South edge of the corner quarter: AXI, clocks, TAP and scan, centred under it
    for name, members, run in spread(by_edge.get("south", []), notch_x / 2, "x", 20.0, notch_x - 20.0):
        emit(name, members, run, "Metal4", 0.50, "x")

    # West edge beside the burst buffers' pin channel
    centre = float(outline["buffer_channel_y"])
    for name, members, run in spread(by_edge.get("west", []), centre, "y", 20.0, notch_y - 20.0):
        emit(name, members, run, "Metal3", 0.50, "y")

    # Notch edges beside the inner corner: the first half on the east arm's north edge, the rest on
    # the north arm's east edge, each run starting near the corner. The router takes the notch for
    # an obstruction and reports a pin that touches it as a short, so these pins stand back from it.
    for name, members in by_edge.get("notch", []):
        half = (len(members) + 1) // 2
        low, high = members[:half], members[half:]
        start = notch_x + gap
        emit(name + " on the east arm", low, [on_track(start + i * pitch, "x") for i in range(len(low))],
             "Metal4", notch_y - 0.50 - inset, "x")
        start = notch_y + gap
        emit(name + " on the north arm", high, [on_track(start + i * pitch, "y") for i in range(len(high))],
             "Metal3", notch_x - 0.50 - inset, "y")

    unknown = set(by_edge) - {"south", "west", "notch"}
    if unknown:
        raise SystemExit("pins: no rule for the edges %s" % " ".join(sorted(unknown)))
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("pins: die %.2f x %.2f, notch at %.2f %.2f" % (width, height, notch_x, notch_y))


if __name__ == "__main__":
    main()
