#!/usr/bin/env python3
"""Size the square core from the synthesized netlist and write flow/core_size.tcl."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
            continue
        match = re.match(r'\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def lef_inputs(path):
    inputs = {}
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            inputs.setdefault(macro, [])
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "INPUT" and macro and pin:
            inputs[macro].append(pin)
    return inputs


def spare_cluster(settings, areas, inputs):
    """Area and cells of one spare cluster with its tie cells."""
    kinds = dict(zip(*[iter(flow_settings.words(settings, "spare_kinds"))] * 2))
    fanout = int(flow_settings.number(settings, "spare_tie_fanout"))
    tied_elsewhere = {"CLK", "SCE", "SCD", "RESET_B"}
    low_pins = sum(1 for master in kinds.values() for pin in inputs[master] if pin not in tied_elsewhere)
    ties = math.ceil(low_pins / fanout) + 1
    area = sum(areas[master] for master in kinds.values()) \
        + (ties - 1) * areas[settings["spare_tie_low"]] + areas[settings["spare_tie_high"]]
    return area, len(kinds) + ties


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--output", default="flow/core_size.tcl")
    args = parser.parse_args()

    settings = flow_settings.load(args.settings, core_side=0)
    utilization = flow_settings.number(settings, "target_utilization")
    growth = flow_settings.number(settings, "growth_after_scan")
    halo = flow_settings.number(settings, "macro_halo")

    areas = {}
    for lib in settings["slow_libs"].split():
        areas.update(liberty_areas(lib))
    sizes = {}
    inputs = {}
    for lef in settings["lef_files"].split():
        sizes.update(lef_sizes(lef))
        inputs.update(lef_inputs(lef))

    counts = netlist_masters(args.netlist)
    twins = dict(zip(*[iter(flow_settings.words(settings, "scan_flop_twins"))] * 2))
    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    flops = 0
    scan_delta = 0.0
    for master, count in counts.items():
        if master.startswith("sg13g2_IOPad"):
            continue
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            macro_area += count * width * height
            continue
        if master not in areas:
            sys.exit(f"size_core: no Liberty area for {master}")
        cell_area += count * areas[master]
        cell_count += count
        if master in twins:
            flops += count
            scan_delta += count * (areas[twins[master]] - areas[master])

    clusters = int(flow_settings.number(settings, "spare_cluster_estimate"))
    cluster_area, cluster_cells = spare_cluster(settings, areas, inputs)
    spare_area = clusters * cluster_area
    placed_area = (cell_area + scan_delta) * (1.0 + growth) + spare_area
    area_side = math.sqrt((placed_area + macro_area) / utilization)

    # the macro field and the widest pad side also bound the core
    big_width, big_height = sizes[settings["big_sram"]]
    small_width = max(sizes[settings["fifo_sram"]][0], sizes[settings["rs_sram"]][0])
    macro_side = (2 * flow_settings.number(settings, "macro_side_margin") + 2 * big_width
                  + flow_settings.number(settings, "macro_column_gap") + 2 * halo + small_width)
    pad_count = max(len(flow_settings.words(settings, f"pads_{side}"))
                    for side in ("east", "north", "west", "south"))
    pad_side = pad_count * flow_settings.number(settings, "pad_width") \
        - 2 * flow_settings.number(settings, "ring_gap")
    bounds = {area_side: "cell and macro area", macro_side: "macro field"}
    if pad_count:
        bounds[pad_side] = "pad count"
    core_side = max(bounds)
    bound = bounds[core_side]

    pad_line = f"# side for {pad_count} pads on one edge          {pad_side:12.2f} um\n" if pad_count else ""
    text = f"""# generated by scripts/size_core.py from {args.netlist}; do not edit, rerun make core_size
# standard cells after synthesis        {cell_area:12.0f} um2 in {cell_count} cells
# scan twins of {flops} flops add        {scan_delta:12.0f} um2
# clock tree and repair, {growth:.0%}          {(cell_area + scan_delta) * growth:12.0f} um2
# spares, {clusters} clusters of {cluster_cells} cells   {spare_area:12.0f} um2
# macros                                {macro_area:12.0f} um2
# side for {utilization:.0%} of the core            {area_side:12.2f} um
# side for the macro field              {macro_side:12.2f} um
{pad_line}# the {bound} sets the side, for an expected utilization of {100 * (placed_area + macro_area) / core_side ** 2:.1f}%
set core_side {core_side:.2f}
"""
    Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
