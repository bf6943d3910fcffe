#!/usr/bin/env python3
# Broken STIL scan description

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a STIL scan description with faults for the scan shift check")
    parser.add_argument("fault", choices=["chains", "test-mode"])
    parser.add_argument("description")
    parser.add_argument("output")
    args = parser.parse_args()
    lines = open(args.description).read().split("\n")
    if args.fault == "chains":
        break_chains(lines)
    else:
        break_test_mode(lines)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))


def chain_block(lines, index):
    """First line, ScanLength line, first cell line and closing ';' line of a chain."""
    start = next((number for number, line in enumerate(lines) if line.strip() == 'ScanChain "chain%d" {' % index), None)
    if start is None:
        sys.exit("bad_stil: the description has no chain%d" % index)
    length = next(number for number in range(start, len(lines)) if lines[number].strip().startswith("ScanLength"))
    cells = next(number for number in range(start, len(lines)) if lines[number].strip() == "ScanCells") + 1
    end = next(number for number in range(cells, len(lines)) if lines[number].strip() == ";")
    if end - cells < 13:
        sys.exit("bad_stil: chain%d has too few cells" % index)
    return start, length, cells, end


def break_chains(lines):
    # Swap cells 10 and 11 (from 0) of chain 1
    _, _, cells, _ = chain_block(lines, 1)
    lines[cells + 10], lines[cells + 11] = lines[cells + 11], lines[cells + 10]
    print("bad_stil: chain 1 swaps %s and %s" % (lines[cells + 11].strip(), lines[cells + 10].strip()))

    # End chain 2 one cell early and state one cell less
    _, length, _, end = chain_block(lines, 2)
    count = int(re.search(r"\d+", lines[length]).group())
    lines[length] = lines[length].replace(str(count), str(count - 1))
    dropped = lines.pop(end - 1)
    print("bad_stil: chain 2 ends one cell early, without %s" % dropped.strip())

    # Move the first lockup latch of chain 3, if it has one, one cell later
    start, _, cells, _ = chain_block(lines, 3)
    for number in range(start, cells):
        found = re.search(r"(lockup latch \"[^\"]+\" after cell )(\d+)", lines[number])
        if found:
            lines[number] = lines[number].replace(found.group(0), found.group(1) + str(int(found.group(2)) + 1))
            print("bad_stil: chain 3 has its first lockup latch after cell %d, not %s" % (int(found.group(2)) + 1, found.group(2)))
            break


def break_test_mode(lines):
    # Set the opposite test mode in test_setup and in test_exit: the TEST_MODE register bit that the
    # TAP shifts at the top, the test_mode port at the lane
    for procedure in ("test_setup", "test_exit"):
        start = next((number for number, line in enumerate(lines) if line.strip() == '"%s" {' % procedure), None)
        if start is None:
            sys.exit("bad_stil: the description has no %s procedure" % procedure)
        end = next(number for number in range(start, len(lines)) if lines[number].strip() == "}")
        marker = next((number for number in range(start, end) if "Shift-DR" in lines[number]), None)
        number, signal = (marker + 1, "tdi") if marker is not None else (start + 2, "test_mode")
        found = re.search(r'"%s" = ([01]);' % signal, lines[number])
        if not found:
            sys.exit("bad_stil: %s sets no test mode on %s" % (procedure, signal))
        flipped = "1" if found.group(1) == "0" else "0"
        lines[number] = lines[number].replace(found.group(0), '"%s" = %s;' % (signal, flipped))
        print("bad_stil: %s sets %s to %s for test mode, not %s" % (procedure, signal, flipped, found.group(1)))

if __name__ == "__main__":
    main()
