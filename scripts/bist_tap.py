#!/usr/bin/env python3
# Memory BIST through the TAP on netlists

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

# The specification's run length: under 15,000 core cycles, and March C- on a 1024-word bank takes 10,240
CYCLE_LIMIT = 15000
MARCH_CYCLES = 10240
MACROS = 18
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
TOP_MACROS = 10
LANE_MACROS = 2


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST through the TAP on the top's and the lane's netlists")
    parser.add_argument("--netlist", required=True, nargs=2, metavar=("TOP", "LANE"), help="the top's netlist and the lane's")
    parser.add_argument("--library", nargs="*", default=[], help="the kit's cell models, never tops")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--bench", nargs="+", required=True, help="the bench and the files it uses, packages first")
    parser.add_argument("--expect", required=True, help="pass, or MACRO:ADDRESS of the first failure")
    parser.add_argument("--fault", default="", help="faults to plant in the SRAM models, PATH:ADDRESS:BIT:VALUE[,...]")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the simulation counts as hung")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "run.log").unlink(missing_ok=True)

    # Expected result
    if args.expect == "pass":
        expected = {"fail": 0, "macro": 0, "address": 0}
    else:
        match = re.fullmatch(r"(\d+):(\d+)", args.expect)
        if not match or int(match.group(1)) >= MACROS:
            return finish(["--expect %s is neither pass nor MACRO:ADDRESS with a macro below %d" % (args.expect, MACROS)])
        expected = {"fail": 1, "macro": int(match.group(1)), "address": int(match.group(2))}
    print("bist_tap: expecting %s" % describe(expected))

    # Inputs are there and hold the right modules
    problems = []
    for path in args.netlist + args.library + args.models + args.bench:
        if not Path(path).is_file():
            problems.append("%s is missing" % path)
    if problems:
        return finish(problems)
    top_text = Path(args.netlist[0]).read_text()
    lane_text = Path(args.netlist[1]).read_text()
    problems += netlist_problems(args.netlist[0], top_text, "izar_dem", TOP_MACROS, LANES)
    problems += netlist_problems(args.netlist[1], lane_text, "eq_lane", LANE_MACROS, [])
    if problems:
        return finish(problems)
    for level, path in zip(("top", "lane"), args.netlist):
        stage = " (placed, before the clock tree)" if Path(path).name == "placed.v" else ""
        print("bist_tap: %s netlist %s%s" % (level, path, stage))

    # File list
    listing = out / "files.f"
    listing.write_text("".join("-v %s\n" % path for path in args.library) +
                       "".join("%s\n" % path for path in sorted(args.models, key=package_first) + args.netlist + args.bench))

    # Run in four states with the kit's cell models
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        return finish(["FOUR_STATE_SIM is not set, so the four-state simulator can't run"])
    command = simulator + ["-f", str(listing), "--timescale", "1ns/1ps", "--top", "bist_tap_tb", "--seed", str(args.seed),
                           "-nospecify", "--threads", str(args.threads)]
    if args.fault:
        command.append("+bist_fault=%s" % args.fault)
        print("bist_tap: planting %s" % args.fault)
    (out / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    print("bist_tap: running the four-state simulator, log %s" % (out / "run.log"))
    start = time.time()
    status = simulate(command, out / "run.log", args.timeout)
    elapsed = time.time() - start
    if status is None:
        return finish(["the simulation was stopped after %d s" % args.timeout], elapsed)
    print("bist_tap: simulated in %.0f s, exit %d" % (elapsed, status))
    return judge((out / "run.log").read_text(), status, expected, args.fault, elapsed)


def netlist_problems(path, text, module, macros, instances):
    """A netlist must define its module, place its SRAMs and, at the top, the four lanes."""
    problems = []
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % module, text, re.S | re.M)
    if not match:
        return ["%s does not define %s" % (path, module)]
    body = match.group(1)
    if re.search(r"^\s*(always|initial|assign\s+\S+\s*=\s*[^;]*[?+])", body, re.M):
        problems.append("%s holds behavioural code in %s, not a netlist" % (path, module))
    found = len(re.findall(r"^\s*RM_IHPSG13_\w+\s", body, re.M))
    if found != macros:
        problems.append("%s places %d SRAMs in %s, %d expected" % (path, found, module, macros))
    for instance in instances:
        if not re.search(r"^\s*eq_lane\s+%s\s*\(" % instance, body, re.M):
            problems.append("%s has no lane %s" % (path, instance))
    return problems


def package_first(path):
    return (not path.endswith("_pkg.sv"), path)


def simulate(command, log_path, timeout):
    """Exit status of the simulator, or None when it ran past the timeout and was stopped."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


def describe(result):
    if not result["fail"]:
        return "pass"
    return "fail in macro %d at address %d" % (result["macro"], result["address"])


def judge(log, status, expected, faults, elapsed):
    problems = []
    for line in log.splitlines():
        if "BIST_TAP" in line or line.startswith("sram fault:") or " ERROR " in line:
            print("bist_tap: %s" % line)
    if status or "BIST_TAP finished" not in log:
        print("\n".join(log.splitlines()[-20:]))
        problems.append("the simulation did not finish (exit %d)" % status)
    for line in re.findall(r"^\[.*\] ERROR (.*)$", log, re.M):
        problems.append("the bench reports: %s" % line)

    # Each planted fault reached a macro model
    for entry in filter(None, faults.split(",")):
        pattern = entry.split(":")[0]
        planted = [path for path in re.findall(r"^sram fault: (\S+)", log, re.M) if matches(path, pattern)]
        if not planted:
            problems.append("the fault %s matched no SRAM instance" % entry)

    # Status at the end of the run
    final = re.search(r"BIST_TAP status done (\S) fail (\S) macro (\S+) address (\S+) cycles (-?\d+)", log)
    if not final:
        problems.append("no status was read")
        return finish(problems, elapsed)
    done, fail, macro, address, cycles = final.groups()
    cycles = int(cycles)
    if done != "1":
        problems.append("done is %s after %d cycles" % (done, cycles))
    problems += compare("status", {"fail": fail, "macro": macro, "address": address}, expected)
    if not MARCH_CYCLES <= cycles < CYCLE_LIMIT:
        problems.append("the run took %d core cycles, %d to %d expected" % (cycles, MARCH_CYCLES, CYCLE_LIMIT - 1))
    print("bist_tap: run of %d core cycles, limit %d" % (cycles, CYCLE_LIMIT))

    # Status held after bist_en falls
    held = re.search(r"BIST_TAP held done (\S) fail (\S) macro (\S+) address (\S+)", log)
    if not held:
        problems.append("no status was read after bist_en fell")
    else:
        if held.group(1) != "1":
            problems.append("done is %s after bist_en fell" % held.group(1))
        problems += compare("held status", dict(zip(("fail", "macro", "address"), held.groups()[1:])), expected)
    return finish(problems, elapsed)


def compare(what, seen, expected):
    problems = []
    for field in ("fail", "macro", "address"):
        if seen[field] != str(expected[field]):
            problems.append("%s: %s is %s, %s expected" % (what, field, seen[field], expected[field]))
    return problems


def matches(path, pattern):
    """The SRAM models' match: the pattern's parts between stars appear in the path in order."""
    position = 0
    for part in pattern.split("*"):
        found = path.find(part, position)
        if found < 0:
            return False
        position = found + len(part)
    return True


def finish(problems, elapsed=None):
    for problem in problems:
        print("bist_tap: problem: %s" % problem)
    timing = "" if elapsed is None else " (%.0f s)" % elapsed
    print("bist_tap: %s%s" % ("FAIL" if problems else "PASS", timing))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
