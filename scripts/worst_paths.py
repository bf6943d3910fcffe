#!/usr/bin/env python3
# Worst endpoints of each mode from sign-off's path reports

import argparse
import json
import re
import sys
from pathlib import Path

COUNT = 3
CLOCKED = re.compile(r"clocked by (\S+?)\)?$|check against \S+ clock (\S+?)\)?$")
EDGE = re.compile(r"^\s+[-\d.]+\s+[-\d.]+\s+clock (\S+) \((rise|fall) edge\)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PIN = re.compile(r"^\s+(?:[-\d.]+\s+){2,5}[\^v] (\S+) \((?:\S+)\)$")
CHECK = re.compile(r"^\s+[-\d.]+\s+[-\d.]+\s+(?:library|clock gating) (\w+) time$")


class ReportError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Print the worst endpoints of each mode: setup at the slow corner, "
                                                 "hold at the fast corner, from a level's sign-off output")
    parser.add_argument("folder", help="sign-off output folder of a level, such as build/signoff/izar_dem")
    parser.add_argument("--rst", action="store_true", help="print the entries as a reStructuredText table as well")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Modes and corners that the run timed
    try:
        modes, slow, fast = timed_views(folder)
    except ReportError as error:
        return fail(str(error))
    print("worst_paths: %s, modes %s, setup at %s, hold at %s" % (folder, " ".join(modes), slow, fast))

    # Each mode's path reports
    entries = []
    problems = []
    for mode in modes:
        for check, corner, name, side in (("setup", slow, "setup.rpt", "max"), ("hold", fast, "hold.rpt", "min")):
            path = folder / "timing" / mode / corner / name
            try:
                paths = read_report(path, side)
                worst = worst_endpoints(paths, path)
            except ReportError as error:
                problems.append(str(error))
                continue
            print("worst_paths: %s, %d paths, %d endpoints" % (path, len(paths), len({item["endpoint"] for item in paths})))
            for rank, item in enumerate(worst, 1):
                entries.append(dict(item, mode=mode, check=check, corner=corner, rank=rank))
    if problems:
        for problem in problems:
            print("worst_paths: %s" % problem)
        return fail("%d of %d reports could not be read" % (len(problems), 2 * len(modes)))

    # Entries
    for entry in entries:
        print("worst_paths: %-8s %-5s %d %9.4f ns  %s -> %s  %s  (%s, %s)" % (
            entry["mode"], entry["check"], entry["rank"], entry["slack"], entry["startpoint"], entry["endpoint"],
            clocks(entry), entry["kind"], entry["group"]))
    if args.rst:
        print_table(entries)
    print("worst_paths: %d entries, %d modes" % (len(entries), len(modes)))
    return 0


def timed_views(folder):
    """Modes from the run's own timing items, and its one slow and one fast corner."""
    report = folder / "report.json"
    if not report.is_file():
        raise ReportError("%s is missing" % report)
    try:
        checks = json.loads(report.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise ReportError("%s can't be read (%s)" % (report, error))
    items = [item["name"].split("/") for item in checks.get("slack", {}).get("items", [])]
    views = [(words[1], words[2]) for words in items if len(words) == 3 and words[0] in ("setup", "hold")]
    if not views:
        raise ReportError("%s holds no setup or hold item, so the run did not time the level" % report)
    modes = list(dict.fromkeys(mode for mode, _ in views))
    corners = list(dict.fromkeys(corner for _, corner in views))

    # The kit names its corners by process: slow_..., typ_..., fast_...
    slow = [corner for corner in corners if corner.startswith("slow")]
    fast = [corner for corner in corners if corner.startswith("fast")]
    if len(slow) != 1 or len(fast) != 1:
        raise ReportError("%s times corners %s, not exactly one slow and one fast" % (report, " ".join(corners)))
    return modes, slow[0], fast[0]


def read_report(path, side):
    """Every path of one report: start and end points, clocks, group, check and slack."""
    if not path.is_file():
        raise ReportError("%s is missing" % path)
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError("%s holds no path" % path)
    if sum(1 for line in lines if SLACK.match(line)) != len(starts):
        raise ReportError("%s has %d start points and %d slack lines" % (path, len(starts),
                                                                        sum(1 for line in lines if SLACK.match(line))))
    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        try:
            paths.append(read_path(lines[first:last], side))
        except ReportError as error:
            raise ReportError("%s line %d: %s" % (path, first + 1, error))
    return paths


def read_path(lines, side):
    """One path, from its Startpoint line to the lines after its slack."""
    header = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("Fanout"):
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", lines[index])
        if match:
            header[match.group(1)] = match.group(2).strip()
        elif lines[index].strip().startswith("(") and header:
            key = list(header)[-1]
            header[key] += " " + lines[index].strip()
        elif lines[index].strip():
            raise ReportError("unexpected header line '%s'" % lines[index].strip())
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ReportError("no %s" % key)
    if header["Path Type"] != side:
        raise ReportError("path type %s in a report of %s paths" % (header["Path Type"], side))

    # Arrival and required sections
    body = lines[index:]
    arrival_end = next((number for number, line in enumerate(body) if line.endswith("data arrival time")), None)
    if arrival_end is None:
        raise ReportError("no data arrival time")
    arrival = body[:arrival_end]
    required = body[arrival_end + 1:]
    required_end = next((number for number, line in enumerate(required) if line.endswith("data required time")), None)
    if required_end is None:
        raise ReportError("no data required time")
    required = required[:required_end + 1]
    slack = next((SLACK.match(line) for line in body if SLACK.match(line)), None)
    if slack is None:
        raise ReportError("no slack")

    # Clocks: the path's own clock lines, else the header's
    startpoint, start_note = split_name(header["Startpoint"])
    _, end_note = split_name(header["Endpoint"])
    pin = PIN.match(arrival[-1]) if arrival else None
    if not pin:
        raise ReportError("no end pin before the data arrival time")
    endpoint = pin.group(1)
    launch = clock_of(arrival, start_note, "start point")
    capture = clock_of(required, end_note, "end point")
    if launch is None and "input port" not in start_note:
        raise ReportError("no launch clock for %s" % startpoint)
    bound = next((word for line in required for word in ("max_delay", "min_delay") if line.endswith(" " + word)), None)
    if capture is None and bound is None:
        raise ReportError("no capture clock and no bound for %s" % endpoint)

    # What is checked at the end point
    kind = None
    for line in required:
        match = CHECK.match(line)
        if match:
            kind = match.group(1)
        elif line.endswith("output external delay"):
            kind = "output"
        elif line.endswith("time borrowed from endpoint"):
            kind = "latch"
    if kind is None:
        raise ReportError("no check at %s" % endpoint)
    if bound:
        kind = "%s, %s" % (kind, bound)
    return {"startpoint": startpoint, "endpoint": endpoint, "launch": launch, "capture": capture, "kind": kind,
            "group": header["Path Group"], "slack": float(slack.group(1)), "status": slack.group(2)}


def split_name(text):
    match = re.match(r"^(\S+)\s*(\(.*\))?$", text)
    if not match:
        raise ReportError("can't read '%s'" % text)
    return match.group(1), match.group(2) or ""


def clock_of(section, note, what):
    """Clock and edge from a section's clock line, checked against the header's clock."""
    named = CLOCKED.search(note)
    named = (named.group(1) or named.group(2)) if named else None
    for line in section:
        match = EDGE.match(line)
        if match:
            if named and match.group(1) != named:
                raise ReportError("the %s is clocked by %s, its path by %s" % (what, named, match.group(1)))
            return match.group(1) + (" fall" if match.group(2) == "fall" else "")
    return named


def worst_endpoints(paths, path):
    """The three worst endpoints, worst first.

    The report holds the five worst paths of each group, one an endpoint, so the level's three worst
    endpoints are always among them.
    """
    seen = set()
    for item in paths:
        if (item["group"], item["endpoint"]) in seen:
            raise ReportError("%s lists %s twice in group %s" % (path, item["endpoint"], item["group"]))
        seen.add((item["group"], item["endpoint"]))
    worst = {}
    for item in paths:
        if item["endpoint"] not in worst or item["slack"] < worst[item["endpoint"]]["slack"]:
            worst[item["endpoint"]] = item
    ranked = sorted(worst.values(), key=lambda item: item["slack"])
    if len(ranked) < COUNT:
        raise ReportError("%s has %d endpoints, fewer than %d" % (path, len(ranked), COUNT))
    return ranked[:COUNT]


def clocks(entry):
    return "%s -> %s" % (entry["launch"] or "none", entry["capture"] or "none")


def print_table(entries):
    rows = [("Mode", "Check", "Endpoint", "Startpoint", "Clocks", "Slack (ns)")]
    for entry in entries:
        rows.append((entry["mode"], entry["check"], "``%s``" % entry["endpoint"], "``%s``" % entry["startpoint"],
                     clocks(entry).replace("->", "to"), "%.3f" % entry["slack"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)


def fail(message):
    print("worst_paths: %s" % message)
    print("worst_paths: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
