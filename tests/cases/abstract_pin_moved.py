#!/usr/bin/env python3
"""Abstract with one pin moved a track"""

import argparse
import decimal
import re
import sys

# Key data bit 17 sits on M5 at the north edge, so one track is the M5
# pitch of 0.048 um along x
parser = argparse.ArgumentParser(description="Copy an abstract LEF with one pin's first rectangle moved")
parser.add_argument("reference")
parser.add_argument("output")
parser.add_argument("--pin", default="s_key_tdata[17]")
parser.add_argument("--dx", default="0.048")
parser.add_argument("--dy", default="0")
args = parser.parse_args()

lines = open(args.reference).read().splitlines(keepends=True)
shift = (decimal.Decimal(args.dx), decimal.Decimal(args.dy))

# Move the first RECT after the pin's header
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        inside = True
    elif inside and words[:1] == ["RECT"]:
        coordinates = [decimal.Decimal(word) for word in words[1:5]]
        moved = [value + shift[position % 2] for position, value in enumerate(coordinates)]
        indent = re.match(r"\s*", line).group(0)
        lines[index] = f"{indent}RECT  {' '.join(str(value) for value in moved)} ;\n"
        print(f"case: pin {args.pin}: RECT {' '.join(words[1:5])} moved to {' '.join(str(value) for value in moved)}")
        break
else:
    print(f"case: no RECT found for pin {args.pin} in {args.reference}")
    sys.exit(1)

with open(args.output, "w") as output:
    output.writelines(lines)
print(f"case: wrote {args.output}")
