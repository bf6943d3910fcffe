#!/usr/bin/env python3
# Broken path for the flat timing check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Break one register path in a SPEF or a netlist, or add spare flops to a netlist")
    parser.add_argument("kind", choices=["spef", "netlist", "spare"])
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.source).read()

    # Drop the parasitics of the first net that a flop output drives
    if args.kind == "spef":
        sections = re.split(r"(?m)^(?=\*D_NET )", text)
        for index, section in enumerate(sections):
            if section.startswith("*D_NET ") and re.search(r"^\*[IP] \S+:Q O", section, re.M):
                print("break_path: %s loses its parasitics" % section.split()[1])
                del sections[index]
                break
        else:
            sys.exit("break_path: no net driven by a flop in %s" % args.source)
        text = "".join(sections)

    # Add two spare flops on the tie cells' nets: spare_regs_flop_0 with its clock tied and its D on the
    # first scan flop's output, and spare_regs_flop_1 with its clock on that output too
    elif args.kind == "spare":
        flop = re.search(r"sg13g2_sdf\w+\s+(\S+)\s*\([^;]*?\.Q\(([^)]*)\)", text, re.S)
        low = re.search(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^)]*)\)", text)
        high = re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]*)\)", text)
        if not (flop and low and high):
            sys.exit("break_path: no scan flop, tie-low or tie-high cell in %s" % args.source)
        live, low, high = flop.group(2), low.group(1), high.group(1)
        cells = ""
        for name, clock in (("spare_regs_flop_0", low), ("spare_regs_flop_1", live)):
            cells += " sg13g2_sdfrbpq_1 %s (.CLK(%s), .D(%s), .SCD(%s), .SCE(%s), .RESET_B(%s));\n" % (
                name, clock, live, low, low, high)
        end = text.rindex("endmodule")
        text = text[:end] + cells + text[end:]
        print("break_path: spare_regs_flop_0 has its clock on %s and spare_regs_flop_1 on %s, the output of %s" % (
            low, live.strip(), flop.group(1)))

    # Open the clock pin of the first scan flop
    else:
        match = re.search(r"sg13g2_sdf\w+\s+(\S+)\s*\([^;]*?\.CLK\(([^)]*)\)", text, re.S)
        if not match:
            sys.exit("break_path: no scan flop in %s" % args.source)
        print("break_path: %s loses its clock %s" % (match.group(1), match.group(2).strip()))
        text = text[:match.start(2)] + text[match.end(2):]

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
