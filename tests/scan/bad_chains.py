#!/usr/bin/env python3
# Broken chain description

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a chain description with two faults for the scan shift check")
    parser.add_argument("description")
    parser.add_argument("output")
    args = parser.parse_args()

    # Split into chains
    header = []
    chains = []
    for line in open(args.description):
        if line.startswith("chain "):
            chains.append([line])
        elif chains:
            chains[-1].append(line)
        else:
            header.append(line)
    if len(chains) < 3 or min(len(chain) for chain in chains) < 13:
        sys.exit("bad_chains: %s has too few chains or elements" % args.description)

    # Swap elements 10 and 11 of chain 1
    chains[1][11], chains[1][12] = chains[1][12], chains[1][11]
    print("bad_chains: chain 1 swaps %s and %s" % (chains[1][12].split()[0], chains[1][11].split()[0]))

    # Drop the last element of chain 2 and state one flop less
    words = chains[2][0].split()
    words[4] = str(int(words[4]) - 1)
    dropped = chains[2].pop()
    chains[2][0] = " ".join(words) + "\n"
    print("bad_chains: chain 2 ends one element early, without %s" % dropped.split()[0])

    with open(args.output, "w") as out:
        out.write("".join(header) + "".join("".join(chain) for chain in chains))


if __name__ == "__main__":
    main()
