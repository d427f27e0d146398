#!/usr/bin/env python3
# Hold result of a nextpnr-ecp5 run
import argparse
import os
import re
import subprocess
import sys
import tempfile

# nextpnr prints hold results only when a path violates, so a clean log is
# indistinguishable from one where the check never ran. The run is therefore
# tied, through its recorded version, to the nextpnr-ecp5 on PATH, and that
# binary must report a planted violation in a small control design.
CONTROL_VERILOG = """\
module hold_control (input clock, input data, output result);
    wire late_clock;
    reg first, second;
    (* keep *) LUT4 #(.INIT(16'hAAAA)) delay (.A(clock), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clock));
    always @(posedge late_clock) first <= data;
    always @(posedge clock) second <= first;
    assign result = second;
endmodule
"""
CONTROL_LPF = """\
LOCATE COMP "clock" SITE "W2";
LOCATE COMP "data" SITE "AB24";
LOCATE COMP "result" SITE "AA24";
FREQUENCY PORT "clock" 100 MHZ;
"""

SUMMARY = re.compile(r"(\d+) Hold/min time violations")
SAME_CLOCK = re.compile(r"Hold/min time violation for clock '([^']+)'")
CLOCK_PAIR = re.compile(r"Hold/min time violation for path '([^']+)' -> '([^']+)'")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)'")


def parse(log_text):
    lines = log_text.splitlines()
    routed = [index for index, line in enumerate(lines) if "Routing complete" in line]
    if not routed:
        return None
    after = lines[routed[-1]:]
    clocks = [FMAX.search(line).group(1) for line in after if FMAX.search(line)]
    if not clocks and not any("No Fmax available" in line for line in after):
        return None
    total = 0
    shown = {}
    for line in after:
        match = SUMMARY.search(line)
        if match:
            total = int(match.group(1))
        match = SAME_CLOCK.search(line)
        if match:
            key = match.group(1)
            shown[key] = shown.get(key, 0) + 1
        match = CLOCK_PAIR.search(line)
        if match:
            key = f"{match.group(1)} -> {match.group(2)}"
            shown[key] = shown.get(key, 0) + 1
    return {"clocks": list(dict.fromkeys(clocks)), "total": total, "shown": shown}


def installed_version():
    result = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True, timeout=60)
    return (result.stdout + result.stderr).strip()


def control_reports_violation():
    with tempfile.TemporaryDirectory(prefix="hold_control_") as folder:
        with open(os.path.join(folder, "control.v"), "w") as handle:
            handle.write(CONTROL_VERILOG)
        with open(os.path.join(folder, "control.lpf"), "w") as handle:
            handle.write(CONTROL_LPF)
        environment = dict(os.environ, TMPDIR="/tmp")
        subprocess.run(["yosys", "-q", "-p", "read_verilog control.v; synth_ecp5 -top hold_control -json control.json"],
                       cwd=folder, env=environment, check=True, timeout=300)

        # Keep the late clock off the global network, which would hide the skew
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--lpf", "control.lpf",
                        "--json", "control.json", "--no-promote-globals", "--threads", "1", "--seed", "1",
                        "--log", "control.log", "-q"], cwd=folder, env=environment, timeout=600,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        with open(os.path.join(folder, "control.log")) as handle:
            result = parse(handle.read())
    return result is not None and result["total"] == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr.log of the run")
    parser.add_argument("--version-file", help="output of nextpnr-ecp5 --version saved by the run "
                                               "(default: version.txt beside the log)")
    args = parser.parse_args()

    # Read the post-route timing analysis
    print(f"hold_check: reading {args.log}")
    try:
        with open(args.log) as handle:
            result = parse(handle.read())
    except OSError as error:
        print(f"hold_check: FAIL, cannot read the log ({error})")
        return 1
    if result is None:
        print("hold_check: FAIL, the log has no timing analysis after routing")
        return 1

    # Tie the log to the installed nextpnr
    version_file = args.version_file or os.path.join(os.path.dirname(args.log), "version.txt")
    if not os.path.exists(version_file):
        print(f"hold_check: FAIL, {version_file} is missing, so the log cannot be tied to a nextpnr "
              "build whose hold check is known to run")
        return 1
    with open(version_file) as handle:
        recorded = handle.read().strip()
    installed = installed_version()
    if recorded != installed:
        print(f"hold_check: FAIL, the run used '{recorded}' and the installed binary is '{installed}'")
        return 1

    # Show that this build reports a planted violation
    print("hold_check: running the control design with a planted hold violation")
    try:
        control = control_reports_violation()
    except (OSError, subprocess.SubprocessError) as error:
        print(f"hold_check: FAIL, the control design did not run ({error})")
        return 1
    if not control:
        print("hold_check: FAIL, the control design's violation was not reported, so a clean log proves nothing")
        return 1

    # Report per clock
    print("| Clock or clock pair | Hold violations shown |")
    print("|---|---|")
    for clock in result["clocks"]:
        print(f"| {clock} | {result['shown'].get(clock, 0)} |")
    for key, count in result["shown"].items():
        if key not in result["clocks"]:
            print(f"| {key} | {count} |")
    print(f"hold_check: {installed}, hold checked within each clock and between related clocks, "
          "not between unrelated clocks or from asynchronous inputs")
    if result["total"]:
        print(f"hold_check: FAIL, {result['total']} hold violations (nextpnr lists the 10 worst)")
        return 1
    print("hold_check: PASS, no hold violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
