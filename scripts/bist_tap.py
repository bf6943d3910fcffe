#!/usr/bin/env python3
# Memory BIST through the TAP on netlists, played from the SVF access sequence

import argparse
import json
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

# The specification's run length and the bench's clocks
CYCLE_LIMIT = 15000
TCK_PERIOD_NS = 50.0
CORE_PERIOD_NS = 9.434
VECTOR_LIMIT = 65536
MACROS = 18
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
TOP_MACROS = 10
LANE_MACROS = 2

# TAP instructions
IR_LENGTH = 4
INSTRUCTIONS = {0b0001: "IDCODE", 0b1000: "TEST_MODE", 0b1001: "MBIST_CTRL", 0b1010: "MBIST_STATUS"}
STATUS_LENGTH = 17

# TAP controller: next state for TMS 0 and 1
NEXT_STATE = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE_STATES = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")


class SvfError(Exception):
    pass


class Player:
    """Turns SVF statements into TCK vectors: trst_n, tms and tdi driven, and the TDO and tdo_en expected."""

    def __init__(self):
        self.vectors = []
        self.scans = []
        self.state = None
        self.trst_n = 1
        self.end_state = {"SIR": "IDLE", "SDR": "IDLE"}
        self.last = {"SIR": {}, "SDR": {}}
        self.instruction = None
        self.bist_en = None
        self.frequency = None
        self.run_state = "IDLE"

    def clock(self, tms, tdi=0, expect="x"):
        """One TCK period: the vector is applied after the falling edge and takes effect at the next rise."""
        if self.state is None:
            shift = "x"
        else:
            shift = "1" if self.state in ("DRSHIFT", "IRSHIFT") else "0"
        self.vectors.append({"trst_n": self.trst_n, "tms": tms, "tdi": tdi, "expect": expect, "shift": shift,
                             "state": self.state})
        if not self.trst_n:
            self.state = "RESET"
        elif self.state is not None:
            self.state = NEXT_STATE[self.state][tms]
        if self.state == "RESET":
            self.reset()

    def reset(self):
        """Test-Logic-Reset selects IDCODE and clears bist_en."""
        self.instruction = 0b0001
        self.bist_en = 0

    def path(self, target):
        """TMS values of the shortest walk from the present state to target."""
        if self.state is None:
            raise SvfError("the TAP state is unknown, so %s can't be reached (use TRST or STATE RESET first)" % target)
        seen = {self.state: []}
        queue = deque([self.state])
        while queue:
            state = queue.popleft()
            if state == target:
                return seen[state]
            for tms in (0, 1):
                following = NEXT_STATE[state][tms]
                if following not in seen:
                    seen[following] = seen[state] + [tms]
                    queue.append(following)
        raise SvfError("no path to %s" % target)

    def go(self, target):
        for tms in self.path(target):
            self.clock(tms)

    def statement(self, line, words):
        command = words[0]
        arguments = words[1:]
        if command in ("SIR", "SDR"):
            self.scan(line, command, arguments)
        elif command in ("ENDIR", "ENDDR"):
            if len(arguments) != 1 or arguments[0] not in STABLE_STATES:
                raise SvfError("%s needs one stable state" % command)
            self.end_state["S" + command[3:]] = arguments[0]
        elif command in ("HIR", "TIR", "HDR", "TDR"):
            if not arguments or not arguments[0].isdigit() or int(arguments[0]) != 0:
                raise SvfError("%s with a length other than 0, which a lone TAP does not have" % command)
        elif command == "TRST":
            if arguments == ["ON"]:
                self.trst_n = 0
                self.state = "RESET"
                self.reset()
            elif arguments == ["OFF"]:
                self.trst_n = 1
            else:
                raise SvfError("TRST %s is not played, only ON and OFF" % " ".join(arguments))
        elif command == "STATE":
            self.move(arguments)
        elif command == "RUNTEST":
            self.runtest(arguments)
        elif command == "FREQUENCY":
            if len(arguments) != 2 or arguments[1] != "HZ":
                raise SvfError("FREQUENCY needs a value in HZ")
            self.frequency = float(arguments[0])
            if 1e9 / TCK_PERIOD_NS > self.frequency * (1 + 1e-9):
                raise SvfError("the bench's TCK of %.0f MHz is faster than the %.3g Hz allowed"
                               % (1e3 / TCK_PERIOD_NS, self.frequency))
        else:
            raise SvfError("%s is not played" % command)

    def move(self, states):
        if not states or any(state not in NEXT_STATE for state in states):
            raise SvfError("STATE needs TAP states")
        if states[-1] not in STABLE_STATES:
            raise SvfError("STATE must end in a stable state")
        if len(states) == 1 and states[0] == "RESET":
            for _ in range(5):
                self.clock(1)
            return
        if len(states) == 1:
            self.go(states[0])
            return
        for state in states:
            if self.state is None or state not in NEXT_STATE[self.state]:
                raise SvfError("STATE path: %s does not follow %s" % (state, self.state))
            self.clock(NEXT_STATE[self.state].index(state))

    def runtest(self, arguments):
        words = list(arguments)
        if words and words[0] in STABLE_STATES:
            self.run_state = words.pop(0)
        run_state = self.run_state
        if "ENDSTATE" not in words:
            raise SvfError("RUNTEST without ENDSTATE is not played")
        at = words.index("ENDSTATE")
        if at != len(words) - 2 or words[-1] not in STABLE_STATES:
            raise SvfError("RUNTEST must end with ENDSTATE and a stable state")
        end_state = words[-1]
        words = words[:at]
        count = 0
        if len(words) >= 2 and words[1] in ("TCK", "SCK"):
            if words[1] == "SCK":
                raise SvfError("RUNTEST on SCK is not played")
            count = int(words[0])
            words = words[2:]
        if words:
            if len(words) != 2 or words[1] != "SEC":
                raise SvfError("RUNTEST time must read 'TIME SEC', and MAXIMUM is not played")
            count = max(count, math.ceil(float(words[0]) / (TCK_PERIOD_NS * 1e-9) - 1e-6))
        if count <= 0:
            raise SvfError("RUNTEST runs no TCK period")
        self.go(run_state)
        for _ in range(count):
            self.clock(1 if run_state == "RESET" else 0)
        self.go(end_state)

    def scan(self, line, command, arguments):
        if not arguments or not arguments[0].isdigit():
            raise SvfError("%s needs a length" % command)
        length = int(arguments[0])
        if length < 1:
            raise SvfError("%s of no bits is not played" % command)
        fields = {}
        rest = arguments[1:]
        while rest:
            if len(rest) < 2 or rest[0] not in ("TDI", "TDO", "MASK", "SMASK") or not rest[1].startswith("("):
                raise SvfError("%s: cannot read %s" % (command, " ".join(rest)))
            digits = rest[1][1:-1]
            if not re.fullmatch(r"[0-9A-Fa-f]+", digits):
                raise SvfError("%s: %s is not hexadecimal" % (command, rest[1]))
            value = int(digits, 16)
            if value >> length:
                raise SvfError("%s: %s has more than %d bits" % (command, rest[0], length))
            fields[rest[0]] = value
            rest = rest[2:]

        # TDI and MASK carry over between scans of one length
        last = self.last[command]
        same_length = last.get("length") == length
        if "TDI" not in fields:
            if not same_length:
                raise SvfError("%s without TDI after a scan of another length" % command)
            fields["TDI"] = last["TDI"]
        if "MASK" not in fields:
            fields["MASK"] = last["MASK"] if same_length else (1 << length) - 1
        self.last[command] = {"length": length, "TDI": fields["TDI"], "MASK": fields["MASK"]}

        # Walk to Shift, shift, then to the end state
        if self.state not in STABLE_STATES:
            raise SvfError("%s starts outside a stable state" % command)
        self.go("IRSHIFT" if command == "SIR" else "DRSHIFT")
        first = len(self.vectors)
        for position in range(length):
            expect = "x"
            if "TDO" in fields and fields["MASK"] >> position & 1:
                expect = str(fields["TDO"] >> position & 1)
            self.clock(1 if position == length - 1 else 0, fields["TDI"] >> position & 1, expect)
        self.go(self.end_state[command])
        update = next((index for index in range(first + length, len(self.vectors))
                       if self.vectors[index]["state"] in ("DRUPDATE", "IRUPDATE")), None)
        capture = first - 1

        # Name the register and the status read
        if command == "SIR":
            register = "IR"
            if length == IR_LENGTH:
                self.instruction = fields["TDI"]
        else:
            register = INSTRUCTIONS.get(self.instruction, "BYPASS")
        role = ""
        if register == "MBIST_STATUS" and length == STATUS_LENGTH:
            role = "status after the run" if self.bist_en else "held status"
        if register == "MBIST_CTRL" and length == 1 and update is not None:
            self.bist_en = fields["TDI"] & 1
        self.scans.append({"line": line, "command": command, "length": length, "register": register, "role": role,
                           "first": first, "capture": capture, "update": update, "tdi": fields["TDI"],
                           "tdo": fields.get("TDO"), "mask": fields["MASK"]})


def read_svf(path):
    """Statements of an SVF file with the line each begins on, comments taken out."""
    lines = Path(path).read_text().splitlines()
    text = "\n".join(re.split(r"!|//", line, maxsplit=1)[0] for line in lines)
    statements = []
    end = 0
    for match in re.finditer(r"[^;]*;", text):
        body = match.group(0)[:-1]
        end = match.end()
        if not body.strip():
            continue
        line = text.count("\n", 0, match.start() + len(body) - len(body.lstrip())) + 1
        if re.search(r"[()]", re.sub(r"\([^()]*\)", "", body)):
            raise SvfError("line %d: unbalanced parentheses" % line)
        words = [re.sub(r"\s+", "", word).upper() for word in re.findall(r"\([^()]*\)|[^\s()]+", body)]
        statements.append((line, words))
    if text[end:].strip():
        raise SvfError("the text after the last ';' is no statement")
    return statements


def play_svf(path):
    player = Player()
    for line, words in read_svf(path):
        try:
            player.statement(line, words)
        except SvfError as error:
            raise SvfError("%s line %d: %s" % (path, line, error))
        except ValueError as error:
            raise SvfError("%s line %d: %s" % (path, line, error))
    return player


def write_vectors(player, path):
    """One vector a line for the bench: trst_n, tms, tdi, expected tdo (x: none) and expected tdo_en."""
    starts = {scan["first"]: scan for scan in player.scans}
    with open(path, "w") as out:
        for index, vector in enumerate(player.vectors):
            if index in starts:
                scan = starts[index]
                out.write("// line %d: %s %d of %s\n" % (scan["line"], scan["command"], scan["length"], scan["register"]))
            out.write("%d_%d_%d_%s_%s\n" % (vector["trst_n"], vector["tms"], vector["tdi"], vector["expect"], vector["shift"]))


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST through the TAP on the top's and the lane's netlists, "
                                                 "driving the TAP from the SVF access sequence")
    parser.add_argument("--netlist", required=True, nargs=2, metavar=("TOP", "LANE"), help="the top's netlist and the lane's")
    parser.add_argument("--svf", required=True, help="the access sequence")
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
    for name in ("run.log", "vectors.txt", "observed.txt"):
        (out / name).unlink(missing_ok=True)

    # Expected result
    if args.expect == "pass":
        expected = {"done": 1, "fail": 0, "macro": 0, "address": 0}
    else:
        match = re.fullmatch(r"(\d+):(\d+)", args.expect)
        if not match or int(match.group(1)) >= MACROS:
            return finish(["--expect %s is neither pass nor MACRO:ADDRESS with a macro below %d" % (args.expect, MACROS)])
        expected = {"done": 1, "fail": 1, "macro": int(match.group(1)), "address": int(match.group(2))}
    print("bist_tap: expecting %s" % describe(expected))

    # Inputs are there and hold the right modules
    problems = []
    for path in args.netlist + [args.svf] + args.library + args.models + args.bench:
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

    # Turn the SVF into vectors
    try:
        player = play_svf(args.svf)
    except SvfError as error:
        return finish(["SVF: %s" % error])
    problems += sequence_problems(player)
    if problems:
        return finish(problems)
    vectors = out / "vectors.txt"
    write_vectors(player, vectors)
    (out / "scans.json").write_text(json.dumps(player.scans, indent=1) + "\n")
    compared = sum(1 for vector in player.vectors if vector["expect"] != "x")
    print("bist_tap: %s played as %d TCK vectors with %d TDO bits compared" % (args.svf, len(player.vectors), compared))

    # File list
    listing = out / "files.f"
    listing.write_text("".join("-v %s\n" % path for path in args.library) +
                       "".join("%s\n" % path for path in sorted(args.models, key=package_first) + args.netlist + args.bench))

    # Run in four states with the kit's cell models
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        return finish(["FOUR_STATE_SIM is not set, so the four-state simulator can't run"])
    observed = out / "observed.txt"
    command = simulator + ["-f", str(listing), "--timescale", "1ns/1ps", "--top", "bist_tap_tb", "--seed", str(args.seed),
                           "-nospecify", "--threads", str(args.threads),
                           "+svf_vectors=%s" % vectors, "+svf_count=%d" % len(player.vectors), "+svf_observed=%s" % observed]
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
    return judge(player, (out / "run.log").read_text(), status, observed, expected, args.fault, elapsed)


def sequence_problems(player):
    """The SVF must start a run, read the status inside the specification's run length, and end BIST mode."""
    problems = []
    starts = [scan for scan in player.scans if scan["register"] == "MBIST_CTRL" and scan["length"] == 1 and scan["tdi"] == 1]
    reads = [scan for scan in player.scans if scan["role"] == "status after the run"]
    if not starts:
        return ["the SVF never sets bist_en"]
    if not reads:
        return ["the SVF never reads the status after starting a run"]
    if player.bist_en:
        problems.append("the SVF leaves bist_en set")
    start = starts[0]["update"]
    capture = min(scan["capture"] for scan in reads if scan["capture"] > start)
    periods = capture - start
    cycles = periods * TCK_PERIOD_NS / CORE_PERIOD_NS
    print("bist_tap: the status is captured %d TCK (%.1f core cycles) after bist_en rises, limit %d" %
          (periods, cycles, CYCLE_LIMIT))
    if cycles >= CYCLE_LIMIT:
        problems.append("the SVF reads the status %.0f core cycles after bist_en rises, limit %d" % (cycles, CYCLE_LIMIT))
    if len(player.vectors) > VECTOR_LIMIT:
        problems.append("the SVF takes %d TCK vectors, the bench holds %d" % (len(player.vectors), VECTOR_LIMIT))
    return problems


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


def judge(player, log, status, observed_path, expected, faults, elapsed):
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

    # TDO as the bench saw it, one line a vector
    seen = observed_path.read_text().split() if observed_path.is_file() else []
    if len(seen) != len(player.vectors):
        problems.append("the bench recorded %d of %d vectors" % (len(seen), len(player.vectors)))
        return finish(problems, elapsed)
    bench = re.search(r"BIST_TAP played (\d+) vectors, (\d+) TDO bits compared, (\d+) mismatches", log)
    if not bench:
        problems.append("the bench gave no count of its TDO compare")
        return finish(problems, elapsed)

    # The SVF's compare, statement by statement
    mismatched = []
    for scan in player.scans:
        bits = "".join(seen[scan["first"] + position][0] for position in range(scan["length"]))
        scan["read"] = bits
        if scan["tdo"] is None:
            continue
        differs = [position for position in range(scan["length"]) if scan["mask"] >> position & 1
                   and bits[position] != str(scan["tdo"] >> position & 1)]
        if differs:
            mismatched.append((scan, len(differs)))
    wrong_bits = sum(count for _, count in mismatched)
    print("bist_tap: SVF compare: %s bits, %d mismatched in %d statements; the bench counted %s of %s" %
          (sum(1 for vector in player.vectors if vector["expect"] != "x"), wrong_bits, len(mismatched),
           bench.group(3), bench.group(2)))
    if int(bench.group(3)) != wrong_bits:
        problems.append("the bench counted %s mismatches and the SVF's statements %d" % (bench.group(3), wrong_bits))
    for scan, count in mismatched:
        print("bist_tap: SVF line %d: %s %d of %s read %s, expected %s under mask %s (%d bits differ)" %
              (scan["line"], scan["command"], scan["length"], scan["register"], to_hex(scan["read"]),
               "%0*X" % ((scan["length"] + 3) // 4, scan["tdo"]), "%0*X" % ((scan["length"] + 3) // 4, scan["mask"]), count))
        if not scan["role"]:
            problems.append("SVF line %d: %s %d of %s read %s, expected %0*X" %
                            (scan["line"], scan["command"], scan["length"], scan["register"], to_hex(scan["read"]),
                             (scan["length"] + 3) // 4, scan["tdo"]))
        elif not expected["fail"]:
            problems.append("SVF: %s read %s, expected %0*X under mask %0*X" %
                            (scan["role"], to_hex(scan["read"]), (scan["length"] + 3) // 4, scan["tdo"],
                             (scan["length"] + 3) // 4, scan["mask"]))
    if expected["fail"] and not any(scan["role"] for scan, _ in mismatched):
        problems.append("the SVF's compare passed, where it must fail at the status reads")
    verdict = "fails" if mismatched else "passes"
    print("bist_tap: the SVF's compare %s" % verdict)

    # Status as read through the TAP
    for scan in player.scans:
        if not scan["role"]:
            continue
        read = scan["read"]
        if not re.fullmatch(r"[01]+", read):
            problems.append("%s: read %s, which has unknown bits" % (scan["role"], read[::-1]))
            continue
        value = int(read[::-1], 2)
        fields = {"done": value & 1, "fail": value >> 1 & 1, "macro": value >> 2 & 31, "address": value >> 7}
        print("bist_tap: %s (line %d): done %d fail %d macro %d address %d" %
              (scan["role"], scan["line"], fields["done"], fields["fail"], fields["macro"], fields["address"]))
        problems += compare(scan["role"], fields, expected)
    return finish(problems, elapsed)


def to_hex(bits):
    """Bits in shift order as SVF hexadecimal, or as binary when any is unknown."""
    if re.fullmatch(r"[01]+", bits):
        return "%0*X" % ((len(bits) + 3) // 4, int(bits[::-1], 2))
    return "b" + bits[::-1]


def compare(what, seen, expected):
    problems = []
    for field in ("done", "fail", "macro", "address"):
        if seen[field] != expected[field]:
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
