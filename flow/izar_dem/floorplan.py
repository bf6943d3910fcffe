#!/usr/bin/env python3
"""L-shaped outline of the top and its macro plan, from the synthesized area and the lane's abstract."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan  # noqa: E402
import kit  # noqa: E402


def snap(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def l_shape(x0, y0, x1, y1, notch_x, notch_y):
    """Corners of the bounding box [x0, x1] x [y0, y1] less its part beyond (notch_x, notch_y), anticlockwise."""
    return [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]


def core_l_area(quarter_x, quarter_y, space_x, space_y):
    """Core area of a die of two quarters a side, less its northeast quarter, inset by the margins."""
    width = 2 * quarter_x - 2 * space_x
    height = 2 * quarter_y - 2 * space_y
    return width * height - (quarter_x + space_x) * (quarter_y + space_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True, help="outline variables")
    parser.add_argument("--macros", required=True, help="macro placement commands")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = kit.read_settings(args.settings)
    number = lambda name: float(settings[name])
    print("floorplan: reading", args.netlist)
    cells, scan, flops, sram = floorplan.areas(settings, args.netlist)
    instances = kit.netlist_instances(args.netlist, settings["top"])
    lane_master = settings["lane_master"]
    lane_lef = kit.tcl_list(kit.tcl_list(settings["block_views"])[0])[2]
    sizes = kit.lef_sizes([lane_lef, kit.macro_lef(settings["bank"]), kit.macro_lef(settings["burst_buffer"])])
    lane_w, lane_h = sizes[lane_master]
    bank_w, bank_h = sizes[settings["bank"]]
    buffer_w, buffer_h = sizes[settings["burst_buffer"]]
    lanes = [name for master, name in instances if master == lane_master]

    # Macro instance of a master inside a wrapper, by the wrapper's name
    def inside(wrapper, master):
        found = [name for kind, name in instances if kind == master and (name == wrapper or name.startswith(wrapper + "."))]
        if len(found) != 1:
            raise SystemExit("floorplan: %s holds %d instances of %s" % (wrapper, len(found), master))
        return found[0]

    # Core area: own cells and SRAMs at the target utilization, plus the lane outlines
    util = number("utilization")
    own = cells + scan + sram
    lane_area = len(lanes) * lane_w * lane_h
    needed = own / util + lane_area

    # Die quarter from the area, on the site and row grid
    space_x, space_y = number("core_space_x"), number("core_space_y")
    site, row = number("site_width"), number("row_height")
    quarter = math.sqrt(needed / 3)
    while core_l_area(quarter, quarter, space_x, space_y) < needed:
        quarter += 1.0
    quarter_x, quarter_y = snap_up(quarter, site), snap_up(quarter, row)

    # An arm must hold two lanes side by side, and a lane above its bank strip and channel
    halo, gap, edge = number("sram_halo"), number("lane_gap"), number("lane_edge_space")
    arm_width = 2 * lane_w + gap + 2 * edge + 2 * space_x
    arm_height = (lane_h + edge + bank_h + 2 * halo + number("north_bank_channel") + number("lane_channel")
                  + 2 * space_y)
    fits = quarter_x >= arm_width and quarter_y >= arm_height
    if not fits:
        quarter_x = snap_up(max(quarter_x, arm_width), site)
        quarter_y = snap_up(max(quarter_y, arm_height), row)

    # An outline frozen at RTL freeze stands as long as it holds the arms and keeps the utilization
    # within the tolerance
    if "die_quarter" in settings:
        frozen_x, frozen_y = (float(value) for value in settings["die_quarter"].split())
        measured = own / (core_l_area(frozen_x, frozen_y, space_x, space_y) - lane_area)
        if frozen_x < arm_width or frozen_y < arm_height or abs(measured - util) > number("utilization_tolerance"):
            raise SystemExit("floorplan: the frozen quarter %.2f x %.2f um does not hold the arms or gives a utilization of %.3f"
                             % (frozen_x, frozen_y, measured))
        quarter_x, quarter_y = frozen_x, frozen_y

    die = l_shape(0.0, 0.0, 2 * quarter_x, 2 * quarter_y, quarter_x, quarter_y)
    core = l_shape(space_x, space_y, 2 * quarter_x - space_x, 2 * quarter_y - space_y,
                   quarter_x - space_x, quarter_y - space_y)
    core_area = core_l_area(quarter_x, quarter_y, space_x, space_y)
    utilization = own / (core_area - lane_area)

    # Inner corner of the core, where the arms and the corner quarter meet
    corner_x, corner_y = quarter_x - space_x, quarter_y - space_y
    left, bottom = space_x, space_y
    right, top = 2 * quarter_x - space_x, 2 * quarter_y - space_y
    places = []

    # North arm: banks at its south end with pins down, facing the corner quarter across a channel
    # of their own, and lanes above with ports down
    strip_y = snap(corner_y + halo + number("north_bank_channel"), row)
    strip_north = strip_y
    north_banks = [inside(name, settings["bank"]) for name in kit.tcl_list(settings["north_banks"])]
    bank_x = snap(corner_x - halo - 2 * bank_w - number("bank_gap"), site)
    for index, name in enumerate(north_banks):
        places.append((name, bank_x + index * (bank_w + number("bank_gap")), strip_y, "R0"))
    lane_y = snap(top - edge - lane_h, row)
    lane_x = snap(left + (corner_x - left - 2 * lane_w - gap) / 2, site)
    for index, name in enumerate(inside(name, lane_master) for name in kit.tcl_list(settings["north_lanes"])):
        places.append((name, lane_x + index * (lane_w + gap), lane_y, "R0"))
    north_channel = lane_y - (strip_y + bank_h)

    # East arm: banks along the notch edge with pins down, lanes below with ports up. The strip
    # starts a passage east of the inner corner, the way from the bank channels to the decoder pins.
    strip_y = snap(corner_y - halo - bank_h, row)
    bank_x = snap(corner_x + halo + number("east_passage"), site)
    for index, name in enumerate(inside(name, settings["bank"]) for name in kit.tcl_list(settings["east_banks"])):
        places.append((name, bank_x + index * (bank_w + number("bank_gap")), strip_y, "R0"))
    lane_y = snap(bottom + edge, row)
    lane_x = snap(corner_x + (right - corner_x - 2 * lane_w - gap) / 2, site)
    for index, name in enumerate(inside(name, lane_master) for name in kit.tcl_list(settings["east_lanes"])):
        places.append((name, lane_x + index * (lane_w + gap), lane_y, "MX"))
    east_channel = strip_y - (lane_y + lane_h)

    # Corner quarter: two mirrored bank pairs at the inner corner, each sharing one pin channel
    corner_banks = [inside(name, settings["bank"]) for name in kit.tcl_list(settings["corner_banks"])]
    upper_y = snap(corner_y - halo - bank_h, row)
    lower_y = snap(upper_y - number("bank_channel") - bank_h, row)
    bank_x = snap(corner_x - halo - 2 * bank_w - number("bank_gap"), site)
    for index, name in enumerate(corner_banks):
        column, level = index // 2, index % 2
        places.append((name, bank_x + column * (bank_w + number("bank_gap")),
                       upper_y if level else lower_y, "R0" if level else "MX"))

    # Burst buffers on the west edge, a mirrored pair centred in the height below the banks
    buffers = sorted(name for master, name in instances if master == settings["burst_buffer"])
    pair_height = 2 * buffer_h + number("buffer_channel")
    pair_y = snap(bottom + (lower_y - halo - bottom - pair_height) / 2, row)
    places.append((buffers[0], left, pair_y, "MX"))
    places.append((buffers[1], left, snap(pair_y + buffer_h + number("buffer_channel"), row), "R0"))
    buffer_channel_y = pair_y + buffer_h + number("buffer_channel") / 2

    # Rows west of the north strip and the upper corner banks, from the corner channel up to the
    # north lanes, the north links' way down to the corner quarter
    corridor = (left, lower_y + bank_h + halo, bank_x - halo, snap(top - edge - lane_h, row) - halo)

    # Channels between the lanes' port edges and their strips, from the west edge or the inner corner
    north_rows = (left, strip_north + bank_h + halo, corner_x, snap(top - edge - lane_h, row) - halo)
    east_rows = (corner_x, bottom + edge + lane_h + halo, right, corner_y - bank_h - halo)

    # Rows east of the buffer pair, at the mouth of its pin channel, for the buffers' BIST engines
    mouth_x = left + buffer_w + halo
    mouth = (mouth_x, pair_y, mouth_x + number("buffer_mouth_width"), pair_y + pair_height)

    lines = [
        "standard cells (synthesized)  %10.0f um2" % cells,
        "scan flops in place of %5d  %10.0f um2" % (flops, scan),
        "SRAMs                         %10.0f um2" % sram,
        "lanes, %d of %.2f x %.2f      %10.0f um2" % (len(lanes), lane_w, lane_h, lane_area),
        "target utilization            %10.2f" % util,
        "core area needed              %10.0f um2" % needed,
        "die quarter from the area     %.2f x %.2f um" % (quarter_x, quarter_y),
        "arm needs                     %.2f x %.2f um%s" % (arm_width, arm_height, "" if fits else ", which sets the quarter"),
        "die                           %.2f x %.2f um less its northeast quarter" % (2 * quarter_x, 2 * quarter_y),
        "core area (L)                 %10.0f um2" % core_area,
        "channel, north strip to lanes %10.2f um" % north_channel,
        "channel, corner to north strip %10.2f um" % (strip_north - halo - (corner_y - halo)),
        "channel, east strip to lanes  %10.2f um" % east_channel,
        "utilization at this core      %10.3f" % utilization,
        "north link corridor           %.2f x %.2f um" % (corridor[2] - corridor[0], corridor[3] - corridor[1]),
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print("floorplan:", line)

    flat = lambda points: " ".join("%.2f %.2f" % point for point in points)
    with open(args.tcl, "w") as out:
        out.write("set die_area {%s}\n" % flat(die))
        out.write("set core_area {%s}\n" % flat(core))
        out.write("set die_notch {%.2f %.2f}\n" % (quarter_x, quarter_y))
        out.write("set core_notch {%.2f %.2f}\n" % (corner_x, corner_y))
        out.write("set buffer_channel_y %.2f\n" % buffer_channel_y)
        out.write("set west_corridor_box {%s}\n" % flat([corridor[:2], corridor[2:]]))
        out.write("set buffer_mouth_box {%s}\n" % flat([mouth[:2], mouth[2:]]))
        out.write("set north_channel_box {%s}\n" % flat([north_rows[:2], north_rows[2:]]))
        out.write("set east_channel_box {%s}\n" % flat([east_rows[:2], east_rows[2:]]))
    with open(args.macros, "w") as out:
        for name, x, y, orient in places:
            out.write("place_macro -macro_name {%s} -location {%.2f %.2f} -orientation %s -exact\n" % (name, x, y, orient))
    print("floorplan: %d macros planned" % len(places))


if __name__ == "__main__":
    main()
