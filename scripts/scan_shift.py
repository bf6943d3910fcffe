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

PROBE_CYCLES = 64
SHOWN = 8

# Chain count and the net that holds test mode, a TAP register at the top and a port at the lane
LEVELS = {
    "eq_lane": {"chains": 4, "test_mode": "test_mode"},
    "izar_dem": {"chains": 8, "test_mode": "u_tap.test_mode"},
}
PROCEDURES = ["test_setup", "load_unload", "test_exit"]
FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl")
DRIVES = {"D": "1'b0", "U": "1'b1", "Z": "1'bz", "N": "1'bx"}
STROBES = {"L": "1'b0", "H": "1'b1"}


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist as its STIL description says")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, nargs="+", help="the level's netlist, then the lane's at the top")
    parser.add_argument("--stil", required=True, help="the level's STIL scan description")
    parser.add_argument("--library", nargs="*", default=[], help="the kit's cell models, never tops")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    level = LEVELS[args.level]
    problems = []

    # Read the description back, then the netlists
    print("scan: reading %s" % args.stil)
    try:
        stil = read_stil(args.stil)
    except (OSError, StilError) as error:
        return finish(["%s: %s" % (args.stil, error)])
    chains = stil["chains"]
    print("scan: %d signals, %d groups, %d waveform tables, %d chains, procedures %s" % (
        len(stil["signals"]), len(stil["groups"]), len(stil["tables"]), len(chains), " ".join(sorted(stil["procedures"]))))
    modules = {}
    for path in args.netlist:
        print("scan: reading %s" % path)
        modules.update(read_netlist(path))
    if args.level not in modules:
        return finish(["%s is not in %s" % (args.level, " ".join(args.netlist))])
    ports = modules[args.level]["ports"]

    # Signals against the netlist's ports, bit by bit
    port_bits = {}
    for name, (direction, size) in ports.items():
        for bit in range(size):
            port_bits["%s[%d]" % (name, bit) if size > 1 else name] = "In" if direction == "input" else "Out"
    for name, direction in sorted(port_bits.items()):
        if name not in stil["signals"]:
            problems.append("the port %s is not a signal of the description" % name)
        elif stil["signals"][name]["direction"] != direction:
            problems.append("the signal %s is declared %s, the port is %s" % (name, stil["signals"][name]["direction"], direction))
    for name in sorted(set(stil["signals"]) - set(port_bits)):
        problems.append("the signal %s is not a port of %s" % (name, args.level))
    for name in PROCEDURES:
        if name not in stil["procedures"]:
            problems.append("the description has no %s procedure" % name)

    # Chain count, stated lengths and ports
    if len(chains) != level["chains"]:
        problems.append("%d chains described, %d specified" % (len(chains), level["chains"]))
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        if flops != chain["length"]:
            problems.append("chain %d states ScanLength %d and lists %d cells" % (chain["index"], chain["length"], flops))
        for port, attribute in ((chain["in"], "ScanIn"), (chain["out"], "ScanOut")):
            if port not in stil["signals"]:
                problems.append("chain %d names %s, which is not a signal" % (chain["index"], port))
            elif attribute not in stil["signals"][port]["attributes"]:
                problems.append("chain %d names %s, which is not declared %s" % (chain["index"], port, attribute))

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
    if level["test_mode"] not in ports and level["test_mode"] not in modules[args.level]["outputs"].values():
        problems.append("%s is neither a port nor a register's output in %s" % (level["test_mode"], args.level))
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

    # Bench from the description's procedures, and the file list
    try:
        text = testbench(args.level, level, ports, stil, cycles)
    except StilError as error:
        return finish(["%s: %s" % (args.stil, error)])
    bench = out / "scan_shift_tb.sv"
    bench.write_text(text)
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
    return judge((out / "run.log").read_text(), status, chains)


class StilError(Exception):
    pass


def tokens(text):
    """STIL tokens: annotations, quoted names, quoted expressions, punctuation and words, without comments."""
    pattern = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\{\*.*?\*\})|(\"[^\"]*\")|('[^']*')|([{};=])|([^\s{};=\"']+)", re.S)
    found = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise StilError("unreadable text at character %d" % position)
        position = match.end()
        word = next((group for group in match.groups() if group is not None), None)
        if word is not None:
            found.append(word)
    return found


def statements(words, position=0, inner=False):
    """Statements of a block as (words, block or None), to its closing brace."""
    found = []
    while position < len(words):
        if words[position] == "}":
            if not inner:
                raise StilError("a closing brace without a block")
            return found, position + 1
        head = []
        block = None
        while True:
            if position >= len(words):
                raise StilError("the file ends inside a statement")
            word = words[position]
            position += 1
            if word == ";":
                break
            if word == "{":
                block, position = statements(words, position, True)
                break
            if word == "}":
                raise StilError("a block closes inside the statement %s" % " ".join(head))
            head.append(word)
            if head[0] == "Ann":
                # An annotation ends with its text
                if position >= len(words) or not words[position].startswith("{*"):
                    raise StilError("an Ann without its text")
                head.append(words[position][2:-2].strip())
                position += 1
                break
        found.append((head, block))
    if inner:
        raise StilError("the file ends inside a block")
    return found, position


def unquoted(word):
    return word[1:-1] if word.startswith('"') else word


def nanoseconds(word):
    match = re.fullmatch(r"'\s*([0-9.]+)\s*ns\s*'", word)
    if not match:
        raise StilError("time %s is not in ns" % word)
    return float(match.group(1))


def read_stil(path):
    """Signals, groups, waveform tables, chains and procedures of a STIL file."""
    top, _ = statements(tokens(Path(path).read_text()))
    if not top or top[0][0][:1] != ["STIL"]:
        raise StilError("no STIL statement first")
    stil = {"signals": {}, "groups": {}, "tables": {}, "chains": [], "procedures": {}}
    for head, block in top:
        if head == ["Signals"]:
            for words, attributes in block:
                if len(words) != 2 or words[1] not in ("In", "Out"):
                    raise StilError("signal %s has no direction In or Out" % " ".join(words))
                stil["signals"][unquoted(words[0])] = {"direction": words[1], "attributes": [item[0][0] for item in attributes or []]}
        elif head == ["SignalGroups"]:
            for words, _ in block:
                if len(words) != 3 or words[1] != "=":
                    raise StilError("group %s is not NAME = 'EXPRESSION'" % " ".join(words))
                members = [unquoted(word.strip()) for word in words[2][1:-1].split("+")]
                for member in members:
                    if member not in stil["signals"]:
                        raise StilError("group %s names %s, which is not a signal" % (unquoted(words[0]), member))
                stil["groups"][unquoted(words[0])] = members
        elif head == ["Timing"]:
            for words, table in block:
                if words[0] == "WaveformTable":
                    stil["tables"][unquoted(words[1])] = read_table(stil, unquoted(words[1]), table)
        elif head == ["ScanStructures"]:
            for words, chain in block:
                if words[0] == "ScanChain":
                    stil["chains"].append(read_chain(stil, unquoted(words[1]), chain or []))
        elif head == ["Procedures"]:
            for words, procedure in block:
                stil["procedures"][unquoted(words[0])] = procedure or []
    return stil


def members(stil, target):
    """Signals of a signal or group name."""
    if target in stil["groups"]:
        return stil["groups"][target]
    if target in stil["signals"]:
        return [target]
    raise StilError("%s is neither a signal nor a group" % target)


def read_table(stil, table_name, block):
    """Period and, for each (signal, character), its events as (ns, event)."""
    table = {"period": None, "waves": {}}
    for words, inner in block:
        if words[0] == "Period":
            table["period"] = nanoseconds(words[1])
        elif words == ["Waveforms"]:
            for target, characters in inner:
                for character, events in characters:
                    letters = character[0]
                    for index, letter in enumerate(letters):
                        wave = []
                        for event in events:
                            choices = event[0][1].split("/")
                            wave.append((nanoseconds(event[0][0]), choices[index] if len(choices) > 1 else choices[0]))
                        size = len(members(stil, unquoted(target[0])))
                        for signal in members(stil, unquoted(target[0])):
                            known = table["waves"].get((signal, letter))
                            # A signal's own entry or its smallest group wins
                            if known is None or size < known[0]:
                                table["waves"][(signal, letter)] = (size, wave)
    if table["period"] is None:
        raise StilError("waveform table %s has no period" % table_name)
    table["waves"] = {key: wave for key, (size, wave) in table["waves"].items()}
    return table


def read_chain(stil, chain_name, block):
    """A chain's ports, length and elements; lockup latches come from the chain's annotations."""
    found = re.fullmatch(r"chain(\d+)", chain_name)
    chain = {"name": chain_name, "index": int(found.group(1)) if found else len(stil["chains"]), "length": None,
             "in": None, "out": None, "elements": []}
    latches = []
    for words, _ in block:
        if words[0] == "ScanLength":
            chain["length"] = int(words[1])
        elif words[0] == "ScanIn":
            chain["in"] = unquoted(words[1])
        elif words[0] == "ScanOut":
            chain["out"] = unquoted(words[1])
        elif words[0] == "ScanCells":
            chain["elements"] = [{"path": unquoted(word).split("/"), "kind": "flop"} for word in words[1:]]
        elif words[0] == "Ann":
            latch = re.fullmatch(r'lockup latch "([^"]+)" after cell (\d+), (\S+), transparent low', words[1])
            if latch:
                latches.append((int(latch.group(2)), latch.group(1)))
    if chain["length"] is None or chain["in"] is None or chain["out"] is None:
        raise StilError("chain %s lacks ScanLength, ScanIn or ScanOut" % chain_name)
    for after, latch in sorted(latches, reverse=True):
        if after > len(chain["elements"]):
            raise StilError("chain %s has a lockup latch after cell %d of %d" % (chain_name, after, len(chain["elements"])))
        chain["elements"].insert(after, {"path": latch.split("/"), "kind": "latch"})
    return chain


def expand(data):
    """Waveform characters of vector data, with \\rN repeats."""
    characters = ""
    repeat = 1
    for word in data:
        if word.startswith("\\r"):
            repeat = int(word[2:])
            continue
        characters += word * repeat
        repeat = 1
    return characters


def testbench(top, level, ports, stil, cycles):
    """A bench that applies the description's test_setup, load_unload and test_exit and checks every chain."""
    chains = stil["chains"]
    lines = ["// Scan shift bench, generated", "`timescale 1ns/1ps", "module scan_shift_tb;"]

    # Ports and instance
    for port, (direction, size) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, "[%d:0] " % (size - 1) if size > 1 else "", port))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (port, port) for port in sorted(ports))))
    for chain in chains:
        bits = ", ".join(str(bit) for bit in chain["stream"])
        lines.append("  bit STREAM_%d [%d] = '{%s};" % (chain["index"], cycles, bits))
    lines += ["  int misses [%d];" % len(chains), "  int shown = 0;", "  int out_checked [%d];" % len(chains),
              "  int probes [%d];" % len(chains), "  int strobe_misses = 0;"]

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

    # The procedures in the order a tester applies them
    player = Player(stil)
    test_mode = "dut." + identifier(level["test_mode"])
    lines.append("  initial begin")
    lines += player.procedure("test_setup")
    lines.append("    $display(\"TEST_MODE setup %%b\", %s);" % test_mode)
    lines.append("    $display(\"SHIFT start\");")
    lines += player.procedure("load_unload", cycles)
    lines.append("    $display(\"SHIFT end\");")
    lines += player.procedure("test_exit")
    lines.append("    $display(\"TEST_MODE exit %%b\", %s);" % test_mode)

    # Summary lines for the script
    for slot, chain in enumerate(chains):
        lines.append("    $display(\"CHAIN %d outputs %%0d probes %%0d misses %%0d\", out_checked[%d], probes[%d], misses[%d]);" % (
            chain["index"], slot, slot, slot))
    lines += ["    $display(\"STROBE misses %0d\", strobe_misses);", "    $display(\"SHIFT done\");", "    $finish;", "  end",
              "endmodule", ""]
    return "\n".join(lines)


class Player:
    """Bench lines for STIL procedures: waveform characters held from vector to vector, events in time order."""

    def __init__(self, stil):
        self.stil = stil
        self.table = None
        self.characters = {}
        self.changed = set()
        self.scan_in = {chain["in"]: chain for chain in stil["chains"]}
        self.scan_out = {chain["out"]: (slot, chain) for slot, chain in enumerate(stil["chains"])}

    def procedure(self, procedure, shifts=0):
        lines = ["    // %s" % procedure]
        for words, block in self.stil["procedures"][procedure]:
            if words[0] == "W":
                self.table = unquoted(words[1])
                if self.table not in self.stil["tables"]:
                    raise StilError("%s uses the waveform table %s, which is not defined" % (procedure, self.table))
            elif words == ["C"]:
                self.assign(block or [])
            elif words == ["V"]:
                self.assign(block or [])
                lines += self.vector(False, 4)
            elif words == ["Shift"]:
                if not shifts:
                    raise StilError("%s has a Shift block, which only load_unload may have" % procedure)
                lines += ["    for (int cycle = 0; cycle < %d; cycle++) begin" % shifts]
                for inner, vector in block or []:
                    if inner != ["V"]:
                        raise StilError("a Shift block in %s holds %s, not a vector" % (procedure, " ".join(inner)))
                    self.assign(vector or [])
                    lines += self.vector(True, 6)
                lines.append("    end")
            elif words[0] == "Ann":
                lines.append("    // %s" % words[1])
            else:
                raise StilError("%s holds the statement %s, which the bench can't apply" % (procedure, " ".join(words)))
        return lines

    def assign(self, block):
        for words, _ in block:
            if len(words) < 3 or words[1] != "=":
                raise StilError("the assignment %s is not NAME = DATA" % " ".join(words))
            signals = members(self.stil, unquoted(words[0]))
            characters = expand(words[2:])
            if len(characters) != len(signals):
                raise StilError("%s gets %d characters for %d signals" % (unquoted(words[0]), len(characters), len(signals)))
            for signal, character in zip(signals, characters):
                self.characters[signal] = character
                self.changed.add(signal)

    def vector(self, in_loop, indent):
        if self.table is None:
            raise StilError("a vector comes before any W statement")
        table = self.stil["tables"][self.table]
        events = []
        for signal, character in sorted(self.characters.items()):
            direction = self.stil["signals"][signal]["direction"]
            if character == "#":
                events += self.data_events(signal, direction, table, in_loop)
                continue
            wave = table["waves"].get((signal, character))
            if wave is None:
                raise StilError("table %s has no waveform %s for %s" % (self.table, character, signal))
            # A held level needs no new event
            if len(wave) == 1 and wave[0][1] in DRIVES and signal not in self.changed:
                continue
            for at, event in wave:
                if event in DRIVES:
                    events.append((at, 1, "%s = %s;" % (signal, DRIVES[event])))
                elif event in STROBES:
                    events.append((at, 0, "if (%s !== %s) begin strobe_misses++; $display(\"STROBE %s got %%b expected %s\", %s); end" % (
                        signal, STROBES[event], signal, STROBES[event], signal)))
                elif event != "X":
                    raise StilError("the event %s of %s is not one the bench applies" % (event, signal))
        if not in_loop:
            self.changed = set()
        period = table["period"]
        pad = " " * indent
        lines = []
        now = 0.0
        for at, _, code in sorted(events):
            if at >= period:
                raise StilError("an event at %g ns in table %s, whose period is %g ns" % (at, self.table, period))
            if at > now:
                lines.append("%s#%g;" % (pad, at - now))
                now = at
            lines.append(pad + code)

        # After the last event of a shift, with the latches open, every element is probed
        if in_loop:
            last = max([at for at, _, _ in events] + [0.0])
            lines.append("%s#%g;" % (pad, (last + period) / 2 - now))
            now = (last + period) / 2
            for chain in self.stil["chains"]:
                length = chain["length"]
                lines.append("%sif (cycle >= %d && cycle < %d) check_elements_%d(cycle);" % (
                    pad, length - 1, length - 1 + PROBE_CYCLES, chain["index"]))
        lines.append("%s#%g;" % (pad, period - now))
        return lines

    def data_events(self, signal, direction, table, in_loop):
        """Events of a # character: the chain's stream on a scan input, its delayed stream strobed on a scan output."""
        if not in_loop:
            raise StilError("%s takes # outside a Shift block" % signal)
        letters = ("0", "1") if direction == "In" else ("L", "H")
        waves = [table["waves"].get((signal, letter)) for letter in letters]
        if None in waves or [at for at, _ in waves[0]] != [at for at, _ in waves[1]]:
            raise StilError("%s needs waveforms %s and %s with the same times in table %s" % (signal, letters[0], letters[1], self.table))
        events = []
        if direction == "In":
            chain = self.scan_in.get(signal)
            if chain is None:
                raise StilError("%s takes # but is no chain's ScanIn" % signal)
            for at, event in waves[0]:
                if event in DRIVES:
                    events.append((at, 1, "%s = STREAM_%d[cycle];" % (signal, chain["index"])))
            return events
        if signal not in self.scan_out:
            raise StilError("%s takes # but is no chain's ScanOut" % signal)
        slot, chain = self.scan_out[signal]
        length = chain["length"]

        # A strobe reads the last cell before this shift's clock edge, so the bit shifted in length shifts before
        for at, event in waves[0]:
            if event in STROBES:
                expected = "STREAM_%d[cycle - %d]" % (chain["index"], length)
                events.append((at, 0, "if (cycle >= %d) begin out_checked[%d]++; if (%s !== %s) miss(%d, -1, cycle, %s, %s); end" % (
                    length, slot, signal, expected, slot, signal, expected)))
        return events


def judge(log, status, chains):
    problems = []
    summary = {int(m.group(1)): tuple(map(int, m.group(2, 3, 4)))
               for m in re.finditer(r"^CHAIN (\d+) outputs (\d+) probes (\d+) misses (\d+)", log, re.M)}
    by_index = {chain["index"]: chain for chain in chains}
    for line in log.splitlines():
        match = re.match(r"MISS chain (\d+) element (-?\d+) cycle (\d+) got (\S+) expected (\S+)", line)
        if match:
            chain = chains[int(match.group(1))]
            position = int(match.group(2))
            where = chain["out"] if position < 0 else "/".join(chain["elements"][position]["path"])
            print("scan: chain %d, %s in shift %s holds %s, %s expected" % (
                chain["index"], where, match.group(3), match.group(4), match.group(5)))
        elif line.startswith("STROBE ") and not line.startswith("STROBE misses"):
            print("scan: %s" % line)
    for step, wanted in (("setup", "1"), ("exit", "0")):
        found = re.search(r"^TEST_MODE %s (\S+)" % step, log, re.M)
        print("scan: test mode after test_%s is %s" % (step, found.group(1) if found else "not shown"))
        if not found or found.group(1) != wanted:
            problems.append("test_%s left test mode at %s, %s wanted" % (step, found.group(1) if found else "nothing shown", wanted))
    strobes = re.search(r"^STROBE misses (\d+)", log, re.M)
    if strobes and int(strobes.group(1)):
        problems.append("%s strobes of the procedures missed" % strobes.group(1))
    if status or "SHIFT done" not in log:
        problems.append("the simulation stopped early (exit %d), see its log" % status)
    for index, chain in sorted(by_index.items()):
        if index not in summary:
            problems.append("chain %d has no result" % index)
            continue
        outputs, probes, misses = summary[index]
        print("scan: chain %d, %s compared with the pattern delayed by %d for %d shifts, %d element probes, %d mismatches" % (
            index, chain["out"], chain["length"], outputs, probes, misses))
        if misses or not outputs or not probes:
            problems.append("chain %d: %d mismatches" % (index, misses))
    return finish(problems)


def finish(problems):
    for problem in problems:
        print("scan: %s" % problem)
    print("scan shift: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0



def read_chains(path, lane_path, problems):
    """Chains of a stitch's chain file in shift order; a lane segment is expanded from the lane's chain file."""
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
            chains[-1]["elements"].append({"path": name.split("/"), "kind": kind, "clock": words[1], "segment": None})
        elif kind == "lane" and not lane_path:
            problems.append("%s line %d: a lane segment needs the lane's chain file" % (path, number))
        elif kind == "lane":
            # INSTANCE CLOCK lane CHAIN: the lane chain's elements inside that instance
            lane = {c["index"]: c for c in read_chains(lane_path, None, problems)}
            segment = lane.get(int(words[3]))
            if segment is None:
                problems.append("%s line %d: the lane has no chain %s" % (path, number, words[3]))
                continue
            for element in segment["elements"]:
                chains[-1]["elements"].append({"path": [name] + element["path"], "kind": element["kind"], "clock": element["clock"],
                                               "segment": "%s chain %s" % (name, words[3])})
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


if __name__ == "__main__":
    sys.exit(main())
