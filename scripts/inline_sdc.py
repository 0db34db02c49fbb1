"""Write an SDC with the files that it sources written in their place, so that it reads alone."""

import argparse
import re
import sys
from pathlib import Path


def inline(path, seen):
    if path in seen:
        sys.exit(f"inline_sdc: {path} sources itself")
    if not path.is_file():
        sys.exit(f"inline_sdc: {path} does not exist")
    lines = []
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*source\s+(\S+)\s*", line)
        if not match:
            lines.append(line)
            continue
        if "$" in match.group(1) or "[" in match.group(1):
            sys.exit(f"inline_sdc: {path} sources a computed name: {line.strip()}")
        lines.append(f"# from {match.group(1)}")
        lines.extend(inline(Path(match.group(1)), seen | {path}))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, help="the mode's SDC, read from the checkout's root")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    lines = [f"# {args.sdc} with the files that it sources written in, by scripts/inline_sdc.py", *inline(args.sdc, set())]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
