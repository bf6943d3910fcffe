#!/usr/bin/env python3
# Reset crossings of the RTL: every register whose next state reads, through logic, a register or port
# that a reset clears which does not clear the register itself
#
# The design is read with Yosys (read_slang, proc, flatten), with the kit's cells and macros as black
# boxes. Each register's resets are the reset ports whose assertion clears it asynchronously, traced
# back through reset synchronizers and gates; the select of a synchronizer's test bypass is not followed,
# since test mode is off in the functional modes. A register that takes a value from a register with a
# reset that it lacks sees that reset's assertion at any point of its cycle. The listing sorts each such
# crossing:
#   synchronizer  the first stage of a cdc_sync or rst_sync, which is built to take a change at any time
#   listed        matched by an entry of the crossing file, with its reason
#   unlisted      neither: the check fails
# A macro input counts as a register with no reset (an SRAM's contents), and a hardened block's inputs
# as registers with the resets of its reset pins.

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RESET_PORTS = ["rst_core_n", "rst_axi_n", "rst_fe_n", "trst_n"]
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
# Pins of a flop that carry its next state, its enable or a synchronous reset
DATA_PINS = ("D", "EN", "SRST")
# Pins that clear or set a register asynchronously; an asynchronous load must load a constant
CLEAR_PINS = ("ARST", "CLR", "SET", "ALOAD")
# Kit cells on reset paths whose select is the test bypass
BYPASS_SELECT = {"sg13g2_mux2_1": "S", "sg13g2_mux2_2": "S"}


def run_yosys(args, out):
    files = [line for line in args.files]
    script = []
    for lib in args.liberty:
        script.append("read_liberty -lib %s" % lib)
    incs = " ".join("-I %s" % inc for inc in args.inc)
    script.append("read_slang %s --top %s %s" % (incs, args.top, " ".join(files)))
    for box in args.blackbox:
        script.append("blackbox %s" % box)
    script += ["hierarchy -top %s" % args.top, "proc", "flatten", "opt_clean", "write_json %s" % (out / "netlist.json")]
    (out / "read.ys").write_text("\n".join(script) + "\n")
    log = out / "yosys.log"
    with open(log, "w") as handle:
        result = subprocess.run([args.yosys, "-q", "-s", str(out / "read.ys")], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        return None, "Yosys failed (exit %d), see %s" % (result.returncode, log)
    return json.loads((out / "netlist.json").read_text()), None


def bit_names(module):
    # The plainest name of each bit: a visible name without $ first, then the shortest
    names = {}
    for name, info in module["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(info["bits"]) == 1 else "%s[%d]" % (name, index + info.get("offset", 0))
            rank = (info.get("hide_name", 0), "$" in name, len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in names.items()}


def main():
    parser = argparse.ArgumentParser(description="List the reset crossings of a design's RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, nargs="+")
    parser.add_argument("--inc", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="*", default=[], help="kit cells and macros, read as black boxes")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules of the design taken as hardened blocks")
    parser.add_argument("--listed", help="TOML file of listed crossings, each with a reason")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--reuse", action="store_true", help="read the netlist of an earlier run in the out folder")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    listed = []
    if args.listed:
        try:
            listed = tomllib.loads(Path(args.listed).read_text()).get("crossing", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            return finish(out, ["can't read %s: %s" % (args.listed, error)], [])
        for entry in listed:
            if not entry.get("to") or not entry.get("from") or not entry.get("reason", "").strip():
                return finish(out, ["an entry of %s lacks to, from or a reason: %s" % (args.listed, entry)], [])

    if args.reuse and (out / "netlist.json").exists():
        design, error = json.loads((out / "netlist.json").read_text()), None
    else:
        design, error = run_yosys(args, out)
    if error:
        return finish(out, [error], [])
    module = design["modules"].get(args.top)
    if module is None:
        return finish(out, ["no module %s in the netlist" % args.top], [])
    names = bit_names(module)

    # Drivers of each bit
    driver = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                driver[bit] = ("port", port, index)
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = ("cell", name, pin)

    problems = []
    # Macros and hardened blocks hold state; the kit's gates are logic, its clock gates and latches are sorted
    # below
    boxes = {name for name, cell in cells.items() if not cell["type"].startswith("$") and not cell["type"].startswith("sg13g2_")}
    gates = {name for name, cell in cells.items() if cell["type"].startswith(("sg13g2_slgcp", "sg13g2_lgcp"))}
    kit_latches = {name for name, cell in cells.items() if cell["type"].startswith(("sg13g2_dllr", "sg13g2_dlh", "sg13g2_dll"))}
    unknown = [name for name in boxes if not cells[name].get("port_directions")]
    if unknown:
        problems.append("cells without port directions: %s" % ", ".join(sorted(unknown)[:5]))

    # Resets of a net: the reset ports whose assertion drives it, through gates and asynchronous clears
    reset_memo = {}

    def resets_of(bit, depth=0):
        if isinstance(bit, str):
            return frozenset()
        if bit in reset_memo:
            return reset_memo[bit]
        reset_memo[bit] = frozenset()
        found = set()
        source = driver.get(bit)
        if source is None:
            pass
        elif source[0] == "port":
            if source[1] in RESET_PORTS:
                found.add(source[1])
        else:
            cell = cells[source[1]]
            kind = cell["type"]
            if kind in FLOPS or kind in LATCHES or source[1] in kit_latches:
                for pin in CLEAR_PINS + ("RESET_B",):
                    for reset_bit in cell["connections"].get(pin, []):
                        found |= resets_of(reset_bit, depth + 1)
            elif source[1] in gates:
                pass
            else:
                skip = BYPASS_SELECT.get(kind)
                directions = cell.get("port_directions", {})
                for pin, bits in cell["connections"].items():
                    if pin == skip or directions.get(pin) != "input":
                        continue
                    for input_bit in bits:
                        found |= resets_of(input_bit, depth + 1)
        reset_memo[bit] = frozenset(found)
        return reset_memo[bit]

    # Registers, latches and the inputs of black boxes, each with its resets
    loads = [name for name, cell in cells.items() if any(not isinstance(bit, str) for bit in cell["connections"].get("AD", []))]
    if loads:
        problems.append("registers with an asynchronous load of a variable: %s" % ", ".join(sorted(loads)[:5]))
    def state_clears(name):
        cell = cells[name]
        clears = set()
        pins = [pin for pin in cell["connections"] if pin in CLEAR_PINS or pin == "RESET_B"
                or (name in boxes and "rst" in pin.lower() and cell.get("port_directions", {}).get(pin) == "input")]
        for pin in pins:
            for bit in cell["connections"][pin]:
                clears |= resets_of(bit)
        return frozenset(clears)

    # What each clock net clocks, for the clock gates
    clocked = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if pin in ("CLK", "GATE_N", "GATE") and name not in gates or (name in boxes and "clk" in pin.lower()):
                for bit in bits:
                    clocked.setdefault(bit, []).append(name)

    sinks = []
    for name, cell in cells.items():
        kind = cell["type"]
        conn = cell["connections"]
        if name in kit_latches:
            sinks.append((name, state_clears(name), list(conn.get("D", []))))
        elif name in gates:
            # A clock gate holds its enable for one phase: a glitch on it is a clock edge more or less for
            # what it clocks, so it takes the resets that clear all of that
            loads = [load for bit in conn.get("GCLK", []) for load in clocked.get(bit, [])]
            if not loads:
                problems.append("clock gate %s clocks nothing that was found" % name)
                continue
            common = frozenset.intersection(*[state_clears(load) for load in loads])
            inputs = [bit for pin, bits in conn.items() if pin not in ("CLK", "GCLK") for bit in bits]
            sinks.append(("%s/GATE" % name, common, inputs))
        elif kind in FLOPS or kind in LATCHES:
            clears = set()
            for pin in CLEAR_PINS:
                for bit in conn.get(pin, []):
                    clears |= resets_of(bit)
            pins = DATA_PINS if kind in FLOPS else ("D",)
            for q_index, q_bit in enumerate(conn["Q"]):
                inputs = []
                for pin in pins:
                    bits = conn.get(pin, [])
                    if pin == "D" and len(bits) == len(conn["Q"]):
                        inputs.append(bits[q_index])
                    else:
                        inputs += bits
                sinks.append((names.get(q_bit, "%s.Q[%d]" % (name, q_index)), frozenset(clears), inputs))
        elif name in boxes:
            directions = cell.get("port_directions", {})
            reset_pins = [pin for pin in conn if "rst" in pin.lower() and directions.get(pin) == "input"]
            clears = set()
            for pin in reset_pins:
                for bit in conn[pin]:
                    clears |= resets_of(bit)
            for pin, bits in conn.items():
                if directions.get(pin) != "input" or pin in reset_pins or "clk" in pin.lower() or pin.startswith("A_CLK") \
                        or pin.startswith("B_CLK"):
                    continue
                sinks.append(("%s/%s" % (name, pin), frozenset(clears), list(bits)))

    # Sources of a net through logic: registers, black-box outputs and input ports
    cone_memo = {}

    def sources_of(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in cone_memo:
            return cone_memo[bit]
        cone_memo[bit] = frozenset()
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            source = driver.get(current)
            if source is None:
                continue
            if source[0] == "port":
                found.add(("port", source[1], frozenset([source[1]]) if source[1] in RESET_PORTS else frozenset()))
                continue
            cell = cells[source[1]]
            kind = cell["type"]
            if kind in FLOPS or kind in LATCHES or source[1] in kit_latches:
                found.add(("reg", names.get(current, source[1]), state_clears(source[1])))
                continue
            if source[1] in gates:
                continue
            if source[1] in boxes:
                directions = cell.get("port_directions", {})
                clears = set()
                for pin, bits in cell["connections"].items():
                    if "rst" in pin.lower() and directions.get(pin) == "input":
                        for reset_bit in bits:
                            clears |= resets_of(reset_bit)
                found.add(("box", "%s/%s" % (source[1], source[2]), frozenset(clears)))
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "input":
                    continue
                for input_bit in bits:
                    if not isinstance(input_bit, str) and input_bit not in seen:
                        seen.add(input_bit)
                        stack.append(input_bit)
        cone_memo[bit] = frozenset(found)
        return cone_memo[bit]

    rows = []
    for sink, clears, inputs in sinks:
        sources = set()
        for bit in inputs:
            sources |= sources_of(bit)
        for kind, source, source_clears in sources:
            missing = source_clears - clears
            if not missing:
                continue
            rows.append((sink, clears, source, source_clears, frozenset(missing)))

    # Sort each crossing
    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    def matches(patterns, name):
        return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base(name), pattern) for pattern in patterns)

    used = [0] * len(listed)
    lines = []
    groups = {}
    for sink, clears, source, source_clears, missing in rows:
        leaf = base(sink).split(".")[-1]
        if leaf == "stage1" and (".u_" in "." + base(sink)):
            verdict, reason = "synchronizer", "first stage of a synchronizer"
        else:
            verdict, reason = "unlisted", ""
            for index, entry in enumerate(listed):
                if matches(entry["to"], sink) and matches(entry["from"], source) and \
                        set(entry.get("resets", missing)) >= missing:
                    verdict, reason = "listed", " ".join(entry["reason"].split())
                    used[index] += 1
                    break
        key = (verdict, base(sink), base(source), ",".join(sorted(missing)))
        groups.setdefault(key, [0, clears, source_clears, reason])
        groups[key][0] += 1
    for (verdict, sink, source, missing), (count, clears, source_clears, reason) in sorted(groups.items()):
        lines.append("\t".join([verdict, sink, ",".join(sorted(clears)) or "-", source, ",".join(sorted(source_clears)),
                                missing, str(count), reason]))
    (out / "reset_crossings.tsv").write_text(
        "verdict\tregister\tits resets\tsource\tsource's resets\tresets that reach it\tbits\treason\n" + "\n".join(lines) + "\n")

    failures = list(problems)
    unlisted = [line for line in lines if line.startswith("unlisted")]
    for line in unlisted:
        failures.append("unlisted reset crossing: " + " ".join(line.split("\t")[1:7]))
    for index, entry in enumerate(listed):
        if not used[index]:
            failures.append("a listed crossing matches nothing: to %s from %s" % (entry["to"], entry["from"]))
    counts = {}
    for line in lines:
        counts[line.split("\t")[0]] = counts.get(line.split("\t")[0], 0) + 1
    summary = ["%d registers and macro pins, %d reset crossings in %d groups: %s" % (
        len(sinks), len(rows), len(lines), ", ".join("%s %d" % item for item in sorted(counts.items())) or "none")]
    return finish(out, failures, summary)


def finish(out, failures, summary):
    text = summary + failures + ["reset crossings: %s" % ("FAIL" if failures else "PASS")]
    (out / "run.log").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
