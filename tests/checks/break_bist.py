#!/usr/bin/env python3
# Broken BIST connection for the BIST check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Swap the two lowest failing-address bits of one lane at the top")
    parser.add_argument("source", help="the top's netlist")
    parser.add_argument("output")
    parser.add_argument("--lane", default="u_lane2")
    args = parser.parse_args()
    text = open(args.source).read()

    # Find the lane's bist_fail_addr connection, most significant bit first
    instance = re.search(r"^\s*eq_lane\s+%s\s*\(" % re.escape(args.lane), text, re.M)
    if not instance:
        sys.exit("break_bist: no lane %s in %s" % (args.lane, args.source))
    connection = re.compile(r"\.bist_fail_addr\(\{([^}]*)\}\)")
    match = connection.search(text, instance.end())
    if not match or text.find(";", instance.end(), match.start()) >= 0:
        sys.exit("break_bist: %s has no bist_fail_addr bus" % args.lane)
    # An escaped name ends at a space, which it keeps
    nets = [net.strip() + (" " if net.strip().startswith("\\") else "") for net in match.group(1).split(",")]
    if len(nets) != 8:
        sys.exit("break_bist: %s connects %d bits of bist_fail_addr, 8 expected" % (args.lane, len(nets)))

    # Swap bits 1 and 0
    nets[-1], nets[-2] = nets[-2], nets[-1]
    print("break_bist: %s bist_fail_addr bits 1 and 0 now drive %s and %s" % (args.lane, nets[-2], nets[-1]))
    text = text[:match.start(1)] + ",\n    ".join(nets) + text[match.end(1):]

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
