#!/usr/bin/env python3
# Hold buffer share of cell area

import argparse
import fnmatch
import re
import sys

LIMIT_PCT = 10.0


def main():
    parser = argparse.ArgumentParser(description="Hold buffers under the specification's share of standard-cell area")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files")
    # The router names the buffers of its hold repair hold1, hold2 and so on
    parser.add_argument("--pattern", default="hold*", help="names of the buffers that hold repair inserts")
    args = parser.parse_args()
    problems = []

    # Cell sizes and classes
    masters = {}
    for path in args.lef:
        masters.update(read_lef(path))
    print("hold: %d masters from %d LEF files" % (len(masters), len(args.lef)))

    # Components of the layout
    units, components = read_def(args.def_file)
    print("hold: %d components in %s" % (len(components), args.def_file))
    if not components:
        problems.append("%s has no components" % args.def_file)

    # Standard-cell area, fillers and macros aside
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    delay_cells = 0
    unknown = set()
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind != "CORE" or re.search(r"fill|decap", master):
            continue
        cell_area += area
        if fnmatch.fnmatchcase(name.split("/")[-1], args.pattern):
            hold_area += area
            hold_count += 1
        elif master.startswith("sg13g2_dlygate"):
            delay_cells += 1
    if unknown:
        problems.append("no LEF size for %s" % " ".join(sorted(unknown)))
    if delay_cells:
        print("hold: note: %d delay cells are not named %s; they are not counted" % (delay_cells, args.pattern))

    # Share
    share = 100.0 * hold_area / cell_area if cell_area else float("nan")
    print("hold: %d hold buffers (%s), %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" % (
        hold_count, args.pattern, hold_area, cell_area, share, LIMIT_PCT))
    if not cell_area:
        problems.append("no standard-cell area was found")
    elif share >= LIMIT_PCT:
        problems.append("hold buffers take %.2f%% of the cell area, not under %.1f%%" % (share, LIMIT_PCT))

    for problem in problems:
        print("hold: %s" % problem)
    print("hold share: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def read_lef(path):
    """Masters as name: (class, area in um2)."""
    masters = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bCLASS\s+(\w+)(\s+SPACER)?", body)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if kind and size:
            masters[name] = ("SPACER" if kind.group(2) else kind.group(1), float(size.group(1)) * float(size.group(2)))
    return masters


def read_def(path):
    """Database units per micron and the components as (name, master)."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    components = []
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) >= 3 and words[0] == "-":
                components.append((words[1].replace("\\", ""), words[2]))
    return int(units.group(1)) if units else None, components


if __name__ == "__main__":
    sys.exit(main())
