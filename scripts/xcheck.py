#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# Control outputs of each level, from the port tables of the interface document
CONTROL = {
    "eq_lane": ["job_ready", "smp_req", "smp_release", "soft_valid", "soft_last", "stat_valid", "bist_done", "bist_fail"],
    "izar_dem": ["dec_valid", "dec_last", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                 "irq", "tdo_en"],
}

# Clock half periods in ps; clk_axi is made from clk_core in the bench
CLOCKS = {
    "eq_lane": {"clk_core": 4717},
    "izar_dem": {"clk_core": 4717, "clk_fe": 9616, "tck": 25000},
}
RESETS = {"eq_lane": ["rst_core_n"], "izar_dem": ["rst_core_n", "rst_axi_n", "rst_fe_n", "trst_n"]}
RESET_CYCLES = 8
SETTLE_CYCLES = 20


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output is unknown after reset")
    parser.add_argument("--level", required=True, choices=sorted(CONTROL))
    parser.add_argument("--files", required=True, nargs="+", help="the design's sources or netlist, packages first")
    parser.add_argument("--library", nargs="*", default=[], help="cell and macro models, never tops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=400, help="core cycles after reset")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The four-state simulator's command line comes from the tool settings
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        return finish(["FOUR_STATE_SIM is not set, so the four-state simulator can't run"])

    # Ports of the level and its control outputs
    ports = read_ports(args.files, args.level)
    if not ports:
        return finish(["no module %s with ports in %s" % (args.level, " ".join(args.files))])
    missing = [name for name in CONTROL[args.level] if ports.get(name, ("", 0))[0] != "output"]
    if missing:
        return finish(["the control outputs %s are not outputs of %s" % (" ".join(missing), args.level)])
    print("xcheck: %s has %d ports; control outputs %s" % (args.level, len(ports), " ".join(CONTROL[args.level])))

    # Bench and file list
    bench = out / "xcheck_tb.sv"
    bench.write_text(testbench(args.level, ports, args.cycles))
    listing = out / "files.f"
    listing.write_text("".join("-v %s\n" % path for path in args.library) + "".join("%s\n" % path for path in args.files) + "%s\n" % bench)
    print("xcheck: wrote %s, %d cycles after reset" % (bench, args.cycles))

    # Run
    command = simulator + ["-f", str(listing), "--top", "xcheck_tb", "--seed", str(args.seed), "-nospecify"]
    print("xcheck: running the four-state simulator")
    start = time.time()
    with open(out / "run.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    print("xcheck: simulated in %.0f s, exit %d" % (time.time() - start, status))
    return judge(text, status, args.level)


def read_ports(files, level):
    """Ports of the module named level, as (direction, width), from an ANSI header or netlist declarations."""
    declaration = r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][\w\s,]*?)\s*(?=;|\)|,\s*(?:input|output)\b|$)"
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(r"^module\s+%s\b(.*?)\);(.*?)^endmodule" % re.escape(level), text, re.S | re.M)
        if not match:
            continue
        header, body = match.group(1), match.group(2)
        where = header if re.search(r"\b(input|output)\b", header) else body
        ports = {}
        for direction, high, low, names in re.findall(declaration, where):
            for name in names.split(","):
                if name.strip():
                    ports[name.strip()] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
        return ports
    return {}


def testbench(level, ports, cycles):
    """Known inputs, every clock running, resets pulsed, then every control output checked each core cycle."""
    clocks = CLOCKS[level]
    resets = RESETS[level]
    lines = ["// Unknown control output bench, generated", "`timescale 1ns/1ps", "module xcheck_tb;"]
    for name, (direction, size) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, "[%d:0] " % (size - 1) if size > 1 else "", name))
    lines.append("  %s dut (%s);" % (level, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
    lines += ["  int unknown_cycles [string];", "  string first_seen [string];"]

    # Clocks
    for clock, half_ps in clocks.items():
        lines += ["  initial begin", "    %s = 0;" % clock, "    forever #%.3f %s = !%s;" % (half_ps / 1000.0, clock, clock), "  end"]
    if "clk_axi" in ports:
        lines += ["  initial clk_axi = 0;", "  always @(posedge clk_core) clk_axi <= !clk_axi;"]

    # Inputs known, resets held, then released
    lines += ["  initial begin"]
    for name, (direction, size) in sorted(ports.items()):
        if direction == "input" and name not in clocks and name != "clk_axi":
            lines.append("    %s = '0;" % name)
    lines += ["    repeat (%d) @(posedge clk_core);" % RESET_CYCLES]
    if "tck" in clocks:
        lines += ["    @(negedge tck);"]
    lines += ["    %s = 1;" % reset for reset in resets]
    lines += ["    $display(\"XCHECK reset released at %0t\", $time);"]

    # Check each core cycle once the synchronized resets have arrived
    lines += ["    repeat (%d) @(posedge clk_core);" % SETTLE_CYCLES,
              "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
              "      @(negedge clk_core);"]
    for name in CONTROL[level]:
        lines += ["      if ($isunknown(%s)) begin" % name,
                  "        if (!unknown_cycles.exists(\"%s\")) first_seen[\"%s\"] = $sformatf(\"%%0d\", cycle);" % (name, name),
                  "        unknown_cycles[\"%s\"]++;" % name,
                  "      end"]
    lines += ["      if (cycle % 100 == 0) $display(\"XCHECK cycle %0d\", cycle);", "    end"]
    for name in CONTROL[level]:
        lines += ["    $display(\"XCHECK %s %%0d unknown cycles, first %%s, last value %%b\", unknown_cycles.exists(\"%s\") ? unknown_cycles[\"%s\"] : 0, first_seen.exists(\"%s\") ? first_seen[\"%s\"] : \"none\", %s);" % (
            name, name, name, name, name, name)]
    lines += ["    $display(\"XCHECK done\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def judge(text, status, level):
    problems = []
    for line in text.splitlines():
        if line.startswith("XCHECK"):
            print("xcheck: %s" % line[7:])
    if status or "XCHECK done" not in text:
        print("\n".join(text.splitlines()[-20:]))
        problems.append("the simulation did not finish (exit %d)" % status)
    for name in CONTROL[level]:
        match = re.search(r"^XCHECK %s (\d+) unknown cycles" % name, text, re.M)
        if not match:
            problems.append("%s has no result" % name)
        elif int(match.group(1)):
            problems.append("%s is unknown in %s cycles after reset" % (name, match.group(1)))
    return finish(problems)


def finish(problems):
    for problem in problems:
        print("xcheck: %s" % problem)
    print("xcheck: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
