#!/usr/bin/env python3
# Spare flop with a live clock for the floorplan check

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import kit  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Move one spare flop's clock pin from its tie net onto a flop's clock net")
    parser.add_argument("source", help="a level's DEF with spare flops")
    parser.add_argument("output")
    parser.add_argument("--settings", required=True, help="the level's settings, which give spare_pattern")
    args = parser.parse_args()
    patterns = kit.tcl_list(kit.read_settings(args.settings).get("spare_pattern", ""))
    if not patterns:
        sys.exit("untie_spare: %s sets no spare_pattern" % args.settings)
    print("untie_spare: reading", args.source)
    text = open(args.source).read()

    # Pick the first spare flop and the first other scan flop
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    flops = sorted(re.findall(r"^\s*- (\S+) sg13g2_sdf\w+ ", components, re.M))
    spares = [name for name in flops if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    others = [name for name in flops if name not in spares]
    if not spares or not others:
        sys.exit("untie_spare: %d spare flops and %d other scan flops in %s, one of each needed" % (
            len(spares), len(others), args.source))
    spare, victim = spares[0], others[0]

    # Find the nets on both clock pins
    nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
    entries = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(0), re.S | re.M):
        for name in (spare, victim):
            if re.search(r"\(\s*%s\s+CLK\s*\)" % re.escape(name), entry.group(2).split("+")[0]):
                entries[name] = entry
    if len(entries) != 2:
        sys.exit("untie_spare: no clock net found for %s" % " and ".join(n for n in (spare, victim) if n not in entries))
    tie, clock = entries[spare], entries[victim]

    # Move the spare's clock pin onto the other flop's clock net
    term = re.compile(r"\s*\(\s*%s\s+CLK\s*\)" % re.escape(spare))
    tie_text = term.sub("", tie.group(0), count=1)
    clock_text = clock.group(0).replace("- %s " % clock.group(1), "- %s ( %s CLK ) " % (clock.group(1), spare), 1)
    edits = sorted([(tie.start(), tie.end(), tie_text), (clock.start(), clock.end(), clock_text)], reverse=True)
    section = nets.group(0)
    for start, end, replacement in edits:
        section = section[:start] + replacement + section[end:]
    text = text[:nets.start()] + section + text[nets.end():]
    print("untie_spare: %s CLK moved from %s to %s, the clock of %s" % (spare, tie.group(1), clock.group(1), victim))

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
