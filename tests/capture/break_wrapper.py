#!/usr/bin/env python3
# Memory wrapper without its test-mode value

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|s?lgcp)")
SAME = re.compile(r"sg13g2_(buf|dlygate)")
INVERTED = re.compile(r"sg13g2_inv")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Tie one memory wrapper's test-mode select to the functional value in a copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="the level's module")
    parser.add_argument("--wrapper", required=True, help="the wrapper's instance, such as u_surv")
    parser.add_argument("--test-mode", required=True, help="the net that carries test mode into the level")
    parser.add_argument("--library", nargs="+", required=True, help="the kit's cell models, for pin directions")
    parser.add_argument("--cells", required=True, help="where to list the capture registers that lose their test-mode value")
    args = parser.parse_args()

    # Pin directions of the kit's cells
    outputs = {}
    for path in args.library:
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", Path(path).read_text(), re.S | re.M):
            outputs[name] = {pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for pin in line.split(",")}

    # Cells of the level and the driver of each net
    text = Path(args.netlist).read_text()
    module = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(args.module), text, re.S | re.M)
    if not module:
        sys.exit("break: %s is not in %s" % (args.module, args.netlist))
    cells = []
    for match in CELL.finditer(module.group(0)):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign") or master not in outputs:
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells.append({"master": master, "name": name.lstrip("\\"), "pins": connections,
                      "start": module.start() + match.start(), "end": module.start() + match.end()})
    driver = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]]:
                driver[net] = cell

    # Test mode and its buffer tree, with each net's polarity
    start = args.test_mode if args.test_mode.startswith("\\") or re.fullmatch(r"[\w\[\]]+", args.test_mode) else "\\" + args.test_mode
    tree = {start: 0}
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in outputs[cell["master"]]:
                loads.setdefault(net, []).append(cell)
    pending = [start]
    while pending:
        net = pending.pop()
        for cell in loads.get(net, []):
            inverted = bool(INVERTED.match(cell["master"]))
            if not (inverted or SAME.match(cell["master"])):
                continue
            for pin, out in cell["pins"].items():
                if pin in outputs[cell["master"]] and out not in tree:
                    tree[out] = tree[net] ^ inverted
                    pending.append(out)
    print("break: test mode reaches %d nets through buffers and inverters" % len(tree))

    # Capture registers of the wrapper and the logic in front of their D pins
    prefix = args.wrapper + ".dout["
    registers = [cell for cell in cells if cell["name"].startswith(prefix) and SEQUENTIAL.match(cell["master"])]
    if not registers:
        sys.exit("break: %s has no capture registers %s*" % (args.module, prefix))
    cone = {}
    pending = [register["pins"]["D"] for register in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in tree:
            continue
        seen.add(net)
        cell = driver.get(net)
        if cell is None or SEQUENTIAL.match(cell["master"]):
            continue
        cone[cell["name"]] = cell
        pending += [net for pin, net in cell["pins"].items() if pin not in outputs[cell["master"]]]

    # Tie each test-mode input in that logic to the value it has outside test mode
    edits = []
    for cell in cone.values():
        tied = {pin: "1'b%d" % tree[net] for pin, net in cell["pins"].items()
                if pin not in outputs[cell["master"]] and net in tree}
        if tied:
            edits.append((cell, tied))
    if not edits:
        sys.exit("break: no test-mode input in front of %d capture registers of %s" % (len(registers), args.wrapper))
    pieces = []
    position = 0
    for cell, tied in sorted(edits, key=lambda edit: edit[0]["start"]):
        instance = text[cell["start"]:cell["end"]]
        for pin, value in tied.items():
            instance = re.sub(r"\.%s\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin, ".%s(%s)" % (pin, value), instance, count=1)
        pieces += [text[position:cell["start"]], instance]
        position = cell["end"]
    pieces.append(text[position:])
    Path(args.output).write_text("".join(pieces))
    Path(args.cells).write_text("".join("%s\n" % cell["name"] for cell in sorted(registers, key=lambda cell: cell["name"])))
    print("break: tied %d test-mode pins of %d cells in front of %d capture registers of %s, wrote %s" % (
        sum(len(tied) for _, tied in edits), len(edits), len(registers), args.wrapper, args.output))


if __name__ == "__main__":
    main()
