#!/usr/bin/env python3
# Broken path for the flat timing check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Break one register path in a SPEF or a netlist")
    parser.add_argument("kind", choices=["spef", "netlist"])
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
