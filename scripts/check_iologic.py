#!/usr/bin/env python3
"""SDRAM pin registers in the I/O cells of a packed or routed nextpnr netlist."""
import json
import re
import sys

# Registers that every SDRAM pin must hold in its I/O cell
PIN_RULES = [
    (re.compile(r"sdram_[ab]_dq\[\d+\]$"), ("input", "output", "tristate")),
    (re.compile(r"sdram_[ab]_dqm\[\d+\]$"), ("output",)),
    (re.compile(r"sdram_[ab]_(addr\[\d+\]|ba\[\d+\]|ras_n|cas_n|we_n)$"), ("output",)),
]
EXPECTED_PINS = 2 * (32 + 4 + 12 + 2 + 3)


def has_register(kind, pio, iologic):
    params = iologic["parameters"] if iologic else {}
    if kind == "input":
        return params.get("FF.INREGMODE") == "FF"
    if kind == "output":
        return params.get("OUTREG.OUTREGMODE") == "FF" and pio["parameters"].get("DATAMUX_OREG") == "IOLDO"
    return params.get("TSREG.OUTREGMODE") == "FF" and pio["parameters"].get("TRIMUX_TSREG") == "IOLTO"


def main():
    if len(sys.argv) != 2:
        print("usage: check_iologic.py NETLIST.json")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
        module = next(iter(design["modules"].values()))
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print("FAIL: cannot read the netlist: %s" % error)
        return 1

    # Name every net bit
    bit_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names.setdefault(bit, name)

    cells = module["cells"]
    checked = failed = missing_pins = 0
    clocks = set()
    for cell_name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = bit_names.get(cell["connections"].get("B", [None])[0], "")
        kinds = next((kinds for pattern, kinds in PIN_RULES if pattern.match(pad)), None)
        if kinds is None:
            continue
        iologic = cells.get(cell_name + "$IOL")
        missing = [kind for kind in kinds if not has_register(kind, cell, iologic)]
        checked += 1
        if missing:
            failed += 1
            missing_pins += 1
            print("FAIL: %s has no %s register in its I/O cell" % (pad, " or ".join(missing)))
        elif iologic:
            clock_bits = iologic["connections"].get("CLK", [])
            clocks.add(bit_names.get(clock_bits[0], "?") if clock_bits else "none")

    if checked != EXPECTED_PINS:
        print("FAIL: found %d SDRAM register pins, expected %d" % (checked, EXPECTED_PINS))
        failed += 1
    if clocks and clocks != {"$glbnet$sys_clk"}:
        print("FAIL: the SDRAM I/O registers must all take $glbnet$sys_clk, found %s" % ", ".join(sorted(clocks)))
        failed += 1
    print("check_iologic: %d SDRAM pins, %d with every register in the I/O cell, clock %s"
          % (checked, checked - missing_pins, ", ".join(sorted(clocks)) or "none"))
    print("check_iologic: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
