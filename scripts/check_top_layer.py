#!/usr/bin/env python3
"""Hold every signal and clock wire of a routed DEF on the top signal layer to the corridor above the corridor pins."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402
from check_margin import (SUPPLY_USES, intersect, net_routing, path_shapes, read_def_vias, read_pins,  # noqa: E402
                          read_rules, read_tech_lef, section, statements)


def macro_sizes(paths, units):
    """Outline of each block of the LEF files, in DEF units; standard cells are left out."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size and re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                sizes[name] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    return sizes


def macro_boxes(body, sizes):
    """Placed macros of the DEF, [(name, box)]; a macro turned by 90 degrees swaps its sides."""
    boxes = []
    for words in statements(body or ""):
        text = " ".join(words)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if words[1] not in sizes or not place:
            continue
        width, height = sizes[words[1]]
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        boxes.append((words[0], (x, y, x + width, y + height)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report")
    parser.add_argument("--listed", type=int, default=40, help="faults printed; the report holds all")
    args = parser.parse_args()

    settings = flow_settings.load(args.settings)
    layer = settings["max_routing_layer"]
    corridor_pins = settings.get("top_layer_corridor_pins", "").split()
    if not corridor_pins:
        raise SystemExit(f"check_top_layer: {args.settings} names no corridor pins")
    text = Path(args.def_file).read_text()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets_body = section(text, "NETS")
    if not units_match or not die_match or nets_body is None:
        raise SystemExit(f"check_top_layer: {args.def_file} has no units, die area or NETS section")
    units = int(units_match.group(1))
    die = tuple(int(value) for value in die_match.groups())
    widths, vias = read_tech_lef(settings["tech_lef"], units)
    read_def_vias(section(text, "VIAS"), vias, widths)
    rules = read_rules(section(text, "NONDEFAULTRULES"))

    def um(value):
        return f"{value / units:.3f}"

    faults = []

    # the corridor: the pins' span widened by the margin, down to the halo
    # below the macros that it crosses first
    pins = {name: box for name, _, _, box in read_pins(section(text, "PINS"))}
    centres = []
    for name in corridor_pins:
        if name not in pins:
            faults.append(f"corridor pin {name} is not in the DEF")
        elif pins[name][3] < die[3]:
            faults.append(f"corridor pin {name} does not stand on the north edge")
        else:
            centres.append((pins[name][0] + pins[name][2]) // 2)
    sizes = macro_sizes(settings["lef_files"].split(), units)
    corridor = None
    if centres:
        margin = round(flow_settings.number(settings, "top_layer_corridor_margin") * units)
        x0, x1 = min(centres) - margin, max(centres) + margin
        crossed = [box for _, box in macro_boxes(section(text, "COMPONENTS"), sizes) if box[2] > x0 and box[0] < x1]
        if not crossed:
            faults.append(f"the corridor from {um(x0)} to {um(x1)} um crosses no macro")
        else:
            top = max(box[3] for box in crossed)
            bottom = min(box[1] for box in crossed if box[3] == top)
            y0 = bottom - round(flow_settings.number(settings, "macro_halo") * units)
            corridor = (x0, y0, x1, die[3])
    lines = []
    if corridor:
        lines.append(f"{layer} corridor ({um(corridor[0])}, {um(corridor[1])}) to ({um(corridor[2])}, "
                     f"{um(corridor[3])}) um above {len(centres)} pins")

    inside = {}
    outside = {}
    for words in statements(nets_body):
        net, use, rule, paths = net_routing(words, rules)
        if use in SUPPLY_USES:
            continue
        for path in paths:
            for shape in path_shapes(net, path, widths, rule, vias):
                if shape.layer != layer or shape.kind == "via":
                    continue
                box = shape.box
                length = max(box[2] - box[0], box[3] - box[1])
                kept = corridor is not None and intersect(box, corridor) == box
                (inside if kept else outside).setdefault(net, []).append(shape)
                if kept:
                    continue
                if shape.kind == "wire":
                    (xa, ya), (xb, yb) = shape.ends
                    where = f"({um(xa)}, {um(ya)}) to ({um(xb)}, {um(yb)})"
                    length = abs(xb - xa) + abs(yb - ya)
                else:
                    where = f"({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])})"
                faults.append(f"{net} {layer} {shape.kind} {where}, {um(length)} um, lies outside the corridor")

    def total(found):
        return sum(abs(s.ends[1][0] - s.ends[0][0]) + abs(s.ends[1][1] - s.ends[0][1])
                   for shapes in found.values() for s in shapes if s.kind == "wire")

    lines.append(f"signal and clock wire on {layer}: {um(total(inside))} um on {len(inside)} nets in the corridor, "
                 f"{um(total(outside))} um on {len(outside)} nets outside it")
    for line in lines:
        print(f"check_top_layer: {line}")
    for fault in faults[:args.listed]:
        print(f"FAIL: {fault}")
    if len(faults) > args.listed:
        print(f"check_top_layer: {len(faults) - args.listed} more faults in the report")
    verdict = f"check_top_layer: {len(faults)} faults" if faults else "check_top_layer: pass"
    print(verdict)
    if args.report:
        Path(args.report).write_text("\n".join(lines + [f"FAIL: {fault}" for fault in faults] + [verdict]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
