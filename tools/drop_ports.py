#!/usr/bin/env python3
"""Copy a netlist with some output ports turned into plain wires, for the equivalence check."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text, header = re.subn(r"(\(|,)(\s*)%s\s*(,|\))" % re.escape(port),
                               lambda m: m.group(1) if m.group(3) == "," else m.group(3), text, count=1)
        text, declared = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(port),
                                 r"\1wire\2", text, count=1, flags=re.M)
        if not header or not declared:
            raise SystemExit("drop_ports: %s is no output port of %s" % (port, source))
        print("drop_ports: %s is a wire in %s" % (port, target))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
