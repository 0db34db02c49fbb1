#!/usr/bin/env python3
"""Hold a hard macro's LEF abstract to its GDS and to the routed database that both were made from."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402
from check_handoff_lef import layer_numbers  # noqa: E402

# metals and cuts from the bottom up
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METALS = [layer for layer in STACK if "Metal" in layer]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


class ViewError(Exception):
    pass


def nanometres(word, units=1000):
    return round(float(word) * units)


def read_lef(path):
    """The one macro of an abstract, in nanometres, and every layer that the file names."""
    lines = Path(path).read_text().splitlines()
    macro = {"name": None, "size": None, "origin": (0, 0), "pins": {}, "obs": [], "layers": set()}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro["name"] is not None:
                raise ViewError(f"{path}:{number}: a second macro {words[1]}")
            macro["name"] = words[1]
        elif macro["name"] is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (nanometres(words[1]), nanometres(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (nanometres(words[1]), nanometres(words[2]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
            macro["layers"].add(layer)
        elif keyword == "RECT" and section in ("pin", "obs"):
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            rect = tuple(nanometres(value) for value in values[:4])
            target = pin["shapes"] if section == "pin" else macro["obs"]
            target.append((layer, rect))
        elif keyword in ("POLYGON", "VIA") and section in ("pin", "obs"):
            raise ViewError(f"{path}:{number}: {keyword} shapes are not read by this check")
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            break
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "END" and section == "pin" and len(words) > 1:
            section = None
    if macro["name"] is None or macro["size"] is None:
        raise ViewError(f"{path} holds no macro with a size")
    return macro


def transform(rect, origin, orientation):
    """A pin shape relative to its place, turned by the DEF orientation and moved there."""
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def def_sections(path, names):
    """The statements of the named DEF sections, and the header lines before the first section."""
    sections = {name: [] for name in names}
    header = []
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections and len(words) == 3:
                    current = words[0]
                elif words[0] in ("DIEAREA", "UNITS", "DESIGN"):
                    header.append(line.strip())
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    return header, sections


def read_def(path):
    header, sections = def_sections(path, ["PINS", "SPECIALNETS"])
    design = {"name": None, "units": 1000, "die": None, "pins": {}, "stripes": {}}
    for line in header:
        words = line.split()
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
    for line in header:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            scale = 1000 / design["units"]
            design["die"] = tuple(round(int(value) * scale) for value in match.groups())
    if design["die"] is None:
        raise ViewError(f"{path} gives no DIEAREA")
    scale = 1000 / design["units"]

    for statement in sections["PINS"]:
        name = statement.split()[1]
        entry = {"direction": None, "use": "SIGNAL", "shapes": []}
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if direction:
            entry["direction"] = direction.group(1)
        if use:
            entry["use"] = use.group(1)
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ViewError(f"{path}: pin {name} has a port without a place")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *values in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                              port):
                rect = transform(tuple(int(value) for value in values), origin, place.group(3))
                entry["shapes"].append((layer, tuple(round(value * scale) for value in rect)))
        design["pins"][name.replace("\\", "")] = entry

    for statement in sections["SPECIALNETS"]:
        name = statement.split()[1]
        stripes = []
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)",
                statement):
            half = int(width) / 2
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            # a stripe runs along its length, its width spreads across it
            if xs[0] == xs[1]:
                rect = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                rect = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            stripes.append((layer, tuple(round(value * scale) for value in rect)))
        design["stripes"][name] = stripes
    return design


def gds_pins(layout, top, metals, map_path):
    """Labelled pin shapes of the GDS by name, and every pin shape by metal."""
    pin_layers, label_layers = layer_numbers(map_path)
    named = {}
    shapes_by_metal = {}
    for metal in metals:
        if metal not in pin_layers or metal not in label_layers:
            continue
        index = layout.find_layer(*pin_layers[metal])
        boxes = []
        if index is not None:
            boxes = [shape.bbox() for shape in top.shapes(index).each() if not shape.is_text()]
        shapes_by_metal[metal] = {(box.left, box.bottom, box.right, box.top) for box in boxes}
        label_index = layout.find_layer(*label_layers[metal])
        if label_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            text = shape.text
            hits = [box for box in boxes if box.contains(db.Point(text.x, text.y))]
            if len(hits) != 1:
                raise ViewError(f"GDS label {text.string} on {metal} lies on {len(hits)} pin shapes")
            hit = hits[0]
            named.setdefault(text.string, set()).add((metal, (hit.left, hit.bottom, hit.right, hit.top)))
    return named, shapes_by_metal


def layer_map(map_path):
    """GDS layer numbers of each metal and cut layer, all purposes."""
    numbers = {}
    for line in Path(map_path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[0] in STACK:
            numbers.setdefault(words[0], set()).add(int(words[2]))
    return numbers


def region_of(rects):
    region = db.Region()
    for rect in rects:
        region.insert(db.Box(*rect))
    return region


def text_rect(rect):
    return "(" + " ".join(f"{value / 1000:.3f}" for value in rect) + ")"


def check(args):
    settings = flow_settings.load(args.settings, core_side=0)
    top_layer = settings["max_routing_layer"]
    if top_layer not in STACK:
        raise ViewError(f"the settings' top routing layer {top_layer} is no layer of the stack")
    allowed = STACK[:STACK.index(top_layer) + 1]
    forbidden = STACK[STACK.index(top_layer) + 1:]
    pin_layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    supply_layer = top_layer

    lef = read_lef(args.lef)
    design = read_def(args.design)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    if round(layout.dbu * 1000, 6) != 1:
        raise ViewError(f"{args.gds} has a database unit of {layout.dbu} um, not 1 nm")

    lines = [f"lef {args.lef}", f"gds {args.gds}", f"database {args.design}"]
    faults = []

    # names and outline
    names = {lef["name"], design["name"], top.name}
    lines.append(f"cell: LEF {lef['name']}, database {design['name']}, GDS {top.name}")
    if len(names) != 1:
        faults.append(f"the cell is named {lef['name']} in the LEF, {design['name']} in the database "
                      f"and {top.name} in the GDS")
    die = design["die"]
    box = top.bbox()
    gds_outline = (box.left, box.bottom, box.right, box.top)
    width, height = lef["size"]
    lines.append(f"outline: LEF {width / 1000:.3f} x {height / 1000:.3f} um, database {text_rect(die)}, "
                 f"GDS {text_rect(gds_outline)}")
    if die[:2] != (0, 0):
        faults.append(f"the database's die starts at {text_rect(die[:2])}, not at the origin")
    if lef["origin"] != (0, 0):
        faults.append(f"the LEF origin is {text_rect(lef['origin'])}")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"the LEF size {width / 1000:.3f} x {height / 1000:.3f} um differs from the database's die "
                      f"{(die[2] - die[0]) / 1000:.3f} x {(die[3] - die[1]) / 1000:.3f} um")
    if gds_outline != die:
        faults.append(f"the GDS extends over {text_rect(gds_outline)}, the die is {text_rect(die)}")

    # nothing above the top routing layer in any view
    lef_above = sorted(lef["layers"] & set(forbidden))
    if lef_above:
        faults.append(f"the LEF has shapes on {', '.join(lef_above)}, above {top_layer}")
    numbers = layer_map(args.map)
    gds_above = []
    for layer in forbidden:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in numbers.get(layer, ()):
                continue
            count = sum(1 for _ in top.begin_shapes_rec(index).each())
            if count:
                gds_above.append(layer)
                faults.append(f"the GDS has shapes on {layer} ({info.layer}/{info.datatype}): {count}")
    lines.append(f"layers above {top_layer} with shapes: LEF {', '.join(lef_above) or 'none'}, "
                 f"GDS {', '.join(sorted(set(gds_above))) or 'none'}")

    # signal pins: database, LEF and GDS in the same places
    gds_named, gds_pin_shapes = gds_pins(layout, top, allowed, args.map)
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLIES.values()}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()}
    for name in sorted(set(signal_pins) - set(lef_signal)):
        faults.append(f"pin {name} of the database has no pin in the LEF")
    for name in sorted(set(lef_signal) - set(signal_pins)):
        faults.append(f"LEF pin {name} is no pin of the database")
    matched = 0
    for name in sorted(set(signal_pins) & set(lef_signal)):
        ours = signal_pins[name]
        theirs = lef_signal[name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name} is {theirs['direction']} in the LEF and {ours['direction']} in the database")
        database_shapes = set(ours["shapes"])
        lef_shapes = set(theirs["shapes"])
        for layer, rect in sorted(lef_shapes - database_shapes):
            faults.append(f"LEF pin {name} on {layer} at {text_rect(rect)} is not where the database has it")
        for layer, rect in sorted(database_shapes - lef_shapes):
            faults.append(f"pin {name} of the database on {layer} at {text_rect(rect)} is missing from the LEF")
        for layer, rect in sorted(lef_shapes):
            if layer not in pin_layers:
                faults.append(f"LEF pin {name} is on {layer}, not on {' or '.join(sorted(pin_layers))}")
            if not (rect[0] == die[0] or rect[1] == die[1] or rect[2] == die[2] or rect[3] == die[3]):
                faults.append(f"LEF pin {name} on {layer} at {text_rect(rect)} does not reach the die's edge")
        if lef_shapes != gds_named.get(name, set()):
            faults.append(f"the GDS labels pin {name} on other shapes than the LEF's")
        else:
            matched += 1
    for name in sorted(set(gds_named) - set(lef_signal) - set(SUPPLIES)):
        faults.append(f"GDS label {name} names no pin of the LEF")
    lines.append(f"signal pins: database {len(signal_pins)}, LEF {len(lef_signal)}, "
                 f"in the same places in all three views {matched}")

    # supply pins: the stripes of the top routing layer
    supply_rects = set()
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        if pin is None:
            faults.append(f"the LEF has no supply pin {supply}")
            continue
        if pin["use"] != use:
            faults.append(f"LEF pin {supply} has USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {supply_layer}:
            faults.append(f"LEF pin {supply} lies on {', '.join(sorted(layers)) or 'no layer'}, not on {supply_layer} alone")
        lef_shapes = set(pin["shapes"])
        database_shapes = set(design["pins"].get(supply, {"shapes": []})["shapes"])
        if lef_shapes != database_shapes:
            faults.append(f"LEF pin {supply} has {len(lef_shapes - database_shapes)} shapes that the database's "
                          f"pin lacks, and lacks {len(database_shapes - lef_shapes)} of its shapes")
        stripe_rects = [rect for layer, rect in design["stripes"].get(supply, []) if layer == supply_layer]
        outside = region_of(rect for _, rect in lef_shapes) - region_of(stripe_rects)
        if not outside.is_empty():
            faults.append(f"LEF pin {supply} covers {outside.area() / 1e6:.3f} um2 off the {supply_layer} stripes "
                          f"of net {supply}")
        if not any(layer == supply_layer for layer, _ in gds_named.get(supply, ())):
            faults.append(f"the GDS has no {supply} label on a {supply_layer} pin shape")
        supply_rects |= {rect for layer, rect in lef_shapes if layer == supply_layer}
        lines.append(f"supply pin {supply}: {len(lef_shapes)} rectangles on {', '.join(sorted(layers))}, "
                     f"over {len(stripe_rects)} {supply_layer} stripes of the net in the database")
    gds_supply = gds_pin_shapes.get(supply_layer, set())
    if supply_rects != gds_supply:
        faults.append(f"the LEF's supply pins have {len(supply_rects - gds_supply)} shapes that are no "
                      f"{supply_layer} pin shape of the GDS, and the GDS {len(gds_supply - supply_rects)} "
                      "that the LEF lacks")

    # obstructions: every shape of a metal in the GDS lies under the LEF's
    # obstruction or a pin of that metal; shapes are read only where the
    # cover leaves a gap within the layer's extent
    for metal in [layer for layer in allowed if layer in METALS]:
        covered = region_of(rect for layer, rect in lef["obs"] if layer == metal)
        covered += region_of(rect for pin in lef["pins"].values() for layer, rect in pin["shapes"] if layer == metal)
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers.get(metal, ())]
        extent = db.Region()
        for index in indexes:
            if not top.bbox(index).empty():
                extent.insert(top.bbox(index))
        if extent.is_empty():
            lines.append(f"{metal}: no shapes in the GDS")
            continue
        bare = db.Region()
        for gap in (extent - covered).each():
            for index in indexes:
                bare += db.Region(top.begin_shapes_rec_touching(index, gap.bbox())) & db.Region(gap)
        bare -= covered
        if not bare.is_empty():
            box = bare.bbox()
            faults.append(f"{metal}: {bare.area() / 1e6:.3f} um2 of the GDS lie outside the LEF's obstruction and pins, "
                          f"within {text_rect((box.left, box.bottom, box.right, box.top))}")
        obstructed = sum(1 for layer, _ in lef["obs"] if layer == metal)
        lines.append(f"{metal}: GDS shapes within the LEF's {obstructed} obstruction rectangles and pins")
    for layer, rect in lef["obs"]:
        if not (die[0] <= rect[0] and die[1] <= rect[1] and rect[2] <= die[2] and rect[3] <= die[3]):
            faults.append(f"LEF obstruction on {layer} at {text_rect(rect)} reaches outside the die")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--design", required=True, help="the routed database as DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="read with the environment's FLOW_VARIANT")
    parser.add_argument("--map", help="GDS layer map; default the settings' gds_layer_map")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.map is None:
            args.map = flow_settings.load(args.settings, core_side=0)["gds_layer_map"]
        lines, faults = check(args)
    except (OSError, ValueError, RuntimeError, KeyError, ViewError) as error:
        lines, faults = [], [f"the check could not run: {error}"]
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("check_macro_lef: " + ("pass" if not faults else f"{len(faults)} faults"))
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
