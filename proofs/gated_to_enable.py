#!/usr/bin/env python3
"""Turn the kit's clock gates of a flat RTLIL module into flip-flop enables.

The latch of the gate holds GATE | SCE from the low phase before each rising
edge of CLK, so a flip-flop on GCLK loads exactly when it would load on CLK
with that value as its enable. Every flip-flop then runs on one clock.
"""

import re
import sys

GATE_CELL = "\\sg13g2_slgcp_1"
ENABLE_TYPE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe",
               "$dffsr": "$dffsre", "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe",
               "$sdffe": "$sdffe", "$dffsre": "$dffsre"}


def cells(text):
    # (start, end, type, name, {port: signal}) of every cell
    found = []
    for match in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", text, re.M | re.S):
        ports = dict(re.findall(r"^    connect \\(\S+) (.+)$", match.group(3), re.M))
        found.append((match.start(), match.end(), match.group(1), match.group(2), ports))
    return found


def main(source, target):
    text = open(source).read()
    gates = {ports["GCLK"]: ports for _, _, kind, _, ports in cells(text) if kind == GATE_CELL}

    # a gate whose clock comes from another gate takes both enables
    def resolve(clock):
        if clock not in gates:
            return clock, []
        base, enables = resolve(gates[clock]["CLK"])
        return base, enables + [(gates[clock]["GATE"], gates[clock]["SCE"])]

    added = []
    count = [0]

    def new_wire():
        count[0] += 1
        name = f"\\gated_enable_{count[0]}"
        added.append(f"  wire {name}\n")
        return name

    def logic(kind, left, right):
        output = new_wire()
        added.append(f"  cell ${kind} $gated_{kind}_{count[0]}\n"
                     "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                     "    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                     f"    connect \\A {left}\n    connect \\B {right}\n    connect \\Y {output}\n  end\n")
        return output

    pieces = []
    last = 0
    converted = 0
    for start, end, kind, name, ports in cells(text):
        body = text[start:end]
        if kind == GATE_CELL:
            pieces.append(text[last:start])
            last = end
            continue
        clock = ports.get("CLK")
        if clock not in gates:
            if any(signal in gates for signal in ports.values()):
                sys.exit(f"gated_to_enable: {kind} {name} takes a gated clock on another pin")
            continue
        if kind not in ENABLE_TYPE:
            sys.exit(f"gated_to_enable: {kind} {name} on a gated clock")
        base, enables = resolve(clock)
        enable = None
        for gate, scan in enables:
            term = logic("or", gate, scan)
            enable = term if enable is None else logic("and", enable, term)
        if "EN" in ports:
            if "parameter \\EN_POLARITY 0" in body:
                sys.exit(f"gated_to_enable: {name} has a low enable")
            enable = logic("and", ports["EN"], enable)
            body = re.sub(r"^    connect \\EN .+$", lambda _: f"    connect \\EN {enable}", body, flags=re.M)
        else:
            body = body.replace("    connect \\CLK ", f"    connect \\EN {enable}\n    connect \\CLK ", 1)
            body = body.replace("\n", "\n    parameter \\EN_POLARITY 1\n", 1)
        body = body.replace(f"  cell {kind} ", f"  cell {ENABLE_TYPE[kind]} ", 1)
        body = re.sub(r"^    connect \\CLK .+$", lambda _: f"    connect \\CLK {base}", body, flags=re.M)
        pieces.append(text[last:start] + body)
        last = end
        converted += 1
    pieces.append(text[last:])
    text = "".join(pieces)

    # new wires go first in the module, since a cell may name a wire only after its declaration
    wires = "".join(line for line in added if line.startswith("  wire "))
    new_cells = "".join(line for line in added if not line.startswith("  wire "))
    position = text.rindex("\nend\n")
    text = text[:position + 1] + new_cells + text[position + 1:]
    header = re.search(r"^module \\miter\n", text, re.M)
    if header is None:
        sys.exit("gated_to_enable: no module miter")
    text = text[:header.end()] + wires + text[header.end():]
    open(target, "w").write(text)
    print(f"gated_to_enable: {len(gates)} clock gates, {converted} flip-flops given their enables")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
