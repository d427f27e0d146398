#!/usr/bin/env python3
# Place and route summary from the nextpnr report and log
import argparse
import json
import os
import re
import subprocess
import sys

from clock_targets import targets_mhz

# Clock targets in MHz, by the name nextpnr gives each clock net
TARGETS = targets_mhz()
UTILISATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
               "IOLOGIC", "SIOLOGIC"]
CAPTURE_BUDGET = 1.4
NO_PATHS = re.compile(r"Clock '([^']+)' has no interior paths")


def short_name(clock):
    return clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("log", help="nextpnr.log of the run")
    args = parser.parse_args()

    # Read the report and the log
    print(f"pnr_summary: reading {args.report} and {args.log}", file=sys.stderr)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log_text = handle.read()
    except (OSError, ValueError) as error:
        print(f"pnr_summary: FAIL, cannot read the inputs ({error})")
        return 1
    for section in ("fmax", "utilization"):
        if section not in report:
            print(f"pnr_summary: FAIL, the report has no {section} section")
            return 1
    failed = []

    # Utilisation
    print("| Resource | Used | Available | Share |")
    print("|---|---|---|---|")
    for name in UTILISATION:
        entry = report["utilization"].get(name)
        if entry:
            share = 100.0 * entry["used"] / max(1, entry["available"])
            print(f"| {name} | {entry['used']} | {entry['available']} | {share:.0f}% |")
    print()

    # Clocks against the targets of the requirements
    achieved = {short_name(clock): entry["achieved"] for clock, entry in report["fmax"].items()}
    quiet = {short_name(clock) for clock in NO_PATHS.findall(log_text)}
    print("| Clock | Achieved MHz | Target MHz | Result |")
    print("|---|---|---|---|")
    for clock in sorted(set(achieved) | quiet | set(TARGETS)):
        target = TARGETS.get(clock)
        if clock in achieved:
            ok = target is not None and achieved[clock] >= target
            result = "PASS" if ok else "FAIL"
            print(f"| {clock} | {achieved[clock]:.1f} | {target if target else 'none'} | {result} |")
        elif clock in quiet:
            result = "no paths within the clock"
            print(f"| {clock} | - | {target} | {result} |")
            continue
        else:
            result = "FAIL, not in the report"
            print(f"| {clock} | - | {target} | {result} |")
        if not result.startswith("PASS"):
            failed.append(clock)
    print()

    # Hold, from its own check
    hold = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_check.py"),
                           args.log], capture_output=True, text=True)
    verdict = [line for line in hold.stdout.splitlines() if line.startswith("hold_check: PASS")
               or line.startswith("hold_check: FAIL")]
    hold_text = verdict[-1].replace("hold_check: ", "") if verdict else "FAIL, hold_check gave no verdict"
    print(f"Hold: {hold_text}")
    print()

    # Pad to capture register, which the read budget of the clocking section limits
    for path in report.get("critical_paths", []):
        if path.get("from") == "<async>" and "sdram_capture_clk" in path.get("to", ""):
            delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
            print(f"DQ pad to capture register: {delay:.2f} ns worst, read budget {CAPTURE_BUDGET} ns")
            print()

    # Worst paths
    for path in report.get("critical_paths", [])[:6]:
        steps = path.get("path", [])
        delay = sum(step.get("delay", 0.0) for step in steps)
        routing = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "routing")
        print(f"{path.get('from')} -> {path.get('to')}: {delay:.2f} ns, {routing:.2f} ns routing, {len(steps)} steps")
    if hold.returncode != 0:
        failed.append("hold")
    print(f"pnr_summary: {'PASS' if not failed else 'FAIL, ' + ', '.join(failed)}")
    return 0 if not failed else 2


if __name__ == "__main__":
    sys.exit(main())
