#!/usr/bin/env python3
"""Port net parasitics of the row"""

# A copy's SPEF read with -path leaves each port net without the top port
# as a node. The timer then drops the outside load of every output and
# some loads of the inputs. This script writes the block's port nets again
# with the top ports as nodes, and joins the copies of a broadcast input
# into one network at its top port.

import argparse
import re
import sys

BLOCK = "yumberry_ks"


def fail(message):
    print(f"port_parasitics: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def row_connections(path):
    """(copy instance, block port) to top net, from the row netlist."""
    text = open(path).read()
    connections = {}
    for instance, body in re.findall(rf"^\s*{BLOCK}\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        for port, net in re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body):
            if not re.fullmatch(r"[A-Za-z_]\w*", net):
                fail(f"{instance}.{port} is connected to '{net}', not to a whole top port")
            connections[(instance, port)] = net
    if not connections:
        fail(f"no instance of {BLOCK} in {path}")
    return connections


def read_spef(path):
    """Header lines, the name map, and every input port net's section."""
    header = []
    names = {}
    nets = []
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit() and words[0] not in ("*P", "*I", "*D"):
                section = words[0]
                if section == "*D_NET":
                    current = {"name": words[1], "lines": []}
                    nets.append(current)
                    continue
                if section == "*END":
                    current = None
                    continue
            if section in (None, "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                           "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                if words:
                    header.append(line.rstrip("\n"))
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif current is not None and words:
                current["lines"].append(words)
    return header, names, nets


def port_of(net):
    """The port that a net section connects and its direction, or None."""
    ports = [words[1:3] for words in net["lines"] if words[0] == "*P"]
    if len(ports) > 1:
        fail(f"net {net['name']} connects several ports: {ports}")
    return ports[0] if ports else (None, None)


def main():
    parser = argparse.ArgumentParser(description="Write the input port nets of every copy under the row's names")
    parser.add_argument("--spef", required=True, help="the block's SPEF")
    parser.add_argument("--row", required=True, help="the row netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="store_true",
                        help="write each top net as a bare wire to the timing models' pins")
    args = parser.parse_args()

    connections = row_connections(args.row)
    copies = sorted({instance for instance, _ in connections}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    header, names, nets = read_spef(args.spef)
    if not names or not nets:
        fail(f"no name map or no net in {args.spef}")
    if not any(line.startswith("*DIVIDER /") for line in header) or not any(line.startswith("*DELIMITER :") for line in header):
        fail(f"{args.spef} does not use / and : as divider and delimiter")
    print(f"port_parasitics: {len(nets)} nets in {args.spef}, {len(copies)} copies")

    # Find each top net's parts
    # Every port net is written under the top net's name, with the top
    # port as a node. The timer keeps the parasitics of a net that crosses
    # the copy's boundary on the top net only, and drops those read under
    # the copy's own net name without a warning.
    top_nets = {}
    for net in nets:
        port, direction = port_of(net)
        if port is None:
            continue
        base, bit = re.fullmatch(r"([^\[]+)(\[\d+\])?", port).groups()
        for number, instance in enumerate(copies):
            if (instance, base) not in connections:
                fail(f"{instance} has no connection for port {base}")
            top = connections[(instance, base)] + (bit or "")
            if direction == "I":
                top_nets.setdefault(top, []).append((number, instance, port, top, direction, net))
            elif direction == "O":
                if top in top_nets:
                    fail(f"output {top} is driven by more than one copy")
                top_nets[top] = [(number, instance, port, top, direction, net)]
            else:
                fail(f"port {port} has direction {direction}")

    # Write each top net with its copies' networks
    lines = [line for line in header if not line.startswith("*DESIGN ")]
    lines.insert(1, f'*DESIGN "{BLOCK}_row"')
    lines.append("")
    if args.model:
        # Give the row on the models a network without capacitance on each
        # port net, since each model pin's capacitance already holds the
        # block's wire. The timer then treats the port drivers and loads
        # as it does in the flat row.
        joined = {}
        for net_name, parts in top_nets.items():
            for number, instance, port, top, direction, net in parts:
                joined.setdefault(top, []).append((instance, port, direction))
        for top, pins in sorted(joined.items()):
            direction = pins[0][2]
            lines.append(f"*D_NET {top} 0")
            lines.append("*CONN")
            lines.append(f"*P {top} {direction}")
            lines.extend(f"*I {instance}:{port} {'I' if direction == 'I' else 'O'}" for instance, port, _ in pins)
            lines.append("*CAP")
            lines.append(f"1 {top} 0")
            lines.append("*RES")
            lines.extend(f"{index} {top} {instance}:{port} 0.001" for index, (instance, port, _) in enumerate(pins, 1))
            lines.append("*END")
            lines.append("")
        top_nets = {}
    for net_name, parts in sorted(top_nets.items()):
        connected = [f"*P {parts[0][3]} {parts[0][4]}"]
        caps = []
        resistors = []
        total = 0.0
        for number, instance, port, top, direction, net in parts:
            own = net["name"]
            offset = number * 1000000 if direction == "I" else 0
            pins = {words[1] for words in net["lines"] if words[0] == "*I"}

            def node(name):
                if name == port:
                    return top, True
                match = re.fullmatch(r"(\*\d+):(\S+)", name)
                if not match:
                    return None, False
                owner, pin = match.groups()
                if owner == own:
                    return f"{net_name}:{int(pin) + offset}", True
                if owner not in names:
                    fail(f"node {name} of net {own} has no name")
                return f"{instance}/{names[owner]}:{pin}", name in pins

            part = None
            for words in net["lines"]:
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    part = words[0]
                elif words[0] == "*P":
                    continue
                elif part == "*CONN" and words[0] == "*I":
                    pin, ours = node(words[1])
                    connected.append(" ".join(["*I", pin] + words[2:]))
                elif part == "*CAP" and len(words) == 3:
                    name, ours = node(words[1])
                    caps.append((name, float(words[2])))
                    total += float(words[2])
                elif part == "*CAP" and len(words) == 4:
                    first, first_ours = node(words[1])
                    second, second_ours = node(words[2])
                    if first_ours == second_ours:
                        fail(f"coupling capacitor without one node on net {own}: {' '.join(words)}")
                    # Ground the coupling on this net's node, as the timer
                    # does with couplings that it does not keep.
                    caps.append((first if first_ours else second, float(words[3])))
                    total += float(words[3])
                elif part == "*RES" and len(words) == 4:
                    first, first_ours = node(words[1])
                    second, second_ours = node(words[2])
                    if not (first_ours and second_ours):
                        fail(f"resistor leaves net {own}: {' '.join(words)}")
                    resistors.append((first, second, words[3]))
                else:
                    fail(f"unexpected line in net {own}: {' '.join(words)}")
        lines.append(f"*D_NET {net_name} {total:.6g}")
        lines.append("*CONN")
        lines.extend(dict.fromkeys(connected))
        lines.append("*CAP")
        lines.extend(f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(caps, 1))
        lines.append("*RES")
        lines.extend(f"{index} {first} {second} {value}" for index, (first, second, value) in enumerate(resistors, 1))
        lines.append("*END")
        lines.append("")

    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"port_parasitics: wrote the port nets to {args.out}")


if __name__ == "__main__":
    main()
