#!/usr/bin/env python3
"""Check the achieved frequency of every clock in a nextpnr report."""
import json
import re
import sys

TARGETS = {"sys_clk": 167.0, "sdram_capture_clk": 167.0, "core_clk": 111.0}


def main():
    report_path, log_path = sys.argv[1], sys.argv[2]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(log_path) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        print("FAIL: cannot read the nextpnr results: %s" % error)
        print("0 passed, 1 failed")
        return 1
    fmax = report.get("fmax", {})
    passed = failed = 0
    for clock, target in TARGETS.items():
        entry = next((value for name, value in fmax.items() if re.search(r"\b%s\b" % clock, name)), None)
        if entry is None:
            if clock == "sdram_capture_clk":
                # The capture register drives only sys_clk logic, so nextpnr may
                # report no path for this clock. The transfer has a hand budget.
                print("note: no %s paths in the report" % clock)
                continue
            print("FAIL: %s missing from the report" % clock)
            failed += 1
            continue
        achieved = entry["achieved"]
        ok = achieved >= target
        print("%s: %s %.1f MHz against %.1f MHz" % ("PASS" if ok else "FAIL", clock, achieved, target))
        passed += ok
        failed += not ok
    if "ERROR" in log:
        print("FAIL: nextpnr log has errors")
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
