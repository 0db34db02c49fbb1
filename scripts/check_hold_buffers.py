#!/usr/bin/env python3
"""Measure the area of the hold buffers in a placed or routed DEF against the standard cells.

A cell counts as a hold buffer when its instance name is the hold repair's
own, "hold" followed by a number (hold5791), as the repair step names every
buffer that it inserts.

With --top-def the share is judged over two levels: the DEF given by --def is
the hard macro's, and the top's DEF adds its standard cells and its pin delay
cells, which count as hold buffers whatever their names (every cell of a delay
master, sg13g2_dlygate4sd3_1 for one). The macro itself is a block of the top's
DEF, so its abstract is given with --top-lef.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Def  # noqa: E402
from check_utilization import areas, read_views  # noqa: E402

HOLD_NAME = re.compile(r"hold\d+")
LIMIT = 10.0
DELAY_MASTERS = "sg13g2_dlygate*"


def hold_cells(design, lef, delay_masters=None):
    """Area of the hold buffers and their count by master; with delay_masters, every cell of those masters counts too."""
    area = 0.0
    masters = Counter()
    for name, component in design.components.items():
        named = HOLD_NAME.fullmatch(name.replace("\\", ""))
        delay = delay_masters is not None and fnmatch.fnmatch(component["master"], delay_masters)
        if not named and not delay:
            continue
        master = lef.macros.get(component["master"])
        if master is not None:
            width, height = master["size"]
            area += width * height
        masters[component["master"]] += 1
    return area, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--top-def", help="the top's DEF, judged with the first as its hard macro")
    parser.add_argument("--top-lef", action="append", default=[], help="abstracts of the top's blocks")
    parser.add_argument("--delay-masters", default=DELAY_MASTERS, help="masters of the top's pin delay cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        _, lef, design = read_views(args.def_file, args.settings)
        top = None
        if args.top_def:
            for path in args.top_lef:
                lef.read(path)
            top = Def(args.top_def)
            if top.die is None or not top.components:
                raise ValueError(f"{args.top_def} holds no placed design")
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        sys.exit(f"check_hold_buffers: {error}")

    cells, _, missing = areas(design, lef)
    hold_area, masters = hold_cells(design, lef)
    count = sum(masters.values())
    faults = []
    lines = [f"design {args.def_file}"]
    if top is None:
        share = 100.0 * hold_area / cells if cells else 0.0
        lines.append(f"hold buffers {count}, {hold_area:.0f} um2 of {cells:.0f} um2 of standard cells, "
                     f"{share:.2f}% (limit {LIMIT:.0f}%)")
        lines += [f"  {master} {number}" for master, number in sorted(masters.items())]
    else:
        top_cells, _, top_missing = areas(top, lef)
        missing |= top_missing
        top_area, top_masters = hold_cells(top, lef, args.delay_masters)
        top_count = sum(top_masters.values())
        share = 100.0 * (hold_area + top_area) / (cells + top_cells) if cells + top_cells else 0.0
        lines += [
            f"top {args.top_def}",
            f"macro: hold buffers {count}, {hold_area:.0f} um2 of {cells:.0f} um2 of standard cells",
            *[f"  {master} {number}" for master, number in sorted(masters.items())],
            f"top: hold buffers and pin delay cells ({args.delay_masters}) {top_count}, {top_area:.0f} um2 "
            f"of {top_cells:.0f} um2 of standard cells",
            *[f"  {master} {number}" for master, number in sorted(top_masters.items())],
            f"both levels: {hold_area + top_area:.0f} um2 of {cells + top_cells:.0f} um2, "
            f"{share:.2f}% (limit {LIMIT:.0f}%)",
        ]
        if not any(component["master"] in lef.macros and lef.macros[component["master"]]["class"].startswith("BLOCK")
                   for component in top.components.values()):
            faults.append(f"{args.top_def} places no block: it is no top of the macro")
    if missing:
        faults.append(f"masters in no LEF view: {' '.join(sorted(missing))}")
    if count == 0:
        faults.append("no cell bears a hold repair name: no hold repair ran on this layout, so nothing is measured")
    elif share >= LIMIT:
        faults.append(f"hold buffers take {share:.2f}% of the standard cell area, not under {LIMIT:.0f}%")
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"check_hold_buffers: {'pass' if not faults else f'{len(faults)} faults'}")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
