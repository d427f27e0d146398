#!/usr/bin/env python3
# Routed delays of the clock domain crossings
import argparse
import json
import re
import sys

# Destination periods in ns
PERIODS = {"sys_clk": 8.0, "core_clk": 1000.0 / 75.0, "corr_rgmii_rxc": 8.0, "host_rgmii_rxc": 8.0,
           "tx_clk90": 8.0}

# Clock pairs that the crossing list of the specification covers. The SDRAM read data is
# captured on sys_clk in the I/O cells, so it crosses no clock.
REQUIRED_PAIRS = [("core_clk", "sys_clk"), ("sys_clk", "core_clk"), ("corr_rgmii_rxc", "sys_clk"),
                  ("host_rgmii_rxc", "sys_clk")]

GRAY = re.compile(r"_gray$")
LOG_DELAY = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([\d.]+) ns")


def clock_name(event):
    name = event.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")
    return name.replace("$TRELLIS_IO_IN", "")


def bus_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def limit_of(launch, capture, bus):
    """Limit from the crossing list, its kind, and whether it bounds skew or delay."""
    if GRAY.search(bus):
        return PERIODS[capture], "gray pointer", "skew"
    return None, "data, level or handshake", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json written with --detailed-timing-report")
    parser.add_argument("log", help="nextpnr.log of the same run")
    parser.add_argument("--all", action="store_true", help="list the buses that have no limit too")
    args = parser.parse_args()

    # Read the report and the log
    print(f"crossings: reading {args.report} and {args.log}")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log_lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        print(f"crossings: FAIL, cannot read the inputs ({error})")
        return 1
    failures = []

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
    routed = [index for index, line in enumerate(log_lines) if "Routing complete" in line]
    logged = {}
    for line in log_lines[routed[-1] if routed else len(log_lines):]:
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
    buses = {}
    for net in report["detailed_net_timings"]:
        launch = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            capture = clock_name(endpoint["event"])
            if launch == capture or "<async>" in (launch, capture):
                continue
            key = (launch, capture, bus_name(net["net"]))
            low, high = endpoint["delay"]
            entry = buses.setdefault(key, {"bits": set(), "low": low, "high": high})
            entry["bits"].add(net["net"])
            entry["low"] = min(entry["low"], low)
            entry["high"] = max(entry["high"], high)
    if not buses:
        failures.append("no crossing endpoint in detailed_net_timings")

    # Compare each bus with its limit
    print("| Launch | Capture | Bus | Bits | Kind | Max delay ns | Skew ns | Limit ns | Result |")
    print("|---|---|---|---|---|---|---|---|---|")
    checked = 0
    unlimited = 0
    for key in sorted(buses, key=lambda key: (key[0], key[1], -buses[key]["high"])):
        launch, capture, bus = key
        entry = buses[key]
        skew = entry["high"] - entry["low"]
        limit, kind, measure = limit_of(launch, capture, bus)
        if limit is None:
            unlimited += 1
            if not args.all:
                continue
            result, limit_text = "reported", "none"
        else:
            checked += 1
            value = skew if measure == "skew" else entry["high"]
            result = "met" if value < limit else "FAILED"
            limit_text = f"{limit:.2f} {measure}"
            if result == "FAILED":
                failures.append(f"{bus} ({launch} -> {capture}) {measure} {value:.2f} ns against {limit:.2f} ns")
        print(f"| {launch} | {capture} | {bus} | {len(entry['bits'])} | {kind} | {entry['high']:.2f} | "
              f"{skew:.2f} | {limit_text} | {result} |")
    print()
    print(f"crossings: {checked} buses against a limit, {unlimited} data, level and handshake buses "
          f"without a limit{' listed' if args.all else ' not listed (--all lists them)'}")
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
