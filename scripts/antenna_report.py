#!/usr/bin/env python3
"""Count the markers of the strict antenna deck and judge them against the allowed ratio."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


# cumulative ratio that each metal's rule judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def markers(path):
    """Each marker's rule, and its ratio where the rule is a metal ratio without diode (Ant.b)."""
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    found = []
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip().strip("'")
        values = {}
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
            if match:
                values[match.group(1)] = float(match.group(2))
        match = re.match(r"Ant\.b_(\w+)$", category)
        ratio = values.get(CUMULATIVE.get(match.group(1), "")) if match else None
        found.append((category, ratio))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's .lyrdb")
    parser.add_argument("--allowed", type=float, default=220.0, help="largest ratio that may stand")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    path = Path(args.report)
    if not path.exists():
        sys.exit(f"antenna_report: no report {path}")
    try:
        found = markers(path)
    except ElementTree.ParseError as error:
        sys.exit(f"antenna_report: {path} cannot be read: {error}")

    by_rule = Counter(category for category, _ in found)
    standing = [(c, r) for c, r in found if r is not None and r <= args.allowed]
    faults = [(c, r) for c, r in found if r is None or r > args.allowed]
    lines = [f"report {path}", f"markers {len(found)}"]
    lines += [f"  {rule} {count}" for rule, count in sorted(by_rule.items())]
    lines.append(f"metal ratio markers up to {args.allowed:g}, which may stand: {len(standing)}")
    lines.append(f"markers over {args.allowed:g}, or of a rule without that allowance: {len(faults)}")
    if faults:
        worst = max((r for _, r in faults if r is not None), default=None)
        if worst is not None:
            lines.append(f"largest metal ratio {worst:g}")
    lines.append("antenna_report: " + ("pass" if not faults else "fail"))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
