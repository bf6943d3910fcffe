#!/usr/bin/env python3
"""Slack by the hand-off constraints against sign-off's"""

import argparse
import json
import re
import sys

TOLERANCE_NS = 0.005


def main():
    parser = argparse.ArgumentParser(description="Compare the worst slack that the delivered constraints give with sign-off's")
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("logs", nargs="+", help="logs of the timing sessions, with their 'timing:' lines")
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    problems = []
    count = 0
    for path in args.logs:
        lines = re.findall(r"^timing: (\S+) (\S+) setup (\S+) hold (\S+)$", open(path).read(), re.M)
        if not lines:
            problems.append("%s has no timing line" % path)
        for mode, corner, setup, hold in lines:
            for kind, value in (("setup", float(setup)), ("hold", float(hold))):
                key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
                if key not in figures:
                    problems.append("sign-off has no figure %s" % key)
                    continue
                count += 1
                difference = value - figures[key]
                verdict = "within" if abs(difference) <= TOLERANCE_NS else "OFF"
                print("handoff: %s %s %s slack %.4f ns, sign-off %.4f ns, %s" % (mode, corner, kind, value, figures[key], verdict))
                if abs(difference) > TOLERANCE_NS:
                    problems.append("%s %s %s slack differs from sign-off's by %.4f ns" % (mode, corner, kind, difference))
    for problem in problems:
        print("handoff: %s" % problem)
    print("handoff: delivered constraints %s sign-off's slack within %.0f ps in %d of %d figures" % (
        "match" if not problems else "do not match", 1000 * TOLERANCE_NS, count - sum("differs" in p for p in problems), count))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
