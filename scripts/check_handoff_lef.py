#!/usr/bin/env python3
"""Compare the abstract, as the layout tool read it, with the GDS and the netlist's ports."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402

TOLERANCE = 0.005
SUPPLY_NAMES = {"VDD", "VSS", "IOVDD", "IOVSS"}


def read_abstract(path):
    size = None
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["size"] and len(words) == 3:
            size = (float(words[1]), float(words[2]))
        elif words[:1] == ["pin"] and len(words) == 8:
            pins.append((words[1], words[2], words[3], tuple(float(word) for word in words[4:])))
        else:
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
    if size is None:
        raise ValueError(f"{path} gives no size")
    return size, pins


def layer_numbers(map_path):
    """Pin shapes and pin labels of each metal, from the kit's stream map."""
    pins = {}
    labels = {}
    for line in Path(map_path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purpose, layer, datatype = words
        if purpose == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose[:-4]] = (int(layer), int(datatype))
    return pins, labels


def netlist_ports(path, top):
    text = Path(path).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not header:
        raise ValueError(f"{path} has no module {top}")
    ports = []
    for _, vector, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", header.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if vector:
                high, low = (int(bit) for bit in re.findall(r"\d+", vector))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def check(args):
    settings = flow_settings.load(args.settings, core_side=0)
    size, lef_pins = read_abstract(args.abstract)
    pin_layers, label_layers = layer_numbers(settings["gds_layer_map"])
    bond_pad = settings["bond_pad"]

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    unit = layout.dbu
    box = top.bbox()
    outline = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)

    # pins of the GDS: labelled shapes on each metal's pin layer
    gds_pins = []
    for metal, (layer, datatype) in pin_layers.items():
        if metal not in label_layers:
            continue
        shapes = [shape.bbox() for shape in top.shapes(layout.layer(layer, datatype)).each() if not shape.is_text()]
        label_layer = layout.layer(*label_layers[metal])
        for text in (shape.text for shape in top.shapes(label_layer).each() if shape.is_text()):
            point = db.Point(text.x, text.y)
            hits = [shape for shape in shapes if shape.contains(point)]
            if len(hits) != 1:
                raise ValueError(f"label {text.string} on {metal} lies on {len(hits)} pin shapes")
            hit = hits[0]
            gds_pins.append((text.string, metal, (hit.left * unit, hit.bottom * unit, hit.right * unit, hit.top * unit)))

    bond_pads = []
    for instance in top.each_inst():
        if instance.cell.name == bond_pad:
            pad = instance.bbox()
            bond_pads.append((pad.left * unit, pad.bottom * unit, pad.right * unit, pad.top * unit))

    lines = [f"abstract {args.abstract}", f"gds {args.gds}", f"netlist {args.netlist}"]
    faults = []

    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    lines.append(f"outline: LEF {size[0]:.3f} x {size[1]:.3f} um, GDS {width:.3f} x {height:.3f} um "
                 f"from ({outline[0]:.3f}, {outline[1]:.3f})")
    if abs(width - size[0]) > TOLERANCE or abs(height - size[1]) > TOLERANCE:
        faults.append(f"the LEF outline {size[0]:.3f} x {size[1]:.3f} um differs from the GDS's {width:.3f} x {height:.3f} um")
    if abs(outline[0]) > TOLERANCE or abs(outline[1]) > TOLERANCE:
        faults.append(f"the GDS outline starts at ({outline[0]:.3f}, {outline[1]:.3f}), not at the origin")

    ports = netlist_ports(args.netlist, top.name)
    signal_ports = [port for port in ports if port not in SUPPLY_NAMES]
    lef_signal = {name for name, use, _, _ in lef_pins if use == "signal"}
    lef_shapes = {(name, layer, rect) for name, _, layer, rect in lef_pins}

    for port in signal_ports:
        if port not in lef_signal:
            faults.append(f"port {port} of the netlist has no signal pin in the LEF")
    for name in sorted(lef_signal - set(signal_ports)):
        faults.append(f"LEF pin {name} is no port of the netlist")

    matched = 0
    on_bond_pads = 0
    for name, use, layer, rect in lef_pins:
        found = [pin for pin in gds_pins if pin[0] == name and pin[1] == layer and same_box(pin[2], rect)]
        if not found:
            faults.append(f"LEF pin {name} on {layer} at ({rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f}) "
                          "has no labelled shape in the GDS")
            continue
        matched += 1
        if use == "signal":
            if any(inside(rect, pad) for pad in bond_pads):
                on_bond_pads += 1
            else:
                faults.append(f"signal pin {name} lies on no {bond_pad}")
    for name, layer, rect in gds_pins:
        if not any(name == lef_name and layer == lef_layer and same_box(rect, lef_rect)
                   for lef_name, lef_layer, lef_rect in lef_shapes):
            faults.append(f"GDS pin {name} on {layer} has no shape in the LEF")

    lines.append(f"netlist ports: {len(ports)}, of which {len(signal_ports)} signals")
    lines.append(f"LEF pin shapes: {len(lef_pins)} ({len(lef_signal)} signal pins), GDS pin shapes: {len(gds_pins)}, "
                 f"{len(bond_pads)} bond pads")
    lines.append(f"LEF shapes found in the GDS with their names: {matched} of {len(lef_pins)}")
    lines.append(f"signal pins on a bond pad: {on_bond_pads} of {len(lef_signal)}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="outline and pins of the LEF, written by read_abstract.tcl")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        lines, faults = check(args)
    except (OSError, ValueError, RuntimeError) as error:
        lines, faults = [], [str(error)]
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("check_handoff_lef: " + ("pass" if not faults else f"{len(faults)} faults"))
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
