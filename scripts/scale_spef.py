#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor, and leave resistances as they are."""

import argparse
import re
import sys
from pathlib import Path


def scale(text, factor):
    lines = []
    section = None
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("*D_NET"):
            if len(fields) != 3:
                raise ValueError(f"unread line: {line}")
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}"
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and fields:
            if len(fields) not in (3, 4) or not re.fullmatch(r"\d+", fields[0]):
                raise ValueError(f"unread capacitance line: {line}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    try:
        Path(args.output).write_text(scale(Path(args.input).read_text(), args.factor))
    except (OSError, ValueError) as error:
        sys.exit(f"scale_spef: {error}")


if __name__ == "__main__":
    main()
