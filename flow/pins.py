#!/usr/bin/env python3
"""Pin plan of a level: ports grouped by interface along one edge."""

import argparse
import fnmatch

import kit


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
    ports = kit.netlist_ports(args.netlist, settings["top"])
    groups = kit.tcl_list(settings["pin_groups"])
    pitch = float(settings["pin_pitch"])
    gap = float(settings["pin_group_gap"])
    layer = settings["pin_layer"]

    # Assign each port to the first group that names it
    placed, order = set(), []
    for name, edge, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
        if edge != "south":
            raise SystemExit("pins: a rectangular level takes its pins on the south edge, not %s" % edge)
        members = [p for p in ports if any(fnmatch.fnmatchcase(p[0], pat) for pat in patterns.split())
                   and port_name(p[0], p[2]) not in placed]
        members.sort(key=lambda p: (p[0], -1 if p[2] is None else p[2]))
        placed.update(port_name(p[0], p[2]) for p in members)
        order.append((name, members))
    missing = [port_name(p[0], p[2]) for p in ports if port_name(p[0], p[2]) not in placed]
    if missing:
        raise SystemExit("pins: no group for %s" % " ".join(missing))

    # Centre the groups on the edge, on Metal4 tracks
    span = sum(len(m) for _, m in order) * pitch + gap * (len(order) - 1)
    x = round(((die[2] - span) / 2) / 0.48) * 0.48 + 0.24
    lines = []
    for name, members in order:
        lines.append("# %s" % name)
        for port in members:
            lines.append("place_pin -pin_name {%s} -layer %s -location {%.2f 0.50} -pin_size {0.24 1.00}"
                         % (port_name(port[0], port[2]), layer, x))
            x += pitch
        x = round((x + gap - pitch - 0.24) / 0.48) * 0.48 + 0.24
        print("pins: %-8s %3d ports" % (name, len(members)))
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
