#!/usr/bin/env python3
"""Device utilisation after nextpnr packing, with the I/O registers it must hold."""
import re
import sys

# Every port has its own pad. The I/O logic holds both SDRAM clock outputs and, per
# SDRAM, RAS, CAS, WE, two bank bits, twelve address bits, four mask bits and the 32 data
# bits, whose cells hold the output, output enable and read capture registers.
EXPECTED = {
    "TRELLIS_IO": 157,
    "IOLOGIC": 2 + 2 * (3 + 2 + 12 + 4 + 32),
    "SIOLOGIC": 22,
    "EHXPLLL": 1,
    "USRMCLK": 1,
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pack_report.py NEXTPNR_LOG")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    if "Program finished normally" not in text:
        sys.exit("pack_report: nextpnr did not finish normally")

    section = text.split("Info: Device utilisation:")
    if len(section) < 2:
        sys.exit("pack_report: no device utilisation section")
    used = {}
    for line in section[-1].splitlines():
        match = re.match(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if match:
            used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for line in text.split("Info: Device utilisation:")[0].splitlines():
        match = re.match(r"^Info:\s+Total LUT4s:\s+(\d+)/(\d+)", line)
        if match:
            used["LUT4"] = (int(match.group(1)), int(match.group(2)))

    failed = 0
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        if cell not in used:
            print("pack_report: no %s line" % cell)
            failed += 1
            continue
        count, capacity = used[cell]
        print("%-12s %8d %8d %5.1f%%" % (cell, count, capacity, 100.0 * count / capacity))
    for cell, count in EXPECTED.items():
        if cell in used and used[cell][0] != count:
            print("pack_report: %s is %d, expected %d" % (cell, used[cell][0], count))
            failed += 1
    checks = 7 + len(EXPECTED)
    print("pack_report: %d passed, %d failed" % (checks - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
