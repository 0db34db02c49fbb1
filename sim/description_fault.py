#!/usr/bin/env python3
"""Write a copy of a chain or MBIST description with the edits that a case lists.

Case lines:
  replace OLD => NEW    the text OLD, found exactly once in the description, becomes NEW
"""

import argparse
import sys
from pathlib import Path


def apply(text, case):
    edits = 0
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        words = line.split("#")[0].strip()
        if not words:
            continue
        command, _, rest = words.partition(" ")
        old, arrow, new = rest.partition(" => ")
        if command != "replace" or not arrow or not old:
            raise ValueError(f"{case}:{number}: cannot read '{line.strip()}'")
        if text.count(old) != 1:
            raise ValueError(f"{case}:{number}: '{old}' is found {text.count(old)} times, not once")
        text = text.replace(old, new)
        print(f"replace: {old} => {new}")
        edits += 1
    if edits == 0:
        raise ValueError(f"{case} lists no edit")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--description", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text = apply(Path(args.description).read_text(), args.faults)
    except (OSError, ValueError) as error:
        sys.exit(f"description_fault: {error}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
