#!/usr/bin/env python3
"""Routed pad-to-register and register-to-pad delays of the SDRAM and RGMII pins."""
import json
import re
import sys

BUDGET_PINS = re.compile(r"(sdram_[ab]_(dq|dqm|addr|ba)\[\d+\]|sdram_[ab]_(ras_n|cas_n|we_n)"
                         r"|(corr|host)_rgmii_(rxd|txd)\[\d+\]|(corr|host)_rgmii_(rx_ctl|tx_ctl|txc))$")
EXPECTED_PINS = 2 * (32 + 4 + 12 + 2 + 3) + 2 * (4 + 4 + 3)
CELL_PORTS = {"FF.INREGMODE": "input register", "OUTREG.OUTREGMODE": "output register",
              "TSREG.OUTREGMODE": "tristate register"}


def main():
    if len(sys.argv) != 3:
        print("usage: io_budget.py ROUTED.json REPORT.json")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        with open(sys.argv[2]) as handle:
            nets = json.load(handle)["detailed_net_timings"]
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print("FAIL: cannot read the routed netlist and its detailed timing report: %s" % error)
        return 1

    # Name the pad of every I/O cell
    bit_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names.setdefault(bit, name)
    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            pad = bit_names.get(cell["connections"].get("B", [None])[0], "")
            if BUDGET_PINS.match(pad):
                pads[name] = pad

    # Collect the routed nets that leave or reach each pad's cells
    routes = {pad: [] for pad in pads.values()}
    for net in nets:
        driver = net["driver"].replace("$IOL", "")
        for endpoint in net["endpoints"]:
            cell = endpoint["cell"].replace("$IOL", "")
            delay = endpoint["delay"]
            delay = max(delay) if isinstance(delay, list) else delay
            if driver in pads and net["port"] == "INDD":
                routes[pads[driver]].append("delay line to register %.3f ns" % delay)
            elif driver in pads and net["port"] == "O":
                routes[pads[driver]].append("pad to %s.%s %.3f ns" % (endpoint["cell"], endpoint["port"], delay))
            elif endpoint["cell"] in pads and endpoint["port"] in ("I", "T"):
                routes[pads[cell]].append("%s to pad %.3f ns" % (net["driver"], delay))

    # Print every pin, and fail on a pin with neither an I/O cell register nor a route
    failed = 0
    for name, pad in sorted(pads.items(), key=lambda item: item[1]):
        iologic = module["cells"].get(name + "$IOL", {})
        params = iologic.get("parameters", {})
        registers = [label for key, label in CELL_PORTS.items() if params.get(key) == "FF"]
        if params.get("MODE") == "IDDRX1_ODDRX1":
            registers.append("DDR registers")
        taps = int(params.get("DELAY.DEL_VALUE", "0") or "0", 2)
        inside = ", ".join(registers) if registers else "none"
        if taps:
            inside += ", delay %d taps" % taps
        print("%-24s in I/O cell: %-60s %s" % (pad, inside, "; ".join(routes[pad]) or "no fabric route"))
        if not registers and not routes[pad]:
            print("FAIL: %s has no register in its I/O cell and no routed path in the report" % pad)
            failed += 1
    if len(pads) != EXPECTED_PINS:
        print("FAIL: found %d budget pins, expected %d" % (len(pads), EXPECTED_PINS))
        failed += 1
    print("io_budget: clock network arrival is not in the nextpnr report, so the budgets keep it assumed")
    print("io_budget: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
