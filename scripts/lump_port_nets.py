#!/usr/bin/env python3
"""Copy a SPEF file with the nets of some input ports made lumped.

Each named port's net keeps its total capacitance, coupling included, on the
port's node, and its load pins hang on that node through 1 mOhm, so that the
net has no wire delay and its driver sees all of its capacitance. Coupling
capacitors that other nets hold to the net's inner nodes move to the port's
node too.
"""

import argparse
import re
import sys
from pathlib import Path

TINY_OHMS = 0.001


def read_name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            words = line.split()
            if len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
    return names


def read_input_ports(lines):
    ports = set()
    inside = False
    for line in lines:
        if line.startswith("*PORTS"):
            inside = True
            continue
        if inside:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and len(words) == 1 or line.startswith("*D_NET"):
                break
            if len(words) >= 2 and words[1] == "I":
                ports.add(words[0])
    return ports


def split_nets(lines):
    """(start, end) line indices of each D_NET, *END included."""
    spans = []
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif line.startswith("*END") and start is not None:
            spans.append((start, index + 1))
            start = None
    return spans


def sections(block):
    """The lines of a D_NET by section name (CONN, CAP, RES)."""
    parts = {"HEAD": [], "CONN": [], "CAP": [], "RES": []}
    current = "HEAD"
    for line in block:
        word = line.strip()
        if word in ("*CONN", "*CAP", "*RES"):
            current = word[1:]
            continue
        if word == "*END":
            continue
        parts[current].append(line)
    return parts


def number(text):
    return float(text)


def lump(block, port, own_prefix):
    parts = sections(block)
    pins = []
    for line in parts["CONN"]:
        words = line.split()
        if words and words[0] == "*I":
            pins.append(words[1])
    own = set(pins) | {port}

    def is_own(node):
        return node in own or node.startswith(own_prefix)

    ground = 0.0
    coupling = []
    for line in parts["CAP"]:
        words = line.split()
        if len(words) == 3:
            ground += number(words[2])
        elif len(words) == 4:
            first, second = words[1], words[2]
            if is_own(first) and is_own(second):
                ground += number(words[3])
            elif is_own(first):
                coupling.append((second, words[3]))
            elif is_own(second):
                coupling.append((first, words[3]))
            else:
                raise ValueError(f"a capacitor of the net of {port} touches none of its nodes: {line.strip()}")
        elif words:
            raise ValueError(f"cannot read a capacitor of the net of {port}: {line.strip()}")

    out = list(parts["HEAD"]) + ["*CONN\n"] + list(parts["CONN"]) + ["*CAP\n"]
    out.append(f"1 {port} {ground:.6g}\n")
    for index, (other, value) in enumerate(coupling, 2):
        out.append(f"{index} {port} {other} {value}\n")
    out.append("*RES\n")
    for index, pin in enumerate(pins, 1):
        out.append(f"{index} {port} {pin} {TINY_OHMS}\n")
    out.append("*END\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--all-but", action="store_true", help="lump every input port but the named ones")
    parser.add_argument("ports", nargs="*", help="input ports whose nets are made lumped")
    args = parser.parse_args()

    lines = Path(args.spef).read_text().splitlines(keepends=True)
    names = read_name_map(lines)
    inputs = read_input_ports(lines)
    unknown = set(args.ports) - inputs
    if unknown:
        sys.exit(f"lump_port_nets: {args.spef} has no input port {' '.join(sorted(unknown))}")
    wanted = inputs - set(args.ports) if args.all_but else set(args.ports)
    if not wanted:
        sys.exit("lump_port_nets: no port to lump")
    spans = split_nets(lines)

    # the nets of the ports, by the name that their D_NET line uses
    lumped = {}
    for start, end in spans:
        words = lines[start].split()
        conn = sections(lines[start:end])["CONN"]
        for line in conn:
            parts = line.split()
            if len(parts) >= 3 and parts[0] == "*P" and parts[1] in wanted:
                if parts[2] != "I":
                    sys.exit(f"lump_port_nets: {parts[1]} is no input port in {args.spef}")
                lumped[words[1]] = (parts[1], start, end)
    missing = wanted - {port for port, _, _ in lumped.values()}
    if missing:
        sys.exit(f"lump_port_nets: {args.spef} has no net of {' '.join(sorted(missing))}")

    # inner nodes of the lumped nets, as other nets name them
    inner = re.compile(r"^(\*\d+|[^\s:]+):\d+$")
    node_owner = {net: port for net, (port, _, _) in lumped.items()}

    def moved(node):
        match = inner.match(node)
        if match and match.group(1) in node_owner:
            return node_owner[match.group(1)]
        return node

    # the ports stand in a comment after the design's name
    out = []
    cursor = 0
    for index, line in enumerate(lines):
        if line.startswith("*DESIGN "):
            out.extend(lines[:index + 1])
            out.append(f"// lumped port nets: {' '.join(sorted(wanted))}\n")
            cursor = index + 1
            break
    else:
        sys.exit(f"lump_port_nets: {args.spef} has no *DESIGN line")
    replaced = {start: (net, port, end) for net, (port, start, end) in lumped.items()}
    for start, end in spans:
        out.extend(lines[cursor:start])
        if start in replaced:
            net, port, _ = replaced[start]
            out.extend(lump(lines[start:end], port, f"{net}:"))
        else:
            block = lines[start:end]
            section = None
            for line in block:
                word = line.strip()
                if word in ("*CONN", "*CAP", "*RES", "*END") or word.startswith("*D_NET"):
                    section = word
                    out.append(line)
                    continue
                words = line.split()
                if section == "*CAP" and len(words) == 4:
                    first, second = moved(words[1]), moved(words[2])
                    if (first, second) != (words[1], words[2]):
                        line = f"{words[0]} {first} {second} {words[3]}\n"
                out.append(line)
        cursor = end
    out.extend(lines[cursor:])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(out))
    for net, (port, start, end) in sorted(lumped.items(), key=lambda item: item[1][0]):
        total = lines[start].split()[2]
        print(f"lumped {port}: {total} pF")


if __name__ == "__main__":
    main()
