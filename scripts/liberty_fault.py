#!/usr/bin/env python3
"""Copy a timing model with some of its arcs moved, as a fault case lists them.

Each line of the case names one change:
  delay PIN CLOCK NS        every delay of PIN's arcs from CLOCK grows by NS
  constraint PIN CLOCK KIND NS
                            every setup or hold value (KIND) of PIN against CLOCK grows by NS
A line "view early" or "view late" names the view that the case is made from,
for the make target that runs it.
"""

import argparse
import re
import sys
from pathlib import Path

DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group is not closed")


def groups(text, pattern, start=0, end=None):
    """(start, end) of each group whose header matches pattern, within text[start:end]."""
    end = len(text) if end is None else end
    for match in re.finditer(pattern, text[start:end]):
        opening = text.index("{", start + match.start())
        yield start + match.start(), block_end(text, opening)


def shift_values(body, tables, delta):
    def shift_table(match):
        return re.sub(r"-?\d+(?:\.\d*)?(?:e-?\d+)?",
                      lambda number: f"{float(number.group(0)) + delta:.5f}", match.group(0))
    pattern = rf"\b(?:{'|'.join(tables)})\s*\([^)]*\)\s*\{{[^{{}}]*?values\s*\((.*?)\);"
    return re.subn(pattern, lambda match: re.sub(r"values\s*\((.*?)\);", shift_table, match.group(0), flags=re.S),
                   body, flags=re.S)


def apply(text, pin, clock, kinds, tables, delta):
    changed = 0
    for pin_start, pin_end in groups(text, rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{'):
        pieces = []
        cursor = pin_start
        for start, end in groups(text, r"\btiming\s*\(\s*\)\s*\{", pin_start, pin_end):
            body = text[start:end]
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if related and related.group(1) == clock and kind and kind.group(1) in kinds:
                body, count = shift_values(body, tables, delta)
                changed += count
            pieces += [text[cursor:start], body]
            cursor = end
        pieces.append(text[cursor:pin_end])
        return text[:pin_start] + "".join(pieces) + text[pin_end:], changed
    return text, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--faults", required=True, help="the case, with its expected messages in '# expect' lines")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.liberty).read_text()
    for number, line in enumerate(Path(args.faults).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "view" and len(words) == 2 and words[1] in ("early", "late"):
            continue
        if words[0] == "delay" and len(words) == 4:
            pin, clock, delta = words[1], words[2], float(words[3])
            text, changed = apply(text, pin, clock, ("rising_edge", "falling_edge"), DELAY_TABLES, delta)
        elif words[0] == "constraint" and len(words) == 5 and words[3] in ("setup", "hold"):
            pin, clock, kind, delta = words[1], words[2], words[3], float(words[4])
            text, changed = apply(text, pin, clock, (f"{kind}_rising", f"{kind}_falling"), CONSTRAINT_TABLES, delta)
        else:
            sys.exit(f"liberty_fault: {args.faults}:{number}: cannot read {line!r}")
        if changed == 0:
            sys.exit(f"liberty_fault: {args.faults}:{number}: no table of {args.liberty} matches {line!r}")
        print(f"{line.strip()}: {changed} tables moved")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
