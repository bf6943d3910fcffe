#!/usr/bin/env python3
"""Supply current at each feed point, from sign-off's static IR analysis"""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

SEARCH_UM = 10.0


def main():
    parser = argparse.ArgumentParser(description="Sum the grid currents at each feed point of sign-off's IR analysis")
    parser.add_argument("--signoff", required=True, help="the level's sign-off configuration, with [power] sources")
    parser.add_argument("--out-folder", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--peak", type=float, default=1.25, help="peak power over the workload's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.signoff, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    report_path = os.path.join(args.out_folder, "report.json")
    for path in [report_path] + [os.path.join(args.out_folder, "ir", "%s.current.csv" % net) for net in sources]:
        if not os.path.isfile(path):
            print("feed_currents: %s is missing; run the level's sign-off first" % path)
            return 1
    if not sources:
        print("feed_currents: %s names no feed points" % args.signoff)
        return 1

    # Workload power and the supply of the typical corner, at which sign-off runs its IR analysis
    report = json.load(open(report_path))
    power_mw = report["figures"]["power_mw"]
    text = " ".join(item["text"] for item in report["checks"]["power"]["items"])
    corner = re.search(r"corner (\w+)", text).group(1)
    volts = float("%s.%s" % re.search(r"_(\d+)p(\d+)V_", corner).groups())
    expected_ma = power_mw / volts
    print("feed_currents: %.2f mW at %s (%.2f V), %.2f mA a rail" % (power_mw, corner, volts, expected_ma))

    rows = []
    problems = []
    for net, points in sorted(sources.items()):
        # Segment currents at each node of the net's grid
        nodes = collections.defaultdict(float)
        with open(os.path.join(args.out_folder, "ir", "%s.current.csv" % net)) as file:
            reader = csv.reader(file)
            next(reader)
            for layer0, x0, y0, layer1, x1, y1, current in reader:
                amps = abs(float(current))
                nodes[(layer0, float(x0), float(y0))] += amps
                nodes[(layer1, float(x1), float(y1))] += amps

        # The node nearest each feed point on its layer carries that feed's current
        total = 0.0
        for layer, x, y in points:
            near = [(math.hypot(nx - x, ny - y), (nl, nx, ny)) for (nl, nx, ny) in nodes if nl == layer and
                    abs(nx - x) <= SEARCH_UM and abs(ny - y) <= SEARCH_UM]
            if not near:
                problems.append("%s has no grid node within %.0f um of (%.2f, %.2f) on %s" % (net, SEARCH_UM, x, y, layer))
                continue
            node = min(near)[1]
            milliamps = 1000.0 * nodes[node]
            total += milliamps
            rows.append((net, layer, x, y, milliamps, milliamps * args.peak))
        print("feed_currents: %s %.2f mA over %d feeds, %.2f mA expected" % (net, total, len(points), expected_ma))
        if abs(total - expected_ma) > 0.02 * expected_ma:
            problems.append("%s feeds sum to %.2f mA, not the %.2f mA of the workload" % (net, total, expected_ma))

    with open(args.out, "w") as file:
        file.write("# Current at each feed point: sign-off's static IR analysis at the workload's %.2f mW (%s), and at %.2f times it\n" % (
            power_mw, corner, args.peak))
        file.write("net\tlayer\tx_um\ty_um\tworkload_ma\tpeak_ma\n")
        for net, layer, x, y, workload, peak in rows:
            file.write("%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\n" % (net, layer, x, y, workload, peak))
    for net, layer, x, y, workload, peak in rows:
        print("feed_currents: %s (%.2f, %.2f) %.2f mA, %.2f mA at peak" % (net, x, y, workload, peak))
    for problem in problems:
        print("feed_currents: %s" % problem)
    print("feed_currents: wrote %s" % args.out)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
