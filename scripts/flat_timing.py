#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULT = re.compile(r"^flat: (\S+) (\S+) setup (\S+) ns, hold (\S+) ns, (\d+) unannotated drivers, (\d+) unconstrained endpoints", re.M)
SPARES = re.compile(r"^flat: \S+ \S+ leaves out (\d+) endpoints of tied spare flops$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Time the netlists of all levels flat, each mode at each corner")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", required=True, nargs="+", help="block netlists first, the top's last")
    parser.add_argument("--spef", required=True, nargs="+",
                        help="PATH=FILE, with . for the top's own and {corner} in FILE for the corner's name")
    parser.add_argument("--mode", required=True, nargs="+", help="MODE=SDC")
    parser.add_argument("--corner", required=True, nargs="+", help="NAME=LIBERTY,LIBERTY,...")
    parser.add_argument("--clock-tree", type=int, default=1, help="1 once the clock tree is built")
    parser.add_argument("--spare-pattern", default="",
                        help="leaf names of spare cells, whose endpoints are left out where their clock is tied")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # Inputs exist
    modes = dict(item.split("=", 1) for item in args.mode)
    corners = {name: libraries.split(",") for name, libraries in (item.split("=", 1) for item in args.corner)}
    spefs = [item.split("=", 1) for item in args.spef]
    for corner in corners:
        needed = args.netlists + list(modes.values()) + corners[corner] + [spef.format(corner=corner) for _, spef in spefs]
        problems += ["%s is missing" % path for path in needed if not Path(path).is_file()]
    if problems:
        return finish(sorted(set(problems)))
    print("flat: %s from %s; %s; modes %s; corners %s%s" % (
        args.top, " ".join(args.netlists), " ".join("%s=%s" % tuple(pair) for pair in spefs), " ".join(modes), " ".join(corners),
        "; spare cells %s" % args.spare_pattern if args.spare_pattern else ""))

    # One session a mode and corner
    def session(job):
        mode, corner = job
        name = "%s_%s" % (mode, corner)
        environment = dict(os.environ, FLAT_TOP=args.top, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=modes[mode],
                           FLAT_CLOCK_TREE=str(args.clock_tree), FLAT_REPORT=str(out / ("%s.rpt" % name)),
                           FLAT_SPARE_PATTERN=args.spare_pattern,
                           FLAT_LIBERTY=" ".join(corners[corner]), FLAT_NETLISTS=" ".join(args.netlists),
                           FLAT_SPEF=" ".join("%s %s" % (path, spef.format(corner=corner)) for path, spef in spefs))
        with open(out / ("%s.log" % name), "w") as log:
            status = subprocess.call(["sta", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                                     stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
        text = (out / ("%s.log" % name)).read_text()
        for line in text.splitlines():
            if line.startswith("flat:"):
                print(line, flush=True)
        return job, status, text

    jobs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(session, jobs))

    # Judge each session
    for (mode, corner), status, text in results:
        found = RESULT.search(text)
        spares = SPARES.search(text)
        errors = re.findall(r"^Error.*$", text, re.M)
        if status or not found or errors or (args.spare_pattern and not spares):
            problems.append("%s %s did not finish (exit %d%s), see %s" % (
                mode, corner, status, ", " + errors[0] if errors else "", out / ("%s_%s.log" % (mode, corner))))
            continue
        setup, hold, unannotated, unconstrained = float(found.group(3)), float(found.group(4)), int(found.group(5)), int(found.group(6))
        if setup < 0:
            problems.append("%s %s setup slack %.3f ns" % (mode, corner, setup))
        if hold < 0:
            problems.append("%s %s hold slack %.3f ns" % (mode, corner, hold))
        if unannotated:
            problems.append("%s %s has %d loaded nets without parasitics" % (mode, corner, unannotated))
        if unconstrained:
            problems.append("%s %s has %d unconstrained endpoints" % (mode, corner, unconstrained))
    return finish(problems)


def finish(problems):
    for problem in problems:
        print("flat: %s" % problem)
    print("flat timing: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
