#!/usr/bin/env python3
"""SDRAM pin register resets, one I/O bank per reset net."""
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# Pins whose registers must carry a reset, the same set as the I/O register check
RESET_PINS = re.compile(r"sdram_[ab]_(dq\[\d+\]|dqm\[\d+\]|addr\[\d+\]|ba\[\d+\]|ras_n|cas_n|we_n)$")
EXPECTED_PINS = 2 * (32 + 4 + 12 + 2 + 3)

# Tie-off nets of the nextpnr packer, which are not resets
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def fail(message):
    print("check_reset_banks: FAIL: %s" % message)
    return 1


def load_banks(lpf_path):
    with open(DATABASE) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    ball_bank = {ball: metadata[(loc["row"], loc["col"], loc["pio"])]
                 for ball, loc in database["packages"][PACKAGE].items()}
    banks = {}
    with open(lpf_path) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
            if match and match.group(1).startswith("sdram_"):
                banks[match.group(1)] = ball_bank[match.group(2)]
    return banks


def top_module(design):
    modules = design["modules"]
    for name, module in modules.items():
        if str(module.get("attributes", {}).get("top", "0")).strip("0") != "":
            return module
    return next(module for module in modules.values() if "sdram_a_dq" in module.get("ports", {})
                or any(key.startswith("sdram_a_dq") for key in module.get("netnames", {})))


def net_names(module):
    # Prefer the shortest name without a generated part for every net bit
    names = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else "%s[%d]" % (name, index)
            best = names.get(bit)
            if best is None or (label.count("$"), len(label)) < (best.count("$"), len(best)):
                names[bit] = label
    return names


def main():
    if len(sys.argv) != 3:
        print("usage: check_reset_banks.py NETLIST.json CONSTRAINTS.lpf")
        return 2

    # Read the bank of every SDRAM pin and the netlist
    print("check_reset_banks: reading %s and %s" % (sys.argv[2], DATABASE))
    try:
        banks = load_banks(sys.argv[2])
    except (OSError, ValueError, KeyError) as error:
        return fail("cannot read the pin banks: %s" % error)
    if not banks:
        return fail("no SDRAM pin is placed in %s" % sys.argv[2])
    print("check_reset_banks: reading %s" % sys.argv[1])
    try:
        with open(sys.argv[1]) as handle:
            module = top_module(json.load(handle))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        return fail("cannot read the netlist: %s" % error)
    names = net_names(module)
    cells = module["cells"]

    # Find the pad of every SDRAM pin, directly on a port or through its I/O buffer
    pad_of_bit = {}
    for port, net in module.get("ports", {}).items():
        for index, bit in enumerate(net["bits"]):
            label = port if len(net["bits"]) == 1 else "%s[%d]" % (port, index)
            if label in banks:
                pad_of_bit[bit] = label
    if not pad_of_bit:
        pad_of_bit = {bit: name for bit, name in names.items() if name in banks}

    # Collect the registers of each pad with their reset net
    registers = []
    output_bits = {}
    input_bits = {}
    for cell_name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad_bits = cell["connections"].get("B", [])
        pad = pad_of_bit.get(pad_bits[0]) if pad_bits else None
        if pad is None:
            continue
        for pin in ("I", "T"):
            for bit in cell["connections"].get(pin, []):
                output_bits[bit] = pad
        for bit in cell["connections"].get("O", []):
            input_bits[bit] = pad
        iologic = cells.get(cell_name + "$IOL")
        if iologic is not None:
            registers.append((pad, iologic["connections"].get("LSR", []), "I/O cell"))
    for bit, pad in pad_of_bit.items():
        output_bits.setdefault(bit, pad)

    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        connections = cell["connections"]
        pad = next((output_bits[bit] for bit in connections.get("Q", []) if bit in output_bits), None)
        if pad is None:
            pad = next((input_bits[bit] for bit in connections.get("DI", []) + connections.get("M", [])
                        if bit in input_bits), None)
        if pad is not None:
            registers.append((pad, connections.get("LSR", []), "flip-flop"))

    # Group the registers by reset net
    per_net = {}
    pins_with_reset = set()
    for pad, lsr, kind in registers:
        if not lsr or not isinstance(lsr[0], int):
            continue
        net = names.get(lsr[0], "net %d" % lsr[0])
        if net in CONSTANT_NETS:
            continue
        entry = per_net.setdefault(net, {"banks": set(), "count": 0, "kinds": set()})
        entry["banks"].add(banks[pad])
        entry["count"] += 1
        entry["kinds"].add(kind)
        pins_with_reset.add(pad)

    failed = 0
    for net, entry in sorted(per_net.items()):
        spread = len(entry["banks"]) > 1
        failed += spread
        print("check_reset_banks: %-40s %3d %s, bank %s%s"
              % (net, entry["count"], " and ".join(sorted(entry["kinds"])),
                 ", ".join(str(bank) for bank in sorted(entry["banks"])),
                 "  FAIL: more than one bank" if spread else ""))

    expected = {pad for pad in banks if RESET_PINS.match(pad)}
    missing = sorted(expected - pins_with_reset)
    if len(expected) != EXPECTED_PINS:
        failed += fail("the constraints place %d SDRAM register pins, expected %d" % (len(expected), EXPECTED_PINS))
    if missing:
        failed += fail("no reset register found for %d pins, first %s" % (len(missing), missing[0]))
    print("check_reset_banks: %d pins with reset registers, %d reset nets, %d spanning banks"
          % (len(pins_with_reset & expected), len(per_net), sum(len(e["banks"]) > 1 for e in per_net.values())))
    print("check_reset_banks: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
