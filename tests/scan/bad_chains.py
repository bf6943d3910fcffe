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
    if len(chains) < 4 or min(len(chain) for chain in chains) < 13:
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

    # Move the first lockup latch of chain 3, if it has one, one place later
    latches = [index for index, line in enumerate(chains[3]) if line.split()[-1] == "latch"]
    if latches and latches[0] + 1 < len(chains[3]):
        index = latches[0]
        chains[3][index], chains[3][index + 1] = chains[3][index + 1], chains[3][index]
        print("bad_chains: chain 3 has %s after %s" % (chains[3][index + 1].split()[0], chains[3][index].split()[0]))

    with open(args.output, "w") as out:
        out.write("".join(header) + "".join("".join(chain) for chain in chains))


if __name__ == "__main__":
    main()
