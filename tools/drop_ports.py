#!/usr/bin/env python3
"""Copy a netlist for the equivalence check: some output ports turned into plain wires, and with
--tie-scan-data the scan data input of every scan flop tied low.

The check holds scan_en at 0, so a scan flop's scan data input is never selected. eqcheck's control
rule still counts it as a reader of the flop before it in the chain, and where the scan flop drives
an output port directly, it reports that earlier register as a control hazard that the RTL lacks
(job_data_in[18] ahead of smp_addr[0] in one placed lane). Tying the scan data inputs low in the
copy leaves the compared function as it is, since scan_en is 0, and keeps the control rule on; the
chains themselves are proven by the scan shift simulation.
"""

import re
import sys

SCAN_DATA = re.compile(r"(\bsg13g2_sdf\w+\s+\\?\S+\s*\([^;]*?\.SCD\()([^()]*)(\))", re.S)


def main():
    args = sys.argv[1:]
    tie = "--tie-scan-data" in args
    args = [arg for arg in args if arg != "--tie-scan-data"]
    source, target, *ports = args
    text = open(source).read()
    for port in ports:
        text, header = re.subn(r"(\(|,)(\s*)%s\s*(,|\))" % re.escape(port),
                               lambda m: m.group(1) if m.group(3) == "," else m.group(3), text, count=1)
        text, declared = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(port),
                                 r"\1wire\2", text, count=1, flags=re.M)
        if not header or not declared:
            raise SystemExit("drop_ports: %s is no output port of %s" % (port, source))
        print("drop_ports: %s is a wire in %s" % (port, target))
    if tie:
        flops = len(re.findall(r"\bsg13g2_sdf\w+\s", text))
        text, tied = SCAN_DATA.subn(lambda m: m.group(1) + "1'b0" + m.group(3), text)
        if tied == 0 or tied != flops:
            raise SystemExit("drop_ports: tied %d scan data inputs of %d scan flops in %s" % (tied, flops, source))
        print("drop_ports: %d scan data inputs tied low in %s" % (tied, target))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
