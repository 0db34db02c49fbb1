#!/usr/bin/env python3
"""Measure the utilization of a placed or routed DEF over its own core rows."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402
from check_floorplan import Def, Lef  # noqa: E402

TARGET = 53.0


def read_views(def_path, settings_path):
    settings = flow_settings.load(settings_path)
    lef = Lef()
    for path in [settings["tech_lef"]] + settings["lef_files"].split():
        lef.read(path)
    design = Def(def_path)
    if design.die is None or not design.components:
        raise ValueError(f"{def_path} holds no placed design")
    return settings, lef, design


def areas(design, lef):
    """Areas of the standard cells without fillers and of the macros in um2, and the masters that no LEF view has."""
    cells = 0.0
    macros = 0.0
    missing = set()
    for component in design.components.values():
        master = lef.macros.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            cells += width * height
    return cells, macros, missing


def core_box(def_path):
    """The core stands centred in the die, and rows are cut wherever a macro's halo covers them,
    so the core runs from the lowest row origin to the same distance from the die's far edges."""
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if die is None:
        raise ValueError(f"{def_path} has no die area")
    die_x0, die_y0, die_x1, die_y1 = (int(value) / units for value in die.groups())
    origins = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    if not origins:
        raise ValueError(f"{def_path} has no rows")
    x0 = min(x for x, _ in origins)
    y0 = min(y for _, y in origins)
    return (x0, y0, die_x1 - (x0 - die_x0), die_y1 - (y0 - die_y0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        settings, lef, design = read_views(args.def_file, args.settings)
        row_height = flow_settings.number(settings, "row_height")
        site_width = flow_settings.number(settings, "site_width")
        low, high = (float(v) for v in flow_settings.words(settings, "utilization_range"))
        core = core_box(args.def_file)
    except (OSError, RuntimeError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"check_utilization: {error}")

    cells, macros, missing = areas(design, lef)
    width = core[2] - core[0]
    height = core[3] - core[1]
    utilization = 100.0 * (cells + macros) / (width * height)
    lines = [
        f"design {args.def_file}",
        f"core {width:.2f} x {height:.2f} um, {width * height:.0f} um2",
        f"cells {cells:.0f} um2, macros {macros:.0f} um2",
        f"utilization {utilization:.1f}% (target {TARGET:.0f}%, allowed {low:.1f} to {high:.1f}%)",
    ]
    faults = []
    if missing:
        faults.append(f"masters in no LEF view: {' '.join(sorted(missing))}")
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% lies outside {low:.1f} to {high:.1f}%")
    # the sides differ by less than a row or a site on a square core
    if abs(width - height) >= max(row_height, site_width):
        faults.append(f"core is {width:.2f} x {height:.2f} um, not square")
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"check_utilization: {'pass' if not faults else f'{len(faults)} faults'}")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
