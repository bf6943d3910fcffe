#!/usr/bin/env python3
# Static IR-drop budget across levels

import argparse
import json
import re
import sys

# The specification's limit is 2% per rail at 1.25 times the peak workload's power. Static drop
# scales with power, so at the workload's power the rail gets 2 / 1.25 = 1.6%, shared out as
# 0.6% for the lane and 1.0% for the top, because their drops add.
RAIL_LIMIT_PCT = 2.0
POWER_FACTOR = 1.25
SHARES_PCT = {"eq_lane": 0.6, "izar_dem": 1.0}


def main():
    parser = argparse.ArgumentParser(description="Hold the lane's and the top's static IR drop to their shares")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--lane-level", default="eq_lane",
                        help="the level that the lane's report must be of, such as eq_lane_eco1 for release 1.3")
    parser.add_argument("--top-level", default="izar_dem",
                        help="the level that the top's report must be of, such as izar_dem_eco1 for release 1.2")
    args = parser.parse_args()
    problems = []
    print("ir: the rail limit is %.2f%% at %.2f times the workload's power, %.2f%% at the workload's power" % (
        RAIL_LIMIT_PCT, POWER_FACTOR, RAIL_LIMIT_PCT / POWER_FACTOR))
    print("ir: shares at the workload's power: lane %.2f%% + top %.2f%% = %.2f%%" % (
        SHARES_PCT["eq_lane"], SHARES_PCT["izar_dem"], sum(SHARES_PCT.values())))

    # Drop per net at each level
    drops = {}
    for level, path, name in (("eq_lane", args.lane, args.lane_level), ("izar_dem", args.top, args.top_level)):
        drops[level] = read_drops(path, name, problems)
        for net, value in sorted(drops[level].items()):
            share = SHARES_PCT[level]
            verdict = "within" if value <= share else "over"
            print("ir: %s %s drops %.4f%% at the workload's power, %s its share of %.2f%%" % (level, net, value, verdict, share))
            if value > share:
                problems.append("%s %s drops %.4f%%, over its share of %.2f%%" % (level, net, value, share))

    # Each rail: both levels' drops added and scaled to the peak power
    rails = sorted(set(drops["eq_lane"]) | set(drops["izar_dem"]))
    for rail in rails:
        if rail not in drops["eq_lane"] or rail not in drops["izar_dem"]:
            problems.append("the rail %s is reported at one level only" % rail)
            continue
        lane, top = drops["eq_lane"][rail], drops["izar_dem"][rail]
        total = (lane + top) * POWER_FACTOR
        print("ir: %s (%.4f + %.4f) x %.2f = %.4f%%, limit %.2f%%" % (rail, lane, top, POWER_FACTOR, total, RAIL_LIMIT_PCT))
        if total > RAIL_LIMIT_PCT:
            problems.append("%s drops %.4f%% at %.2f times the workload's power, over %.2f%%" % (rail, total, POWER_FACTOR, RAIL_LIMIT_PCT))
    if not rails:
        problems.append("no rail was read")

    for problem in problems:
        print("ir: %s" % problem)
    print("ir share: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def read_drops(path, level, problems):
    """Drop in percent per supply net from the ir check of a sign-off report; a missing field is a problem."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        problems.append("%s can't be read: %s" % (path, error))
        return {}
    print("ir: reading %s (%s, verdict %s)" % (path, report.get("name"), report.get("verdict")))
    if report.get("name") != level:
        problems.append("%s is the report of %s, not of %s" % (path, report.get("name"), level))
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        problems.append("%s has no ir check with items" % path)
        return {}
    drops = {}
    for item in items:
        name = item.get("name", "")
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not name.startswith("drop/"):
            continue
        if not match:
            problems.append("%s: %s has no measured drop (%s)" % (path, name, item.get("text")))
            continue
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        problems.append("%s has no drop per net" % path)
    return drops


if __name__ == "__main__":
    sys.exit(main())
