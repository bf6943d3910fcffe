#!/usr/bin/env python3
"""Flattened constraints of one mode, for the hand-off"""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\S+)\]")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(.+?)\}\]")
VIEW_DROPPED = re.compile(r"^\s*(set_driving_cell|set_timing_derate)\b")


def reference_pins(path):
    """Register clock pin that each clock's port delays count from, as sign-off's timing read them."""
    pins = {}
    with open(path) as file:
        for line in file:
            match = REFERENCE.search(line)
            if not match:
                continue
            clock, pin = match.groups()
            if pins.setdefault(clock, pin) != pin:
                raise SystemExit("flatten_sdc: %s names two reference pins for %s" % (path, clock))
    return pins


def inline(path, root, pins, lines, seen, unresolved):
    """Append the lines of a constraint file with every project file that it sources put in place."""
    if path in seen:
        raise SystemExit("flatten_sdc: %s sources itself" % path)
    if not os.path.isfile(os.path.join(root, path)):
        raise SystemExit("flatten_sdc: %s is missing" % path)
    lines.append("# ---- %s" % path)
    with open(os.path.join(root, path)) as file:
        for line in file.read().splitlines():
            match = SOURCE.match(line)
            if match and not os.path.isabs(match.group(1)):
                inline(match.group(1), root, pins, lines, seen | {path}, unresolved)
                lines.append("# ---- %s, continued" % path)
                continue
            if match:
                # Leave out the sign-off helper, and write in the registers that it chose below
                lines.append("# registers that sign-off took at the slow corner, near each clock's mean arrival")
                continue
            for clock in ARRIVAL.findall(line):
                if clock in pins:
                    words = "[list -clock %s -reference_pin [get_pins {%s}]]" % (clock, pins[clock])
                else:
                    words = "[list -clock %s]" % clock
                    unresolved.add(clock)
                line = line.replace("[at_mean_arrival %s]" % clock, words)
            lines.append(line)


def main():
    parser = argparse.ArgumentParser(description="Write one mode's constraints as one file, sourced files inlined")
    parser.add_argument("--sdc", required=True, help="the mode's constraint file, relative to the project root")
    parser.add_argument("--effective", required=True, help="sign-off's effective.sdc of this mode at the slow corner")
    parser.add_argument("--out", required=True, help="flattened constraints")
    parser.add_argument("--view", help="also write a copy without driving cells and derates, for the timing views")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    # Reference pins from sign-off's timing of this mode
    if not os.path.isfile(args.effective):
        print("flatten_sdc: %s is missing; run the sign-off of this level first" % args.effective)
        return 1
    pins = reference_pins(args.effective)

    # Every sourced file in place
    lines = []
    unresolved = set()
    inline(args.sdc, args.root, pins, lines, set(), unresolved)
    header = [
        "# %s, flattened" % os.path.basename(args.out),
        "# From %s with each sourced file in place. Port delays count from the register clock pin that" % args.sdc,
        "# sign-off's timing took at the slow corner, one near the mean arrival of each clock.",
        "",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(header + lines) + "\n")
    print("handoff: wrote %s (%d lines, reference pins for %s)" % (args.out, len(lines), " ".join(sorted(pins)) or "no clock"))
    if unresolved:
        print("handoff: no port delay of %s in this mode at sign-off, so it stays without a reference pin" % " ".join(sorted(unresolved)))

    # Copy for the timing views
    if args.view:
        dropped = 0
        with open(args.view, "w") as file:
            for line in header + lines:
                if VIEW_DROPPED.match(line):
                    dropped += 1
                    continue
                file.write(line + "\n")
        print("handoff: wrote %s without %d driving-cell and derate lines" % (args.view, dropped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
