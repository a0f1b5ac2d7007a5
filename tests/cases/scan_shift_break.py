#!/usr/bin/env python3
# Broken scan chains for the negative test

import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 2:
                chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\[", "[").replace("\\]", "]"))
    return chains


def scan_input(text, name):
    """Span of the net on the SI pin of one register."""
    pattern = r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);"
    instance = re.search(pattern, text, re.DOTALL)
    if not instance:
        sys.exit(f"case: {name} is not in the netlist")
    pin = re.search(r"\.SI\(([^)]*)\)", instance.group(1))
    if not pin:
        sys.exit(f"case: {name} has no SI pin")
    return instance.start(1) + pin.start(1), instance.start(1) + pin.end(1)


def main():
    mode, good, listing, bad = sys.argv[1:5]
    chains = read_chains(listing)
    with open(good) as netlist:
        text = netlist.read()

    # Swap the scan inputs of register 100 of chain 1 and register 400 of chain 2
    if mode == "swap":
        first = scan_input(text, chains[1][100])
        second = scan_input(text, chains[2][400])
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        low, high = sorted([(first, second_net), (second, first_net)])
        text = text[:low[0][0]] + low[1] + text[low[0][1]:high[0][0]] + high[1] + text[high[0][1]:]
        print(f"case: swapped the SI nets of {chains[1][100]} and {chains[2][400]}")

    # Leave the scan input of register 300 of chain 5 open
    elif mode == "cut":
        span = scan_input(text, chains[5][300])
        print(f"case: cut the SI net {text[span[0]:span[1]]} of {chains[5][300]}")
        text = text[:span[0]] + text[span[1]:]

    # Take the spare_* name off one spare flip-flop, or add a spare without it
    elif mode == "unnamed_spare":
        spare = re.search(r"^(\s*SDFH\w*\s+)spare_(\d+)_flop_(\d+)(\s)", text, re.MULTILINE)
        if spare:
            name = f"cluster_{spare.group(2)}_flop_{spare.group(3)}"
            print(f"case: renamed spare_{spare.group(2)}_flop_{spare.group(3)} to {name}")
            text = text[:spare.start()] + spare.group(1) + name + spare.group(4) + text[spare.end():]
        else:
            end = text.rindex("endmodule")
            added = (" wire cluster_99_zero;\n"
                     " wire cluster_99_one;\n"
                     " TIELOx1_ASAP7_75t_R cluster_99_tielo (.L(cluster_99_zero));\n"
                     " TIEHIx1_ASAP7_75t_R cluster_99_tiehi (.H(cluster_99_one));\n"
                     " SDFHx1_ASAP7_75t_R cluster_99_flop_0 (.CLK(cluster_99_zero),\n"
                     "    .QN(),\n"
                     "    .D(cluster_99_zero),\n"
                     "    .SE(cluster_99_one),\n"
                     "    .SI(cluster_99_zero));\n")
            text = text[:end] + added + text[end:]
            print("case: added cluster_99_flop_0 with its clock tied low")
    else:
        sys.exit(f"case: unknown mode {mode}")

    with open(bad, "w") as netlist:
        netlist.write(text)
    print(f"case: wrote {bad}")


if __name__ == "__main__":
    main()
