#!/usr/bin/env python3
# Ingest core reset fan-out check
import argparse
import collections
import json
import sys

STORAGE = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"}


def main():
    parser = argparse.ArgumentParser(description="Report the LUT levels between a reset net and every register pin")
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("reset", help="name of the reset net in the top module")
    parser.add_argument("--max-levels", type=int, default=2, help="most LUT levels allowed after the reset")
    parser.add_argument("--max-gated", type=int, default=32, help="most register pins allowed behind a LUT")
    args = parser.parse_args()

    # Load the top module
    print("reset check: reading %s" % args.netlist, flush=True)
    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("reset check: FAIL, no single top module in %s" % args.netlist)
    top = tops[0]
    if args.reset not in top["netnames"]:
        sys.exit("reset check: FAIL, net %s not found" % args.reset)
    reset_bit = top["netnames"][args.reset]["bits"][0]

    # Index the loads of every net
    cells = top["cells"]
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    loads[bit].append((name, pin))

    # Walk forward through LUTs, keeping the longest level count to each net
    level = {reset_bit: 0}
    pending = [reset_bit]
    while pending:
        bit = pending.pop()
        for name, pin in loads[bit]:
            if cells[name]["type"] != "LUT4":
                continue
            output = cells[name]["connections"]["Z"][0]
            if level.get(output, -1) < level[bit] + 1:
                level[output] = level[bit] + 1
                pending.append(output)
                if level[output] > 64:
                    sys.exit("reset check: FAIL, combinational loop behind the reset")

    # Name each register by its output net, or by the cell for a RAM
    names = {}
    for name, net in top["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                if bit not in names or len(name) < len(names[bit]):
                    names[bit] = name.split("[")[0]

    # Collect the register pins that the reset reaches
    direct = collections.Counter()
    gated = collections.Counter()
    for bit, count in level.items():
        for name, pin in loads[bit]:
            cell = cells[name]
            if cell["type"] not in STORAGE:
                continue
            output = cell["connections"].get("Q") or cell["connections"].get("DO") or [None]
            register = names.get(output[0], name.split("[")[0])
            if count == 0:
                direct[cell["type"] + "." + pin] += 1
            else:
                gated[(count, cell["type"] + "." + pin, register)] += 1

    for key, count in sorted(direct.items()):
        print("reset check: %5d %-18s straight from the reset" % (count, key))
    worst = 0
    total = 0
    for (levels, key, source), count in sorted(gated.items(), reverse=True):
        print("reset check: %5d %-18s after %d LUT levels  %s" % (count, key, levels, source))
        worst = max(worst, levels)
        total += count

    failed = 0
    if not direct:
        print("reset check: the reset reaches no register directly")
        failed += 1
    if worst > args.max_levels:
        print("reset check: %d LUT levels after the reset, limit %d" % (worst, args.max_levels))
        failed += 1
    if total > args.max_gated:
        print("reset check: %d register pins behind LUTs, limit %d" % (total, args.max_gated))
        failed += 1
    print("reset check: %d register pins through LUTs, at most %d levels" % (total, worst))
    print("%d passed, %d failed" % (3 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
