#!/usr/bin/env python3
"""Timing model with shifted clock-to-output arcs"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Shift the clock-to-output delays of some output pins of a model")
    parser.add_argument("--pin", required=True, help="pins whose name starts with this")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every delay")
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()

    # Shift the cell_rise and cell_fall tables of the rising_edge arcs
    lines = open(args.model).read().split("\n")
    pin = ""
    timing_type = ""
    table = ""
    shifted = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.search(r"timing_type : (\w+)", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)", line)
        if match:
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]+)("\);.*)$', line)
        if match and pin.startswith(args.pin) and timing_type == "rising_edge" and table.startswith("cell_"):
            values = [f"{float(value) + args.shift:.5f}" for value in match.group(2).split(",")]
            lines[number] = match.group(1) + ",".join(values) + match.group(3)
            shifted += 1
    if not shifted:
        print(f"flat_shifted_arc: no clock-to-output arc of a pin {args.pin}* in {args.model}", file=sys.stderr)
        sys.exit(1)
    open(args.out, "w").write("\n".join(lines))
    print(f"flat_shifted_arc: shifted {shifted} tables by {args.shift:+.1f} ps into {args.out}")


if __name__ == "__main__":
    main()
