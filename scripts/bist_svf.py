#!/usr/bin/env python3
# Memory BIST access sequence in SVF

import argparse
import math
import re
import sys
from pathlib import Path

# TAP registers
IR_LENGTH = 4
IR_CAPTURE = 0b0001
IDCODE_LENGTH = 32
MBIST_CTRL = 0b1001
MBIST_STATUS = 0b1010
STATUS_LENGTH = 17
STATUS_PASS = 0b1

# Clocks in the bist and tap modes
TCK_PERIOD_NS = 50.0
CORE_PERIOD_NS = 9.434

# The specification's run length, counted from the Update-DR that sets bist_en to the Capture-DR
# that reads the status. From Run-Test/Idle, loading MBIST_STATUS takes 10 TCK and reaching its
# Capture-DR 3 more, so the wait in Run-Test/Idle is the rest of the last whole TCK period in the limit.
RUN_LIMIT_CYCLES = 15000
STATUS_CAPTURE_TCK = 10 + 3


def main():
    parser = argparse.ArgumentParser(description="Write the memory BIST access sequence as SVF")
    parser.add_argument("--tap-rtl", required=True, help="the level's TAP, whose IDCODE_VALUE the sequence checks")
    parser.add_argument("--out", required=True, help="SVF file to write")
    args = parser.parse_args()

    # IDCODE of the level
    try:
        idcode = read_idcode(args.tap_rtl)
    except ValueError as error:
        print("bist_svf: %s" % error)
        print("bist_svf: FAIL")
        return 1
    print("bist_svf: IDCODE %08X from %s" % (idcode, args.tap_rtl))

    # Derive the wait
    limit_ns = RUN_LIMIT_CYCLES * CORE_PERIOD_NS
    capture_tck = math.ceil(limit_ns / TCK_PERIOD_NS) - 1
    wait_tck = capture_tck - STATUS_CAPTURE_TCK
    wait_seconds = wait_tck * TCK_PERIOD_NS * 1e-9
    print("bist_svf: status captured %d TCK (%.1f core cycles) after the start, limit %d core cycles"
          % (capture_tck, capture_tck * TCK_PERIOD_NS / CORE_PERIOD_NS, RUN_LIMIT_CYCLES))
    print("bist_svf: wait of %d TCK in Run-Test/Idle" % wait_tck)

    status_hex = (STATUS_LENGTH + 3) // 4

    def instruction(code):
        return "SIR %d TDI (%X) TDO (%X) MASK (%X);" % (IR_LENGTH, code, IR_CAPTURE, (1 << IR_LENGTH) - 1)

    def status_read():
        return "SDR %d TDI (%0*X) TDO (%0*X) MASK (%X);" % (STATUS_LENGTH, status_hex, 0, status_hex, STATUS_PASS,
                                                             (1 << STATUS_LENGTH) - 1)

    lines = [
        "! izar_dem memory BIST through the TAP",
        "! clk_core runs at 106 MHz (%.2f cycles a TCK period), rst_core_n is released and traffic stopped."
        % (TCK_PERIOD_NS / CORE_PERIOD_NS),
        "! TDO values are those of a passing part.",
        "",
        "FREQUENCY %.1E HZ;" % (1e9 / TCK_PERIOD_NS),
        "HIR 0;",
        "TIR 0;",
        "HDR 0;",
        "TDR 0;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "",
        "! Reset the TAP, which selects IDCODE and clears test_mode and bist_en",
        "TRST ON;",
        "RUNTEST RESET 5 TCK ENDSTATE RESET;",
        "TRST OFF;",
        "STATE IDLE;",
        "",
        "! Check IDCODE",
        "SDR %d TDI (%08X) TDO (%08X) MASK (%08X);" % (IDCODE_LENGTH, 0, idcode, (1 << IDCODE_LENGTH) - 1),
        "",
        "! Start the run: bist_en from 0 to 1",
        instruction(MBIST_CTRL),
        "SDR 1 TDI (1) TDO (0) MASK (1);",
        "",
        "! Wait: the status is captured %d TCK (%.0f core cycles) after bist_en rises" % (capture_tck, capture_tck * TCK_PERIOD_NS / CORE_PERIOD_NS),
        "RUNTEST IDLE %d TCK %.4E SEC ENDSTATE IDLE;" % (wait_tck, wait_seconds),
        "",
        "! Read the status: done 1, fail 0, macro 0, address 0",
        instruction(MBIST_STATUS),
        status_read(),
        "",
        "! Leave BIST mode: bist_en from 1 to 0",
        instruction(MBIST_CTRL),
        "SDR 1 TDI (0) TDO (1) MASK (1);",
        "",
        "! Read the status again, which holds",
        instruction(MBIST_STATUS),
        status_read(),
        "",
        "! Return to IDCODE",
        "STATE RESET;",
        "STATE IDLE;",
    ]

    # Write the file
    path = Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    statements = sum(1 for line in lines if line.endswith(";"))
    print("bist_svf: wrote %s, %d statements" % (path, statements))
    return 0


def read_idcode(path):
    """The one IDCODE_VALUE localparam of a TAP's RTL, as a number of IDCODE_LENGTH bits."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ValueError("can't read the TAP RTL %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"\blocalparam\b[^;=]*\bIDCODE_VALUE\s*=\s*([^;]+);", text)
    if len(found) != 1:
        raise ValueError("%s declares the localparam IDCODE_VALUE %d times, not exactly once" % (path, len(found)))
    literal = found[0].strip()
    match = re.fullmatch(r"(\d+)?\s*'\s*([hHdDbBoO])\s*([0-9a-fA-F_]+)", literal)
    if not match:
        raise ValueError("%s: IDCODE_VALUE = %s is not a sized or based number" % (path, literal))
    width = int(match.group(1)) if match.group(1) else None
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2).lower()]
    try:
        value = int(match.group(3).replace("_", ""), base)
    except ValueError:
        raise ValueError("%s: IDCODE_VALUE = %s is not a number" % (path, literal))
    if width != IDCODE_LENGTH or value >> IDCODE_LENGTH:
        raise ValueError("%s: IDCODE_VALUE = %s is not %d bits wide" % (path, literal, IDCODE_LENGTH))

    # IEEE 1149.1 fixes bit 0 of every IDCODE at 1
    if not value & 1:
        raise ValueError("%s: IDCODE_VALUE = %s has bit 0 clear" % (path, literal))
    return value


if __name__ == "__main__":
    sys.exit(main())
