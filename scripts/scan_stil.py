#!/usr/bin/env python3
# Scan chain description in STIL

import argparse
import sys
from pathlib import Path

from scan_shift import FLOP, LATCH, lookup, read_chains, read_netlist

LEVELS = {
    "eq_lane": {"chains": 4, "clocks": ["clk_core"], "resets": ["rst_core_n"], "tap": False},
    "izar_dem": {"chains": 8, "clocks": ["clk_core", "clk_axi", "clk_fe"], "resets": ["rst_core_n", "rst_axi_n", "rst_fe_n"],
                 "tap": True},
}
TAP_PORTS = ["trst_n", "tck", "tms", "tdi"]

# Scan cycle of 40 ns. The top's scan ports are timed with 18 ns of tester budget each way against
# the rising edge (20 ns at the lane). Inputs change 15 ns after the edge before, and outputs are
# strobed 30 ns after the edge that launched them, ahead of the next edge. The pulse is 10 ns wide to fit the cycle, which
# opens the lockup latches earlier than the 50% duty cycle that timing assumes, never later.
SCAN_PERIOD = 40
SCAN_STROBE = 15
SCAN_RISE = 25
SCAN_FALL = 35

# TAP cycle of 50 ns: TMS and TDI change 20 ns after the edge before, within the 25 ns budget
TCK_PERIOD = 50
TCK_RISE = 30
TCK_FALL = 45

# IEEE 1149.1 controller: next state for TMS 0 and for TMS 1
TAP_NEXT = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}
TEST_MODE_INSTRUCTION = "1000"


def main():
    parser = argparse.ArgumentParser(description="Write the STIL scan description of a level from its chains and netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--chains", required=True, help="the level's chain file from the stitch")
    parser.add_argument("--lane-chains", help="the lane's chain file, for lane segments of top chains")
    parser.add_argument("--netlist", required=True, nargs="+", help="the level's netlist, then the lane's at the top")
    parser.add_argument("--out", required=True, help="STIL file to write")
    parser.add_argument("--table", help="reStructuredText table of the chains' segments to write")
    args = parser.parse_args()
    level = LEVELS[args.level]
    problems = []

    # Read the chains and the netlists
    print("stil: reading %s" % args.chains)
    chains = read_chains(args.chains, args.lane_chains, problems)
    modules = {}
    for path in args.netlist:
        print("stil: reading %s" % path)
        modules.update(read_netlist(path))
    if args.level not in modules:
        return finish(["%s is not in %s" % (args.level, " ".join(args.netlist))])
    ports = modules[args.level]["ports"]

    # Check counts, ports and each element's cell
    if len(chains) != level["chains"]:
        problems.append("%d chains in %s, %d specified" % (len(chains), args.chains, level["chains"]))
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        if flops != chain["length"]:
            problems.append("chain %d states %d flops and lists %d" % (chain["index"], chain["length"], flops))
        for port in (chain["in"], chain["out"]):
            if port.split("[")[0] not in ports:
                problems.append("chain %d names the port %s, which %s lacks" % (chain["index"], port, args.level))
        for element in chain["elements"]:
            master = lookup(modules, args.level, element["path"])[0]
            if master is None:
                problems.append("chain %d: %s is not in the netlist" % (chain["index"], "/".join(element["path"])))
            elif element["kind"] == "flop" and FLOP.match(master):
                element["edge"] = "rising"
            elif element["kind"] == "latch" and LATCH.match(master):
                element["edge"] = "low"
            else:
                problems.append("chain %d: %s is a %s, listed as a %s" % (chain["index"], "/".join(element["path"]), master, element["kind"]))
    for port in level["clocks"] + level["resets"] + (TAP_PORTS if level["tap"] else ["test_mode"]) + ["scan_en"]:
        if ports.get(port, ("", 0))[0] != "input":
            problems.append("%s has no input %s" % (args.level, port))
    if problems:
        return finish(problems)

    # Write the description
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(stil(args, level, ports, chains))
    for chain in chains:
        latches = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        print("stil: chain %d from %s to %s, %d cells and %d lockup latches" % (chain["index"], chain["in"], chain["out"], chain["length"], latches))
    print("stil: wrote %s" % out)
    if args.table:
        Path(args.table).write_text(table(args.level, chains))
        print("stil: wrote %s" % args.table)
    return finish([])


def segments(chain):
    """Runs of flops of one clock and lane chain, and each latch alone: (first cell, last cell, element)."""
    runs = []
    cell = 0
    for element in chain["elements"]:
        if element["kind"] == "latch":
            runs.append((cell, cell, element))
            continue
        cell += 1
        last = runs[-1] if runs else None
        if last and last[2]["kind"] == "flop" and (last[2]["clock"], last[2]["segment"]) == (element["clock"], element["segment"]):
            runs[-1] = (last[0], cell, last[2])
        else:
            runs.append((cell, cell, element))
    return runs


def quoted(name):
    return '"%s"' % name


def bits(ports, direction):
    """Port bits of one direction, in the netlist's order."""
    names = []
    for name, (kind, size) in ports.items():
        if kind == direction:
            names += ["%s[%d]" % (name, bit) for bit in range(size)] if size > 1 else [name]
    return names


def data(count, value):
    return "\\r%d %s" % (count, value) if count > 2 else value * count


def assignments(values):
    return " ".join("%s = %s;" % (quoted(name), value) for name, value in values)


def stil(args, level, ports, chains):
    inputs = bits(ports, "input")
    outputs = bits(ports, "output")
    scan_in = [chain["in"] for chain in chains]
    scan_out = [chain["out"] for chain in chains]
    control = level["clocks"] + level["resets"] + (TAP_PORTS if level["tap"] else ["test_mode"]) + ["scan_en"]
    held = [name for name in inputs if name not in control and name not in scan_in]
    clocks = len(level["clocks"])
    lines = ["STIL 1.0;", ""]

    # Header
    lines += ["Header {",
              "  Title %s;" % quoted("%s scan chains" % args.level),
              "  Source %s;" % " ".join(quoted(path) for path in [args.chains] + ([args.lane_chains] if args.lane_chains else []) + args.netlist),
              "  Ann {* Cell names are instance paths with / between levels. Dots and brackets belong to the flattened names. *}",
              "}", ""]

    # Signals and groups
    lines.append("Signals {")
    for name in inputs:
        lines.append("  %s In%s" % (quoted(name), " { ScanIn; }" if name in scan_in else ";"))
    for name in outputs:
        lines.append("  %s Out%s" % (quoted(name), " { ScanOut; }" if name in scan_out else ";"))
    lines += ["}", ""]
    groups = [("all_inputs", inputs, ""), ("all_outputs", outputs, ""), ("clocks", level["clocks"], ""),
              ("resets", level["resets"], ""), ("held_inputs", held, ""), ("_si", scan_in, " { ScanIn; }"),
              ("_so", scan_out, " { ScanOut; }")]
    lines.append("SignalGroups {")
    for name, members, attribute in groups:
        lines.append("  %s = '%s'%s" % (quoted(name), " + ".join(quoted(member) for member in members), attribute or ";"))
    lines += ["}", ""]

    # Waveforms: scan cycle, and TAP cycle at the top
    lines += ["Timing {",
              "  WaveformTable \"scan_timing\" {",
              "    Period '%dns';" % SCAN_PERIOD,
              "    Waveforms {",
              "      \"all_inputs\" { 0 { '0ns' D; } }",
              "      \"all_inputs\" { 1 { '0ns' U; } }",
              "      \"clocks\" { P { '0ns' D; '%dns' U; '%dns' D; } }" % (SCAN_RISE, SCAN_FALL),
              "      \"all_outputs\" { X { '0ns' X; } }",
              "      \"all_outputs\" { L { '0ns' X; '%dns' L; } }" % SCAN_STROBE,
              "      \"all_outputs\" { H { '0ns' X; '%dns' H; } }" % SCAN_STROBE,
              "    }",
              "  }"]
    if level["tap"]:
        lines += ["  WaveformTable \"tap_timing\" {",
                  "    Period '%dns';" % TCK_PERIOD,
                  "    Waveforms {",
                  "      \"all_inputs\" { 0 { '0ns' D; } }",
                  "      \"all_inputs\" { 1 { '0ns' U; } }",
                  "      \"tck\" { P { '0ns' D; '%dns' U; '%dns' D; } }" % (TCK_RISE, TCK_FALL),
                  "      \"all_outputs\" { X { '0ns' X; } }",
                  "    }",
                  "  }"]
    lines += ["}", ""]

    # Chains
    lines.append("ScanStructures {")
    for chain in chains:
        used = []
        for element in chain["elements"]:
            if element["clock"] not in used:
                used.append(element["clock"])
        lines += ["  ScanChain \"chain%d\" {" % chain["index"],
                  "    ScanLength %d;" % chain["length"],
                  "    ScanIn %s;" % quoted(chain["in"]),
                  "    ScanOut %s;" % quoted(chain["out"]),
                  "    ScanEnable \"scan_en\";",
                  "    ScanMasterClock %s;" % " ".join(quoted(clock) for clock in used)]
        for first, last, element in segments(chain):
            if element["kind"] == "latch":
                lines.append("    Ann {* lockup latch %s after cell %d, %s, transparent low *}" % (
                    quoted("/".join(element["path"])), last, element["clock"]))
            else:
                lines.append("    Ann {* cells %d to %d, %s, %s edge%s *}" % (
                    first, last, element["clock"], element["edge"], ", " + element["segment"] if element["segment"] else ""))
        lines.append("    ScanCells")
        lines += ["      %s" % quoted("/".join(element["path"])) for element in chain["elements"] if element["kind"] == "flop"]
        lines += ["      ;", "  }"]
    lines += ["}", ""]

    # Conditions held through the procedures
    def hold(clock_value, scan_enable, tap, test_mode):
        values = [("held_inputs", data(len(held), "0")), ("clocks", clock_value * clocks),
                  ("resets", "1" * len(level["resets"])), ("scan_en", scan_enable), ("_si", data(len(scan_in), "0"))]
        values += tap if level["tap"] else [("test_mode", test_mode)]
        return values + [("all_outputs", data(len(outputs), "X"))]

    lines.append("Procedures {")
    tap_idle = [("trst_n", "1"), ("tck", "0"), ("tms", "0"), ("tdi", "0")]
    if level["tap"]:
        # Test mode through the TAP with the functional clocks stopped
        lines += ["  \"test_setup\" {", "    W \"tap_timing\";",
                  "    C { %s }" % assignments(hold("0", "0", [("trst_n", "0"), ("tck", "0"), ("tms", "1"), ("tdi", "0")], None)),
                  "    Ann {* Test-Logic-Reset, trst_n asserted *}",
                  "    V { }"]
        lines += tap_vectors("Test-Logic-Reset", "1", [("trst_n", "1"), ("tck", "P")])
        lines += ["  }",
                  "  \"test_exit\" {", "    W \"tap_timing\";",
                  "    C { %s }" % assignments(hold("0", "0", tap_idle, None))]
        lines += tap_vectors("Run-Test/Idle", "0", [("tck", "P")])
        lines.append("  }")
    else:
        lines += ["  \"test_setup\" {", "    W \"scan_timing\";",
                  "    C { %s }" % assignments(hold("0", "0", None, "1")),
                  "    Ann {* test_mode rises with the clock stopped *}",
                  "    V { }",
                  "    Ann {* one period before the first clock edge *}",
                  "    V { }",
                  "  }",
                  "  \"test_exit\" {", "    W \"scan_timing\";",
                  "    C { %s }" % assignments(hold("0", "0", None, "0")),
                  "    Ann {* test_mode falls with the clock stopped *}",
                  "    V { }",
                  "    Ann {* one period before the first clock edge *}",
                  "    V { }",
                  "  }"]

    # Load and unload: scan_en settles for a period with the clocks stopped, then every shift
    # applies a bit to each chain, strobes each scan output and pulses the clocks
    lines += ["  \"load_unload\" {", "    W \"scan_timing\";",
              "    C { %s }" % assignments(hold("0", "1", tap_idle, "1")),
              "    Ann {* scan_en settles with the clocks stopped *}",
              "    V { }",
              "    Shift { V { %s } }" % assignments([("_si", data(len(scan_in), "#")), ("_so", data(len(scan_out), "#")),
                                                    ("clocks", "P" * clocks)]),
              "  }",
              "}", ""]
    return "\n".join(lines)


def tap_vectors(state, value, first):
    """TAP vectors from Run-Test/Idle (or Test-Logic-Reset) that load TEST_MODE and update its register with a value."""
    steps = [(0, 0)] if state == "Test-Logic-Reset" else []
    steps += [(1, 0), (1, 0), (0, 0), (0, 0)]
    instruction = [int(bit) for bit in reversed(TEST_MODE_INSTRUCTION)]
    steps += [(1 if position == len(instruction) - 1 else 0, bit) for position, bit in enumerate(instruction)]
    steps += [(1, 0), (0, 0), (1, 0), (0, 0), (0, 0), (1, int(value)), (1, 0), (0, 0), (0, 0)]
    lines = []
    shifted = 0
    for number, (tms, tdi) in enumerate(steps):
        note = state
        if state == "Shift-IR":
            note += ", instruction bit %d" % shifted
            shifted += 1
        elif state == "Shift-DR":
            note += ", test_mode register bit"
        elif state == "Update-DR":
            note += ", test_mode takes %s at this edge" % value
        elif state == "Run-Test/Idle" and number == len(steps) - 1:
            note += ", one TCK period before the first functional clock edge"
        values = (first if number == 0 else []) + [("tms", str(tms)), ("tdi", str(tdi))]
        lines += ["    Ann {* %s *}" % note, "    V { %s }" % assignments(values)]
        state = TAP_NEXT[state][tms]
    return lines


def table(level, chains):
    """Segments of every chain as a reStructuredText table."""
    rows = [("Chain", "Cells", "Clock", "Edge", "Element")]
    for chain in chains:
        for first, last, element in segments(chain):
            if element["kind"] == "latch":
                rows.append((str(chain["index"]), "after %d" % last, element["clock"], "low", "lockup latch ``%s``" % "/".join(element["path"])))
            else:
                rows.append((str(chain["index"]), "%d to %d" % (first, last), element["clock"], element["edge"], element["segment"] or "%s flops" % level))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(text + [rule, ""])


def finish(problems):
    for problem in problems:
        print("stil: %s" % problem)
    print("stil: %s" % ("FAIL" if problems else "done"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
