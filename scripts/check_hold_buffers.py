#!/usr/bin/env python3
"""Measure the area of the hold buffers in a placed or routed DEF against the standard cells.

A cell counts as a hold buffer when its instance name is the hold repair's
own, "hold" followed by a number (hold5791), as the repair step names every
buffer that it inserts.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_utilization import areas, read_views  # noqa: E402

HOLD_NAME = re.compile(r"hold\d+")
LIMIT = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        _, lef, design = read_views(args.def_file, args.settings)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        sys.exit(f"check_hold_buffers: {error}")

    cells, _, missing = areas(design, lef)
    hold_area = 0.0
    masters = Counter()
    for name, component in design.components.items():
        if not HOLD_NAME.fullmatch(name.replace("\\", "")):
            continue
        master = lef.macros.get(component["master"])
        if master is not None:
            width, height = master["size"]
            hold_area += width * height
        masters[component["master"]] += 1
    share = 100.0 * hold_area / cells if cells else 0.0
    count = sum(masters.values())

    lines = [
        f"design {args.def_file}",
        f"hold buffers {count}, {hold_area:.0f} um2 of {cells:.0f} um2 of standard cells, "
        f"{share:.2f}% (limit {LIMIT:.0f}%)",
    ]
    lines += [f"  {master} {number}" for master, number in sorted(masters.items())]
    faults = []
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
