#!/usr/bin/env python3
"""Length of the signal and clock wire that a routed DEF holds on one layer, net by net."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LISTED = 10


def net_statements(text):
    """Each net of the NETS section as its name, its USE and its routing text."""
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    nets = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise ValueError(f"unparsed net statement: {statement[:80]}")
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        nets.append((name, use.group(1) if use else "SIGNAL", statement))
    if len(nets) != int(section.group(1)):
        raise ValueError(f"NETS gives {section.group(1)} nets, {len(nets)} were read")
    return nets


def layer_length(statement, layer):
    """Sum of the segments on the layer: each ROUTED, FIXED, COVER or NEW part is a
    layer name and a list of points, where a via or RECT ends the run of points."""
    total = 0
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", statement)[1:]:
        words = part.split(None, 1)
        if not words or words[0] != layer:
            continue
        body = re.split(r"\+\s+(?!MASK)", words[1] if len(words) > 1 else "")[0]
        body = re.sub(r"\bRECT\s*\([^)]*\)", " VIA ", body)
        previous = None
        for token in re.findall(r"\([^)]*\)|[^\s()]+", body):
            match = POINT.fullmatch(token)
            if not match:
                if token not in ("MASK",) and not token.isdigit():
                    previous = None
                continue
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise ValueError("no UNITS line")
        units = int(units.group(1))
        lengths = {}
        for name, use, statement in net_statements(text):
            if use in ("POWER", "GROUND"):
                continue
            length = layer_length(statement, args.layer)
            if length:
                lengths[name] = (use, length / units)
    except (OSError, ValueError) as error:
        sys.exit(f"layer_wire_length: {error}")

    lines = [f"design {args.def_file}", f"layer {args.layer}, regular wiring of the NETS section"]
    for kind, uses in (("signal", ("SIGNAL", "RESET", "SCAN", "TIEOFF", "ANALOG")), ("clock", ("CLOCK",))):
        chosen = {name: length for name, (use, length) in lengths.items() if use in uses}
        lines.append(f"{kind} nets on {args.layer}: {len(chosen)}, {sum(chosen.values()):.1f} um")
    lines.append(f"longest on {args.layer}:")
    for name, (use, length) in sorted(lengths.items(), key=lambda item: -item[1][1])[:LISTED]:
        lines.append(f"  {name} ({use.lower()}) {length:.1f} um")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
