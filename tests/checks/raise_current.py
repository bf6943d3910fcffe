#!/usr/bin/env python3
# Supply currents with one segment raised

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy sign-off's supply currents, with one wire segment's current raised")
    parser.add_argument("ir", help="sign-off's ir folder")
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--amperes", default="1.000e-02")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Copy the logs and the other nets' currents
    names = sorted(name for name in os.listdir(args.ir) if name.endswith((".log", ".current.csv")))
    for name in names:
        if name != args.net + ".current.csv":
            shutil.copy(os.path.join(args.ir, name), args.out)

    # Raise the first wire segment of the layer
    raised = None
    with open(os.path.join(args.ir, args.net + ".current.csv")) as source, \
            open(os.path.join(args.out, args.net + ".current.csv"), "w") as copy:
        for line in source:
            fields = line.rstrip("\n").split(",")
            if raised is None and len(fields) == 7 and fields[0] == fields[3] == args.layer:
                raised = "(%.3f %.3f) to (%.3f %.3f)" % tuple(float(fields[index]) for index in (1, 2, 4, 5))
                print("raise_current: %s %s %s from %s A to %s A" % (args.net, args.layer, raised, fields[6], args.amperes))
                fields[6] = args.amperes
                line = ",".join(fields) + "\n"
            copy.write(line)
    if raised is None:
        print("raise_current: %s has no %s segment" % (args.net, args.layer))
        return 1
    print("raise_current: copied %s to %s" % (", ".join(names), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
