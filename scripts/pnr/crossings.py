#!/usr/bin/env python3
# Routed delays of the clock domain crossings
import argparse
import json
import os
import re
import sys

from clock_targets import targets_mhz

# Clock periods in ns
PERIODS = {name: 1000.0 / mhz for name, mhz in targets_mhz().items() if name != "sdram_forward_clk"}

# Clock pairs that the crossing list of the specification covers. The SDRAM read data is
# captured on sys_clk in the I/O cells, so it crosses no clock.
REQUIRED_PAIRS = [("core_clk", "sys_clk"), ("sys_clk", "core_clk"), ("corr_rgmii_rxc", "sys_clk"),
                  ("host_rgmii_rxc", "sys_clk")]

# Destination edges between a word's write and its capture, from the RTL. A handshake word
# is taken two edges after the first synchronizer stage can see the request. An asynchronous
# FIFO word is taken three edges after it: the second stage, the registered empty flag and
# the prefetch register. Any other word qualified by a synchronizer gets one edge.
HANDSHAKE_EDGES = 2
FIFO_EDGES = 3
OTHER_EDGES = 1

TRELLIS_TIMING = "ECP5/timing/speed_7/cells.json"
TRELLIS_ROOTS = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

GRAY = re.compile(r"_gray$")
SYNC_STAGE = re.compile(r"\.(stage|\w*gray_meta)_TRELLIS_FF_Q(_\d+)?$")
HANDSHAKE_WORD = re.compile(r"\.dst_data_TRELLIS_FF_Q(_\d+)?$")
FIFO_MEMORY = re.compile(r"^(.*)\.memory\.\d+\.\d+\$DPRAM_COMB\d$")
LOG_DELAY = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([\d.]+) ns")


def clock_name(event):
    name = event.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")
    return name.replace("$TRELLIS_IO_IN", "")


def bus_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def trellis_figures(path):
    """Slice register setup and distributed RAM write-to-output delay, worst corner, in ns."""
    with open(path) as handle:
        cells = json.load(handle)
    setup = max(entry["setup"][2] for entry in cells["SLOGICB"]
                if entry["type"] == "SetupHold" and entry["pin"][:2] in ("M0", "M1", "DI"))
    write_to_output = max(entry["rising"][2] for entry in cells["SDPRAME"]
                          if entry["type"] == "IOPath" and entry["from_pin"] == "WCK")
    return setup / 1000.0, write_to_output / 1000.0


def varying_inputs(cell, constants):
    return sum(1 for port in "ABCD" if cell["connections"].get(port) and
               cell["connections"][port][0] not in constants)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json written with --detailed-timing-report")
    parser.add_argument("log", help="nextpnr.log of the same run")
    parser.add_argument("routed", help="routed.json of the same run")
    parser.add_argument("--trellis-db", help="Trellis database folder (default: the installed one)")
    parser.add_argument("--data-limit-ns", type=float,
                        help="replace every word limit by this figure, to show that the check fails")
    parser.add_argument("--all", action="store_true", help="list the synchronizer inputs and resets too")
    args = parser.parse_args()

    # Read the report, the log, the routed netlist and the cell figures
    print(f"crossings: reading {args.report}, {args.log} and {args.routed}")
    roots = [args.trellis_db] if args.trellis_db else TRELLIS_ROOTS
    timing = next((os.path.join(root, TRELLIS_TIMING) for root in roots
                   if os.path.exists(os.path.join(root, TRELLIS_TIMING))), None)
    if timing is None:
        print(f"crossings: FAIL, no {TRELLIS_TIMING} under {', '.join(roots)}")
        return 1
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log_lines = handle.read().splitlines()
        with open(args.routed) as handle:
            routed = json.load(handle)
        setup, write_to_output = trellis_figures(timing)
    except (OSError, ValueError, KeyError) as error:
        print(f"crossings: FAIL, cannot read the inputs ({error})")
        return 1
    print(f"crossings: slice register setup {setup:.3f} ns, distributed RAM WCK to F {write_to_output:.3f} ns "
          f"(speed grade 7, {timing})")
    failures = []
    module = next(iter(routed["modules"].values()))
    cells = module["cells"]
    constants = {bits[0] for name, net in module["netnames"].items()
                 if name in ("$PACKER_GND_NET", "$PACKER_VCC_NET") for bits in [net["bits"]]}

    # Worst path per clock pair, as nextpnr reports it
    if "critical_paths" not in report:
        print("crossings: FAIL, the report has no critical_paths section")
        return 1
    worst = {}
    for path in report["critical_paths"]:
        launch, capture = clock_name(path["from"]), clock_name(path["to"])
        if launch == capture or "<async>" in (launch, capture):
            continue
        delay = sum(step["delay"] for step in path["path"])
        routing = sum(step["delay"] for step in path["path"] if step["type"] == "routing")
        worst[(launch, capture)] = (delay, routing)
    routed_at = [index for index, line in enumerate(log_lines) if "Routing complete" in line]
    logged = {}
    for line in log_lines[routed_at[-1] if routed_at else len(log_lines):]:
        match = LOG_DELAY.search(line)
        if match:
            logged[(clock_name(match.group(1)), clock_name(match.group(2)))] = float(match.group(3))
    print("| Launch | Capture | Worst path ns | Routing ns | Log ns |")
    print("|---|---|---|---|---|")
    for pair in sorted(worst):
        delay, routing = worst[pair]
        print(f"| {pair[0]} | {pair[1]} | {delay:.2f} | {routing:.2f} | {logged.get(pair, float('nan')):.2f} |")
    for pair in REQUIRED_PAIRS:
        if pair not in worst:
            failures.append(f"no path {pair[0]} -> {pair[1]} in the report")
        if pair not in logged:
            failures.append(f"no 'Max delay' line for {pair[0]} -> {pair[1]} after routing in the log")
    print()

    # Per-bus figures need the detailed net timings
    if "detailed_net_timings" not in report:
        failures.append("the report has no detailed_net_timings section (run nextpnr with "
                        "--detailed-timing-report); nextpnr reports only the worst path per clock pair")
        for failure in failures:
            print(f"crossings: FAIL, {failure}")
        return 1

    # Sort every crossing endpoint into gray pointers, other synchronizer inputs, resets and words
    buses = {}
    storage_arrival = {}
    for net in report["detailed_net_timings"]:
        launch = clock_name(net["event"])
        driver = cells.get(net["driver"])
        memory = FIFO_MEMORY.match(net["driver"])
        for endpoint in net["endpoints"]:
            capture = clock_name(endpoint["event"])
            low, high = endpoint["delay"]
            if memory and launch == capture:
                key = (memory.group(1), capture)
                storage_arrival[key] = max(storage_arrival.get(key, 0.0), high)
            if launch == capture or "<async>" in (launch, capture):
                continue
            if driver is None:
                failures.append(f"driver {net['driver']} of {net['net']} is not in the routed netlist")
                continue
            if launch not in PERIODS or capture not in PERIODS:
                failures.append(f"no period for {launch} -> {capture} ({net['net']})")
                continue
            bus = bus_name(net["net"])
            if endpoint["port"] == "LSR":
                kind = "reset assertion"
            elif SYNC_STAGE.search(endpoint["cell"]):
                kind = "gray pointer" if GRAY.search(bus) else "synchronizer input"
                if driver["type"] != "TRELLIS_FF" and not (
                        driver["type"] == "TRELLIS_COMB" and kind != "gray pointer" and
                        varying_inputs(driver, constants) <= 1):
                    failures.append(f"{bus} ({launch} -> {capture}) reaches synchronizer {endpoint['cell']} "
                                    f"through logic of several inputs, which can glitch")
            elif endpoint["port"].startswith("OCE") and cells.get(endpoint["cell"], {}).get("type") == "DP16KD" \
                    and not any(bits and bits[0] not in constants for port, bits in
                                cells[endpoint["cell"]]["connections"].items()
                                if port.startswith("DO" + endpoint["port"][-1])):
                kind = "enable of an unused output"
            elif HANDSHAKE_WORD.search(endpoint["cell"]):
                kind = "handshake word"
            else:
                kind = "word"
            key = (launch, capture, bus, kind)
            entry = buses.setdefault(key, {"bits": set(), "low": low, "high": high, "driver": driver["type"]})
            entry["bits"].add(net["net"])
            entry["low"] = min(entry["low"], low)
            entry["high"] = max(entry["high"], high)
    if not buses:
        failures.append("no crossing endpoint in detailed_net_timings")

    # Compare each bus with its limit: the skew of a gray pointer against the shorter of the
    # two periods, and the delay of a word against the destination edges that qualify it
    print("| Launch | Capture | Bus | Bits | Kind | Max delay ns | Skew ns | Limit ns | Result |")
    print("|---|---|---|---|---|---|---|---|---|")
    counts = {}
    for key in sorted(buses, key=lambda key: (key[0], key[1], -buses[key]["high"])):
        launch, capture, bus, kind = key
        entry = buses[key]
        skew = entry["high"] - entry["low"]
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "gray pointer":
            limit = min(PERIODS[launch], PERIODS[capture])
            value, measure = skew, "skew"
        elif kind in ("handshake word", "word"):
            edges = HANDSHAKE_EDGES if kind == "handshake word" else OTHER_EDGES
            limit = edges * PERIODS[capture] - setup
            if args.data_limit_ns is not None:
                limit = args.data_limit_ns
            value, measure = entry["high"], "delay"
        else:
            if not args.all:
                continue
            print(f"| {launch} | {capture} | {bus} | {len(entry['bits'])} | {kind} | {entry['high']:.2f} | "
                  f"{skew:.2f} | none | reported |")
            continue
        result = "met" if value < limit else "FAILED"
        if result == "FAILED":
            failures.append(f"{bus} ({launch} -> {capture}, {kind}) {measure} {value:.2f} ns against {limit:.2f} ns")
        print(f"| {launch} | {capture} | {bus} | {len(entry['bits'])} | {kind} | {entry['high']:.2f} | "
              f"{skew:.2f} | {limit:.2f} {measure} | {result} |")
    print()

    # Words held in distributed RAM: nextpnr times the read from the read address only, so the
    # write is bounded by the cell's WCK to F delay plus the latest arrival behind the RAM
    write_clocks = {}
    for name, cell in cells.items():
        memory = FIFO_MEMORY.match(name)
        if memory and cell["connections"].get("WCK"):
            write_clocks.setdefault(memory.group(1), set()).add(cell["connections"]["WCK"][0])
    clock_nets = {}
    for name, net in module["netnames"].items():
        for clock in PERIODS:
            if name in (clock, f"$glbnet${clock}", f"$glbnet${clock}$TRELLIS_IO_IN"):
                clock_nets[net["bits"][0]] = clock
    print("| FIFO | Write clock | Read clock | WCK to F + arrival ns | Limit ns | Result |")
    print("|---|---|---|---|---|---|")
    storage_checked = 0
    for (instance, capture), arrival in sorted(storage_arrival.items()):
        launches = {clock_nets.get(bit, "unknown") for bit in write_clocks.get(instance, set())}
        if launches == {capture}:
            continue
        if "unknown" in launches or len(launches) != 1:
            failures.append(f"write clock of {instance} not recognised ({sorted(launches)})")
            continue
        launch = launches.pop()
        is_fifo = any(name.startswith(instance + ".wr_gray_meta_TRELLIS_FF_Q") for name in cells)
        limit = (FIFO_EDGES if is_fifo else OTHER_EDGES) * PERIODS[capture] - setup
        if args.data_limit_ns is not None:
            limit = args.data_limit_ns
        value = write_to_output + arrival
        result = "met" if value < limit else "FAILED"
        if result == "FAILED":
            failures.append(f"{instance} ({launch} -> {capture}, stored word) {value:.2f} ns against {limit:.2f} ns")
        storage_checked += 1
        print(f"| {instance} | {launch} | {capture} | {value:.2f} | {limit:.2f} | {result} |")
    print()

    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"crossings: {summary}; {storage_checked} FIFO memories in distributed RAM"
          f"{'' if args.all else ' (--all lists synchronizer inputs and resets)'}")
    for pair in REQUIRED_PAIRS:
        if not any(key[:2] == pair for key in buses):
            failures.append(f"no crossing endpoint {pair[0]} -> {pair[1]} in detailed_net_timings")
    for failure in failures:
        print(f"crossings: FAIL, {failure}")
    if not failures:
        print("crossings: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
