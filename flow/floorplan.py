#!/usr/bin/env python3
"""Outline of a level from its synthesized area and its settings."""

import argparse
import math
import re

import kit

SCAN_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def areas(settings, netlist):
    """Standard-cell area with scan flops in place, and SRAM area, in square microns."""
    macros = kit.tcl_list(settings["macros"])
    sizes = kit.lef_sizes([kit.cell_lef()] + [kit.macro_lef(name) for name in macros])
    exclude = kit.tcl_list(settings.get("scan_exclude", ""))
    cells = scan = sram = 0.0
    flops = 0
    for master, name in kit.netlist_instances(netlist, settings["top"]):
        width, height = sizes.get(master, (0.0, 0.0))
        if master in macros:
            sram += width * height
            continue
        if master in SCAN_TWINS and not any(re.fullmatch(p.replace("*", ".*"), name) for p in exclude):
            twin = sizes[SCAN_TWINS[master]]
            scan += twin[0] * twin[1] - width * height
            flops += 1
        cells += width * height
    return cells, scan, flops, sram


def lane_outline(settings, cells, scan, sram):
    """A rectangle of the settings' width, tall enough for the target utilization."""
    util = float(settings["utilization"])
    width = float(settings["core_width"])
    row = float(settings["row_height"])
    core_area = (cells + scan + sram) / util
    height = snap_up(core_area / width, row)

    # An outline frozen at RTL freeze stands as long as it holds the cells within the tolerance
    if "core_height" in settings:
        frozen = float(settings["core_height"])
        tolerance = float(settings["utilization_tolerance"])
        measured = (cells + scan + sram) / (width * frozen)
        if abs(measured - util) > tolerance:
            raise SystemExit("floorplan: the frozen core height %.2f um gives a utilization of %.3f, %.3f from the target %.2f"
                             % (frozen, measured, measured - util, util))
        height = frozen
    space_x = float(settings["core_space_x"])
    space_y = float(settings["core_space_y"])
    die = (0.0, 0.0, width + 2 * space_x, height + 2 * space_y)
    core = (space_x, space_y, space_x + width, space_y + height)
    return die, core, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = kit.read_settings(args.settings)
    print("floorplan: reading", args.netlist)
    cells, scan, flops, sram = areas(settings, args.netlist)
    die, core, core_area = lane_outline(settings, cells, scan, sram)
    util = (cells + scan + sram) / ((core[2] - core[0]) * (core[3] - core[1]))

    lines = [
        "standard cells (synthesized)  %10.0f um2" % cells,
        "scan flops in place of %5d  %10.0f um2" % (flops, scan),
        "SRAMs                         %10.0f um2" % sram,
        "target utilization            %10.2f" % float(settings["utilization"]),
        "core area needed              %10.0f um2" % core_area,
        "core                          %.2f x %.2f um" % (core[2] - core[0], core[3] - core[1]),
        "die                           %.2f x %.2f um" % (die[2], die[3]),
        "utilization at this core      %10.3f" % util,
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print("floorplan:", line)
    with open(args.tcl, "w") as out:
        out.write("set die_area {%s}\n" % " ".join("%.2f" % v for v in die))
        out.write("set core_area {%s}\n" % " ".join("%.2f" % v for v in core))


if __name__ == "__main__":
    main()
