#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HALF_NS = 20
PROBE_CYCLES = 64
SHOWN = 8

LEVELS = {
    "eq_lane": {"chains": 4, "clocks": ["clk_core"], "resets": ["rst_core_n"], "held_high": ["test_mode", "scan_en"], "tap": False},
    "izar_dem": {"chains": 8, "clocks": ["clk_core", "clk_axi", "clk_fe"], "resets": ["rst_core_n", "rst_axi_n", "rst_fe_n"],
                 "held_high": ["scan_en"], "tap": "u_tap.test_mode"},
}
FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, nargs="+", help="the level's netlist, then the lane's at the top")
    parser.add_argument("--chains", required=True, help="the level's chain description")
    parser.add_argument("--lane-chains", help="the lane's chain description, for lane segments of top chains")
    parser.add_argument("--library", nargs="*", default=[], help="the kit's cell models, never tops")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    level = LEVELS[args.level]
    problems = []

    # Read the description and the netlists
    print("scan: reading %s" % args.chains)
    chains = read_chains(args.chains, args.lane_chains, problems)
    modules = {}
    for path in args.netlist:
        print("scan: reading %s" % path)
        modules.update(read_netlist(path))
    if args.level not in modules:
        return finish(["%s is not in %s" % (args.level, " ".join(args.netlist))])
    ports = modules[args.level]["ports"]

    # Chain count and stated lengths
    if len(chains) != level["chains"]:
        problems.append("%d chains described, %d specified" % (len(chains), level["chains"]))
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        if flops != chain["length"]:
            problems.append("chain %d states %d flops and lists %d" % (chain["index"], chain["length"], flops))
        for port in (chain["in"], chain["out"]):
            if base(port) not in ports:
                problems.append("chain %d names the port %s, which %s lacks" % (chain["index"], port, args.level))

    # Each element is a cell of its kind in the netlist
    for chain in chains:
        for element in chain["elements"]:
            master, element["net"] = lookup(modules, args.level, element["path"])
            wanted = FLOP if element["kind"] == "flop" else LATCH
            if master is None:
                problems.append("chain %d: %s is not in the netlist" % (chain["index"], "/".join(element["path"])))
            elif not wanted.match(master):
                problems.append("chain %d: %s is a %s, described as a %s" % (chain["index"], "/".join(element["path"]), master, element["kind"]))
            elif element["net"] is None:
                problems.append("chain %d: the Q pin of %s is open" % (chain["index"], "/".join(element["path"])))
    if level["tap"] and level["tap"] not in modules[args.level]["outputs"].values():
        problems.append("no register drives %s in %s" % (level["tap"], args.level))
    if problems:
        return finish(problems)
    for chain in chains:
        latches = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        print("scan: chain %d from %s to %s, %d flops and %d lockup latches" % (
            chain["index"], chain["in"], chain["out"], chain["length"], latches))

    # Streams: a distinct random pattern of the chain's length, then more random bits
    rng = random.Random(args.seed)
    cycles = 2 * max(chain["length"] for chain in chains) + 4
    for chain in chains:
        chain["stream"] = [rng.randint(0, 1) for _ in range(cycles)]

    # Bench and file list
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(args.level, level, ports, chains, cycles))
    print("scan: wrote %s, %d shift cycles" % (bench, cycles))
    listing = out / "files.f"
    listing.write_text("".join("-v %s\n" % path for path in args.library) +
                       "".join("%s\n" % path for path in sorted(args.models, key=package_first) + args.netlist + [str(bench)]))

    # Run in four states with the kit's own cell models. Every cell starts unknown, so an element
    # that never loads reads as a mismatch. Verilator, with cells made from the Liberty, needed four
    # to eight minutes to build the lane, where this takes seconds.
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        return finish(["FOUR_STATE_SIM is not set, so the four-state simulator can't run"])
    start = time.time()
    print("scan: running the four-state simulator")
    with open(out / "run.log", "w") as log:
        status = subprocess.call(simulator + ["-f", str(listing), "--top", "scan_shift_tb", "--seed", str(args.seed), "-nospecify"],
                                 stdout=log, stderr=subprocess.STDOUT)
    print("scan: simulated in %.0f s, exit %d" % (time.time() - start, status))
    return judge((out / "run.log").read_text(), status, chains, level)


def read_chains(path, lane_path, problems):
    """Chains with their elements in shift order; a lane segment is expanded from the lane's description."""
    chains = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]), "elements": []})
            continue
        name = words[0].replace("\\", "")
        kind = words[2] if len(words) > 2 else "flop"
        if kind in ("flop", "latch"):
            chains[-1]["elements"].append({"path": name.split("/"), "kind": kind})
        elif kind == "lane" and not lane_path:
            problems.append("%s line %d: a lane segment needs the lane's description" % (path, number))
        elif kind == "lane":
            # INSTANCE CLOCK lane CHAIN: the lane chain's elements inside that instance
            lane = {c["index"]: c for c in read_chains(lane_path, None, problems)}
            segment = lane.get(int(words[3]))
            if segment is None:
                problems.append("%s line %d: the lane has no chain %s" % (path, number, words[3]))
                continue
            for element in segment["elements"]:
                chains[-1]["elements"].append({"path": [name] + element["path"], "kind": element["kind"]})
        else:
            problems.append("%s line %d: unknown element kind %s" % (path, number, kind))
    return chains


def read_netlist(path):
    """Modules of a structural netlist: ports with widths, and instances with their masters."""
    modules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            size = 1
            if width:
                high, low = map(int, width[1:-1].split(":"))
                size = abs(high - low) + 1
            for port in names.split(","):
                ports[port.strip()] = (direction, size)
        instances = {}
        outputs = {}
        for master, instance, pins in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            if master not in ("module", "input", "output", "wire", "assign"):
                instances[instance.lstrip("\\")] = master
                found = re.search(r"\.Q\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)", pins)
                if found:
                    outputs[instance.lstrip("\\")] = found.group(1).strip().lstrip("\\")
        modules[name] = {"ports": ports, "instances": instances, "outputs": outputs}
    return modules


def lookup(modules, top, path):
    """Master of the instance at a path of instance names and the net on its Q, or None."""
    module = top
    net = None
    for step in path:
        found = modules.get(module, {"instances": {}, "outputs": {}})
        master = found["instances"].get(step)
        if master is None:
            return None, None
        net = found["outputs"].get(step)
        module = master
    return module, net


def base(port):
    return port.split("[")[0]


def package_first(path):
    return (not path.endswith("_pkg.sv"), path)


def identifier(name):
    """A name as Verilog writes it, escaped where it is not a plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\%s " % name


def testbench(top, level, ports, chains, cycles):
    """A bench that loads test mode, shifts every stream and checks scan outputs and every element."""
    lines = ["// Scan shift bench, generated", "`timescale 1ns/1ps", "module scan_shift_tb;"]

    # Ports and instance
    for name, (direction, size) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, "[%d:0] " % (size - 1) if size > 1 else "", name))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
    for chain in chains:
        bits = ", ".join(str(bit) for bit in chain["stream"])
        lines.append("  bit STREAM_%d [%d] = '{%s};" % (chain["index"], cycles, bits))
    lines += ["  int misses [%d];" % len(chains), "  int shown = 0;", "  int out_checked [%d];" % len(chains),
              "  int probes [%d];" % len(chains)]

    # Mismatch report
    lines += ["  task automatic miss(input int chain, input int position, input int cycle, input logic got, input logic expected);",
              "    misses[chain]++;",
              "    if (shown < %d) begin" % (SHOWN * len(chains)),
              "      $display(\"MISS chain %0d element %0d cycle %0d got %b expected %b\", chain, position, cycle, got, expected);",
              "      shown++;", "    end", "  endtask"]

    # Element checks, one task a chain: flop k holds the bit shifted in k edges before
    for slot, chain in enumerate(chains):
        lines.append("  task automatic check_elements_%d(input int cycle);" % chain["index"])
        flop = -1
        for position, element in enumerate(chain["elements"]):
            if element["kind"] == "flop":
                flop += 1
            reference = "dut." + "".join(identifier(step) + "." for step in element["path"][:-1]) + identifier(element["net"])
            # A latch passes the flop before it while the clock is low, so it adds no cycle
            lines.append("    if (%s !== STREAM_%d[cycle - %d]) miss(%d, %d, cycle, %s, STREAM_%d[cycle - %d]);" % (
                reference, chain["index"], flop, slot, position, reference, chain["index"], flop))
        lines += ["    probes[%d] += %d;" % (slot, len(chain["elements"])), "  endtask"]

    # Setup: inputs known, resets pulsed and then held inactive
    lines += ["  initial begin"]
    for name, (direction, size) in sorted(ports.items()):
        if direction == "input":
            lines.append("    %s = '0;" % name)
    lines += ["    repeat (3) begin", "      #%d;" % HALF_NS] + ["      %s = 1;" % clock for clock in level["clocks"]]
    lines += ["      #%d;" % HALF_NS] + ["      %s = 0;" % clock for clock in level["clocks"]] + ["    end"]
    lines += ["    %s = 1;" % reset for reset in level["resets"] + (["trst_n"] if level["tap"] else [])]
    if level["tap"]:
        lines += tap_test_mode(level["tap"])
    lines += ["    %s = 1;" % name for name in level["held_high"]]
    lines += ["    $display(\"SHIFT start\");"]

    # Shift: edge, fall, next scan-in bit, then checks while the latches are open
    lines += ["    %s = STREAM_%d[0];" % (chain["in"], chain["index"]) for chain in chains]
    lines += ["    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles, "      #10;"]
    lines += ["      %s = 1;" % clock for clock in level["clocks"]]
    lines += ["      #%d;" % HALF_NS] + ["      %s = 0;" % clock for clock in level["clocks"]] + ["      #2;"]
    lines += ["      if (cycle + 1 < %d) %s = STREAM_%d[cycle + 1];" % (cycles, chain["in"], chain["index"]) for chain in chains]
    lines += ["      #3;"]
    for slot, chain in enumerate(chains):
        length = chain["length"]
        lines += ["      if (cycle >= %d) begin" % (length - 1),
                  "        out_checked[%d]++;" % slot,
                  "        if (%s !== STREAM_%d[cycle - %d]) miss(%d, -1, cycle, %s, STREAM_%d[cycle - %d]);" % (
                      chain["out"], chain["index"], length - 1, slot, chain["out"], chain["index"], length - 1),
                  "      end",
                  "      if (cycle >= %d && cycle < %d) check_elements_%d(cycle);" % (length - 1, length - 1 + PROBE_CYCLES, chain["index"])]
    lines += ["      #5;", "    end"]

    # Summary lines for the script
    for slot, chain in enumerate(chains):
        lines.append("    $display(\"CHAIN %d outputs %%0d probes %%0d misses %%0d\", out_checked[%d], probes[%d], misses[%d]);" % (
            chain["index"], slot, slot, slot))
    lines += ["    $display(\"SHIFT done\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def tap_test_mode(register):
    """Bench lines that load TEST_MODE (1000) into the TAP, update its data register with 1 and show the register."""
    lines = ["    tck = 0;", "    trst_n = 0;", "    #50 trst_n = 1;"]
    # TMS and TDI a rising edge: reset, Run-Test/Idle, IR shift of 1000 (LSB first), DR shift of 1
    steps = [(1, 0)] * 5 + [(0, 0), (1, 0), (1, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (1, 1), (1, 0), (0, 0),
                            (1, 0), (0, 0), (0, 0), (1, 1), (1, 0), (0, 0), (0, 0)]
    for tms, tdi in steps:
        lines.append("    tms = %d; tdi = %d; #25 tck = 1; #25 tck = 0;" % (tms, tdi))
    lines.append("    $display(\"TAP test_mode %%b\", dut.%s);" % identifier(register))
    return lines


def judge(log, status, chains, level):
    problems = []
    summary = {int(m.group(1)): tuple(map(int, m.group(2, 3, 4)))
               for m in re.finditer(r"^CHAIN (\d+) outputs (\d+) probes (\d+) misses (\d+)", log, re.M)}
    for line in log.splitlines():
        match = re.match(r"MISS chain (\d+) element (-?\d+) cycle (\d+) got (\S+) expected (\S+)", line)
        if match:
            chain = chains[int(match.group(1))]
            position = int(match.group(2))
            where = chain["out"] if position < 0 else "/".join(chain["elements"][position]["path"])
            print("scan: chain %d, %s after edge %s holds %s, %s expected" % (
                chain["index"], where, match.group(3), match.group(4), match.group(5)))
    tap = re.search(r"^TAP test_mode (\S+)", log, re.M)
    if tap:
        print("scan: the TAP set test_mode to %s" % tap.group(1))
    if level["tap"] and (not tap or tap.group(1) != "1"):
        problems.append("the TAP did not set test_mode")
    if status or "SHIFT done" not in log:
        problems.append("the simulation stopped early (exit %d), see its log" % status)
    for chain in chains:
        if chain["index"] not in summary:
            problems.append("chain %d has no result" % chain["index"])
            continue
        outputs, probes, misses = summary[chain["index"]]
        print("scan: chain %d, %s compared with the pattern delayed by %d for %d cycles, %d element probes, %d mismatches" % (
            chain["index"], chain["out"], chain["length"], outputs, probes, misses))
        if misses or not outputs or not probes:
            problems.append("chain %d: %d mismatches" % (chain["index"], misses))
    return finish(problems)


def finish(problems):
    for problem in problems:
        print("scan: %s" % problem)
    print("scan shift: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
