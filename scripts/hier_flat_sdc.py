#!/usr/bin/env python3
"""Write a copy of a mode's constraints, and of every file that it sources, for the chip linked from its two levels.

The flat chip names the macro's inner objects by one flat name (u_core.u_fifo_bank0.u_macro), while the
linked netlist keeps u_core as an instance and holds the same object as u_core/u_fifo_bank0.u_macro.
The copies name the latter, and source one another from the output folder.
"""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^(\s*source\s+)(\S+\.sdc)(\s*)$", re.M)
# the macro's instance as the flat chip names it, at the start of a name or pattern
FLAT_PREFIX = re.compile(r"(?<![\w.$/])u_core\.")


def translate(path, output, written, root):
    if path in written:
        return
    try:
        text = path.read_text()
    except OSError as error:
        sys.exit(f"hier_flat_sdc: {error}")
    written[path] = output / path.name
    sources = []

    def relocate(match):
        sourced = Path(match.group(2))
        sources.append(sourced)
        return f"{match.group(1)}{output / sourced.name}{match.group(3)}"

    text = SOURCE.sub(relocate, text)
    text, renamed = FLAT_PREFIX.subn("u_core/", text)
    output.mkdir(parents=True, exist_ok=True)
    written[path].write_text(text)
    print(f"{path} -> {written[path]}: {renamed} names moved under u_core/")
    for sourced in sources:
        translate(root / sourced, output, written, root)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdc", required=True, type=Path, help="the mode's constraints, as the sign-off reads them")
    parser.add_argument("--output", required=True, type=Path, help="folder of the copies, relative to the project root")
    parser.add_argument("--root", default=Path("."), type=Path, help="the folder that sourced names count from")
    args = parser.parse_args()

    written = {}
    translate(args.sdc, args.output, written, args.root)
    names = [copy.name for copy in written.values()]
    if len(names) != len(set(names)):
        sys.exit(f"hier_flat_sdc: two sourced files share a name: {' '.join(sorted(names))}")


if __name__ == "__main__":
    main()
