#!/usr/bin/env python3
# Scan capture with unknown memories

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

import scan_shift

HALF_NS = 20
MARKER_CYCLES = 16
SHOWN = 40

LEVELS = {
    "eq_lane": {"chains": 4, "clocks": ["clk_core"], "resets": ["rst_core_n"], "test_values": {"test_mode": 1}, "tap": False},
    "izar_dem": {"chains": 8, "clocks": ["clk_core", "clk_axi", "clk_fe"], "resets": ["rst_core_n", "rst_axi_n", "rst_fe_n"],
                 "test_values": {"trst_n": 1, "tck": 0, "tms": 0, "tdi": 0}, "tap": "u_tap.test_mode"},
}


def main():
    parser = argparse.ArgumentParser(description="Load every scan chain, capture once with every SRAM unknown, "
                                                 "unload and fail on any unknown bit")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, nargs="+", help="the level's netlist, then the lane's at the top")
    parser.add_argument("--chains", required=True, help="the level's chain description")
    parser.add_argument("--lane-chains", help="the lane's chain description, for lane segments of top chains")
    parser.add_argument("--library", nargs="*", default=[], help="the kit's cell models, never tops")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds before the simulation counts as hung")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("run.log", "unknown_cells.txt"):
        (out / stale).unlink(missing_ok=True)
    level = LEVELS[args.level]

    # Every input is there
    problems = ["%s is missing" % path for path in args.netlist + args.library + args.models + [args.chains]
                + ([args.lane_chains] if args.lane_chains else []) if not Path(path).is_file()]
    if problems:
        return finish(problems)

    # Read the chains and the netlists
    print("capture: reading %s" % args.chains)
    chains = read_chain_description(args.chains, args.lane_chains, problems)
    modules = {}
    for path in args.netlist:
        print("capture: reading %s" % path)
        modules.update(scan_shift.read_netlist(path))
    if args.level not in modules:
        return finish(["%s is not in %s" % (args.level, " ".join(args.netlist))])
    ports = modules[args.level]["ports"]
    problems += chain_problems(chains, modules, args.level, level, ports)
    if problems:
        return finish(problems)
    for chain in chains:
        chain["flops"] = [element for element in chain["elements"] if element["kind"] == "flop"]
        print("capture: chain %d from %s to %s, %d flops" % (chain["index"], chain["in"], chain["out"], len(chain["flops"])))

    # SRAM macros under the level and the state that each model keeps
    models = read_models(args.models)
    macros = find_macros(modules, args.level, models)
    if not macros:
        return finish(["no SRAM macro of the models is placed in %s" % args.level])
    for path, master in macros:
        print("capture: %s (%s) will hold unknowns" % ("/".join(path), master))

    # Bench and file list
    rng = random.Random(args.seed)
    load_cycles = max(len(chain["flops"]) for chain in chains)
    bench = out / "scan_capture_tb.sv"
    bench.write_text(testbench(args.level, level, ports, chains, macros, models, load_cycles, args.patterns, rng))
    print("capture: wrote %s, %d patterns of %d load cycles and %d unload cycles" % (
        bench, args.patterns, load_cycles, load_cycles + MARKER_CYCLES))
    listing = out / "files.f"
    listing.write_text("".join("-v %s\n" % path for path in args.library) +
                       "".join("%s\n" % path for path in sorted(args.models, key=scan_shift.package_first) + args.netlist + [str(bench)]))

    # Run in four states with the kit's cell models
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        return finish(["FOUR_STATE_SIM is not set, so the four-state simulator can't run"])
    command = simulator + ["-f", str(listing), "--timescale", "1ns/1ps", "--top", "scan_capture_tb", "--seed", str(args.seed),
                           "-nospecify", "--threads", str(args.threads)]
    (out / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    print("capture: running the four-state simulator, log %s" % (out / "run.log"))
    start = time.time()
    status = simulate(command, out / "run.log", args.timeout)
    if status is None:
        return finish(["the simulation was stopped after %d s" % args.timeout])
    print("capture: simulated in %.0f s, exit %d" % (time.time() - start, status))
    return judge((out / "run.log").read_text(), status, chains, level, macros, args.patterns, out)


def read_chain_description(path, lane_path, problems):
    """Chains in shift order, each with its ports and its elements. Only this function knows the file format."""
    return scan_shift.read_chains(path, lane_path, problems)


def chain_problems(chains, modules, top, level, ports):
    """The described chains must match the netlist: count, ports, and cells of the stated kinds."""
    problems = []
    if len(chains) != level["chains"]:
        problems.append("%d chains described, %d specified" % (len(chains), level["chains"]))
    for chain in chains:
        for port in (chain["in"], chain["out"]):
            if scan_shift.base(port) not in ports:
                problems.append("chain %d names the port %s, which %s lacks" % (chain["index"], port, top))
        for element in chain["elements"]:
            master, element["net"] = scan_shift.lookup(modules, top, element["path"])
            wanted = scan_shift.FLOP if element["kind"] == "flop" else scan_shift.LATCH
            name = "/".join(element["path"])
            if master is None:
                problems.append("chain %d: %s is not in the netlist" % (chain["index"], name))
            elif not wanted.match(master):
                problems.append("chain %d: %s is a %s, described as a %s" % (chain["index"], name, master, element["kind"]))
            elif element["net"] is None:
                problems.append("chain %d: the Q pin of %s is open" % (chain["index"], name))
    if level["tap"] and level["tap"] not in modules[top]["outputs"].values():
        problems.append("no register drives %s in %s" % (level["tap"], top))
    return problems


def read_models(paths):
    """Modules of the SRAM models: their state registers and the model modules that they instantiate."""
    bodies = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            bodies[match.group(1)] = match.group(2)
    models = {}
    for name, body in bodies.items():
        registers = [(register, bool(depth)) for register, depth in
                     re.findall(r"^\s*reg\s*(?:\[[^\]]*\])?\s*(\w+)\s*(\[[^\]]*\])?\s*;", body, re.M)]
        children = []
        for child in bodies:
            for instance in re.findall(r"^\s*%s\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % child, body, re.M):
                children.append((child, instance))
        models[name] = {"registers": registers, "children": children}
    return models


def model_state(models, master, prefix=()):
    """Every state register under a model: (path inside the macro, name, whether it is an array)."""
    state = [(prefix, register, array) for register, array in models[master]["registers"]]
    for child, instance in models[master]["children"]:
        state += model_state(models, child, prefix + (instance,))
    return state


def find_macros(modules, top, models, prefix=()):
    """Instance paths and masters of the SRAM macros under a module, through the netlist's hierarchy."""
    found = []
    for instance, master in sorted(modules.get(top, {"instances": {}})["instances"].items()):
        if master in modules:
            found += find_macros(modules, master, models, prefix + (instance,))
        elif master in models and model_state(models, master):
            found.append((prefix + (instance,), master))
    return found


def reference(path):
    return "dut." + ".".join(scan_shift.identifier(step) for step in path)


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


def testbench(top, level, ports, chains, macros, models, load_cycles, patterns, rng):
    """A bench that, for each pattern, loads every chain, captures once with unknown memories and unloads every chain."""
    unload_cycles = load_cycles + MARKER_CYCLES
    clocks = level["clocks"]
    lines = ["// Scan capture bench, generated", "`timescale 1ns/1ps", "module scan_capture_tb;"]

    # Ports and instance
    for name, (direction, size) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, "[%d:0] " % (size - 1) if size > 1 else "", name))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))

    # Load patterns, unload markers and the unloaded bits
    for pattern in range(patterns):
        for chain in chains:
            number = chain["index"]
            load = ", ".join(str(rng.randint(0, 1)) for _ in range(load_cycles))
            marker = ", ".join(str(rng.randint(0, 1)) for _ in range(unload_cycles))
            lines += ["  bit LOAD_%d_%d [%d] = '{%s};" % (number, pattern, load_cycles, load),
                      "  bit MARKER_%d_%d [%d] = '{%s};" % (number, pattern, unload_cycles, marker)]
    lines += ["  logic UNLOAD_%d [%d];" % (chain["index"], unload_cycles) for chain in chains]
    lines += ["  int unknown_after_load;", "  int filled;"]

    # Clock pulse of every functional clock at once, as the tester drives them
    lines += ["  task automatic pulse();"] + ["    %s = 1;" % clock for clock in clocks]
    lines += ["    #%d;" % HALF_NS] + ["    %s = 0;" % clock for clock in clocks] + ["  endtask"]

    # Load check: every flop holds a known value before the capture
    lines += ["  task automatic check_load(input int pattern);", "    unknown_after_load = 0;"]
    for chain in chains:
        for position, element in enumerate(chain["flops"]):
            net = reference(element["path"][:-1] + [element["net"]])
            lines.append("    if ($isunknown(%s)) begin unknown_after_load++; "
                         "$display(\"LOADX pattern %%0d chain %d flop %d\", pattern); end" % (net, chain["index"], position))
    lines += ["    $display(\"LOAD pattern %0d unknown %0d\", pattern, unknown_after_load);", "  endtask"]

    # Unknowns into every word and read register of every SRAM
    lines += ["  task automatic fill_memories(input int pattern);", "    filled = 0;"]
    for path, master in macros:
        for inside, register, array in model_state(models, master):
            target = reference(list(path) + list(inside)) + "." + register
            if array:
                lines.append("    foreach (%s[word]) %s[word] = 'x;" % (target, target))
            else:
                lines.append("    %s = 'x;" % target)
        first = [(inside, register) for inside, register, array in model_state(models, master) if array]
        if first:
            target = reference(list(path) + list(first[0][0])) + "." + first[0][1]
            lines.append("    if ($isunknown(%s[0])) filled++;" % target)
    lines += ["    $display(\"MEMORIES pattern %0d filled %0d\", pattern, filled);", "  endtask"]

    # Setup: test inputs at their test-mode values, the rest at 0 until the first pattern sets them
    scan_ports = {scan_shift.base(chain["in"]) for chain in chains}
    controls = set(clocks) | set(level["resets"]) | set(level["test_values"]) | scan_ports | {"scan_en"}
    data_inputs = [(name, size) for name, (direction, size) in sorted(ports.items()) if direction == "input" and name not in controls]
    lines.append("  initial begin")
    lines += ["    %s = '0;" % name for name, (direction, size) in sorted(ports.items()) if direction == "input"]
    if not level["tap"]:
        lines += ["    %s = %d;" % (name, value) for name, value in sorted(level["test_values"].items())]

    # Reset with the clocks running, then released for good
    lines += ["    repeat (3) begin", "      #%d;" % HALF_NS, "      pulse();", "    end"]
    lines += ["    %s = 1;" % reset for reset in level["resets"]]
    if level["tap"]:
        lines += scan_shift.tap_test_mode(level["tap"])
        lines += ["    %s = %d;" % (name, value) for name, value in sorted(level["test_values"].items())]

    for pattern in range(patterns):
        # Random known values on the data inputs
        lines += ["    $display(\"PATTERN %d\");" % pattern]
        lines += ["    %s = %d'b%s;" % (name, size, "".join(str(rng.randint(0, 1)) for _ in range(size))) for name, size in data_inputs]

        # Load every chain with its random pattern
        lines += ["    scan_en = 1;"]
        lines += ["    %s = LOAD_%d_%d[0];" % (chain["in"], chain["index"], pattern) for chain in chains]
        lines += ["    for (int cycle = 0; cycle < %d; cycle++) begin" % load_cycles, "      #10;", "      pulse();", "      #2;"]
        lines += ["      if (cycle + 1 < %d) %s = LOAD_%d_%d[cycle + 1];" % (load_cycles, chain["in"], chain["index"], pattern)
                  for chain in chains]
        lines += ["      #8;", "    end", "    check_load(%d);" % pattern]

        # One capture edge with every memory unknown
        lines += ["    scan_en = 0;", "    #5;", "    fill_memories(%d);" % pattern, "    #5;", "    pulse();", "    #5;"]

        # Unload: sample each scan output while the clocks are low, then shift in the marker
        lines += ["    scan_en = 1;", "    for (int cycle = 0; cycle < %d; cycle++) begin" % unload_cycles]
        lines += ["      %s = MARKER_%d_%d[cycle];" % (chain["in"], chain["index"], pattern) for chain in chains]
        lines += ["      #5;"]
        lines += ["      UNLOAD_%d[cycle] = %s;" % (chain["index"], chain["out"]) for chain in chains]
        lines += ["      #5;", "      pulse();", "      #10;", "    end"]

        # Results: each unknown bit of the captured data, then a summary a chain
        for chain in chains:
            number = chain["index"]
            length = len(chain["flops"])
            lines += ["    begin",
                      "      int unknown = 0;",
                      "      int marker_misses = 0;",
                      "      int changed = 0;",
                      "      for (int cycle = 0; cycle < %d; cycle++) begin" % length,
                      "        if ($isunknown(UNLOAD_%d[cycle])) begin" % number,
                      "          unknown++;",
                      "          $display(\"CAPTUREX pattern %d chain %d bit %%0d value %%b\", cycle, UNLOAD_%d[cycle]);" % (
                          pattern, number, number),
                      "        end",
                      "        if (UNLOAD_%d[cycle] !== LOAD_%d_%d[cycle + %d]) changed++;" % (number, number, pattern, load_cycles - length),
                      "      end",
                      "      for (int cycle = %d; cycle < %d; cycle++) begin" % (length, unload_cycles),
                      "        if (UNLOAD_%d[cycle] !== MARKER_%d_%d[cycle - %d]) marker_misses++;" % (number, number, pattern, length),
                      "      end",
                      "      $display(\"CHAIN %d pattern %d unloaded %d unknown %%0d changed %%0d marker %d misses %%0d\", "
                      "unknown, changed, marker_misses);" % (number, pattern, length, unload_cycles - length),
                      "    end"]
    lines += ["    $display(\"CAPTURE done\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def judge(log, status, chains, level, macros, patterns, out):
    problems = []
    by_index = {chain["index"]: chain for chain in chains}

    # Test mode and the run itself
    tap = re.search(r"^TAP test_mode (\S+)", log, re.M)
    if tap:
        print("capture: the TAP set test_mode to %s" % tap.group(1))
    if level["tap"] and (not tap or tap.group(1) != "1"):
        problems.append("the TAP did not set test_mode")
    if status or "CAPTURE done" not in log:
        print("\n".join(log.splitlines()[-20:]))
        problems.append("the simulation stopped early (exit %d), see its log" % status)

    # Load: every flop known before each capture
    for pattern in range(patterns):
        loaded = re.search(r"^LOAD pattern %d unknown (\d+)" % pattern, log, re.M)
        if not loaded:
            problems.append("pattern %d: the load was not checked" % pattern)
        elif int(loaded.group(1)):
            for chain, position in re.findall(r"^LOADX pattern %d chain (\d+) flop (\d+)" % pattern, log, re.M)[:SHOWN]:
                print("capture: pattern %d, %s is unknown after the load" % (
                    pattern, "/".join(by_index[int(chain)]["flops"][int(position)]["path"])))
            problems.append("pattern %d: %s flops are unknown after the load" % (pattern, loaded.group(1)))

    # Memories: each macro's first word unknown before each capture
    for pattern in range(patterns):
        filled = re.search(r"^MEMORIES pattern %d filled (\d+)" % pattern, log, re.M)
        if not filled or int(filled.group(1)) != len(macros):
            problems.append("pattern %d: %s of %d SRAM macros were filled with unknowns" % (
                pattern, filled.group(1) if filled else "none", len(macros)))

    # Unload: bit k out is flop length-1-k of the chain
    captured = {}
    for pattern, chain, bit, value in re.findall(r"^CAPTUREX pattern (\d+) chain (\d+) bit (\d+) value (\S+)", log, re.M):
        chain = by_index[int(chain)]
        name = "/".join(chain["flops"][len(chain["flops"]) - 1 - int(bit)]["path"])
        captured.setdefault((chain["index"], name), []).append((int(pattern), value))
    (out / "unknown_cells.txt").write_text("".join("%d %s %s\n" % (chain, name, " ".join("%d:%s" % seen for seen in found))
                                                   for (chain, name), found in sorted(captured.items())))
    unloaded = 0
    for pattern in range(patterns):
        changes = 0
        unknowns = 0
        for chain in chains:
            found = re.search(r"^CHAIN %d pattern %d unloaded (\d+) unknown (\d+) changed (\d+) marker (\d+) misses (\d+)" % (
                chain["index"], pattern), log, re.M)
            if not found:
                problems.append("pattern %d: chain %d has no result" % (pattern, chain["index"]))
                continue
            cells, unknown, changed, marker, misses = map(int, found.groups())
            unloaded += cells
            changes += changed
            unknowns += unknown
            if not changed:
                problems.append("pattern %d: no cell of chain %d changed in the capture" % (pattern, chain["index"]))
            if misses:
                problems.append("pattern %d: chain %d gave its marker wrong in %d of %d bits, so the unload is not the capture" % (
                    pattern, chain["index"], misses, marker))
        print("capture: pattern %d, %d cells changed in the capture, %d unknown" % (pattern, changes, unknowns))
    cells = sum(len(chain["flops"]) for chain in chains)
    print("capture: %d cells unloaded in each of %d patterns, %d unloads in all" % (cells, patterns, unloaded))
    for (chain, name), found in sorted(captured.items())[:SHOWN]:
        values = "/".join(sorted({value for pattern, value in found}))
        print("capture: chain %d, %s captured %s in %d of %d patterns" % (chain, name, values, len(found), patterns))
    if len(captured) > SHOWN:
        print("capture: %d more in %s" % (len(captured) - SHOWN, out / "unknown_cells.txt"))
    print("capture: %d cells captured an unknown" % len(captured))
    if captured:
        problems.append("%d cells captured an unknown" % len(captured))
    return finish(problems)


def finish(problems):
    for problem in problems:
        print("capture: problem: %s" % problem)
    print("scan capture: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
