#!/usr/bin/env python3
"""Copy of the microsecond timer whose crossing carries a one-cycle pulse in place of the level."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--level", default="us_level", help="the level that enters the synchronizer")
    parser.add_argument("--clock", default="sys_clk", help="the clock of the level")
    args = parser.parse_args()

    text = open(args.source).read()

    # Feed the synchronizer from the pulse instead of the level
    connection = re.compile(r"\.d\s*\(\s*%s\s*\)" % re.escape(args.level))
    found = list(connection.finditer(text))
    if len(found) != 1:
        print("plant_pulse: %d synchronizer inputs read %s, expected 1" % (len(found), args.level))
        return 1
    text = connection.sub(".d(level_pulse)", text)

    # Make the pulse one clock long at every change of the level, right after the port list
    ports = re.compile(r"\)\s*;[^\n]*\n").search(text, text.find("module"))
    if "module" not in text or not ports:
        print("plant_pulse: no port list found in %s" % args.source)
        return 1
    start = ports.end()
    pulse = ("    reg level_pulse_last = 1'b0;\n    reg level_pulse = 1'b0;\n\n"
             "    always @(posedge %s) begin\n        level_pulse_last <= %s;\n"
             "        level_pulse      <= %s != level_pulse_last;\n    end\n\n" % (args.clock, args.level, args.level))
    text = text[:start] + pulse + text[start:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("plant_pulse: %s crosses as a one-cycle pulse in %s" % (args.level, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
