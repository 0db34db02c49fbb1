#!/usr/bin/env python3
"""Hold every signal and clock wire of a routed DEF that lies outside the core to its own pin's entry."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402

SUPPLY_USES = {"POWER", "GROUND"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
INFINITY = float("inf")

# pin shape orientations, as (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Via:
    def __init__(self, box, layers):
        self.box = box
        self.layers = layers


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def intersect(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def read_tech_lef(path, units):
    """Default widths of the routing layers and the bounding box of each via, in DEF units."""
    text = Path(path).read_text()
    widths = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = round(float(width.group(1)) * units)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        boxes = []
        layers = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0].upper() == "LAYER":
                layer = words[1]
                if layer in widths and layer not in layers:
                    layers.append(layer)
            elif words[0].upper() == "RECT" and layer is not None:
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if boxes:
            vias[name] = Via(union(boxes), layers)
    return widths, vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:].split()


def read_def_vias(body, vias, widths):
    """Vias that the DEF defines itself, by a via rule's parameters or by rectangles."""
    for words in statements(body or ""):
        name = words[0]
        text = " ".join(words[1:])
        if "VIARULE" in words:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
            cut_x, cut_y = (int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups())
            space_x, space_y = (int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups())
            enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rows, columns = 1, 1
            match = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if match:
                rows, columns = int(match.group(1)), int(match.group(2))
            origin = (0, 0)
            match = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
            if match:
                origin = (int(match.group(1)), int(match.group(2)))
            offsets = [0, 0, 0, 0]
            match = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            if match:
                offsets = [int(v) for v in match.groups()]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            boxes = []
            for (enclose_x, enclose_y), (shift_x, shift_y) in (
                    ((enclosure[0], enclosure[1]), (offsets[0], offsets[1])),
                    ((enclosure[2], enclosure[3]), (offsets[2], offsets[3]))):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                boxes.append((x - half_x - enclose_x, y - half_y - enclose_y,
                              x + half_x + enclose_x, y + half_y + enclose_y))
            vias[name] = Via(union(boxes), [layers[0], layers[2]])
        else:
            boxes = []
            layers = []
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                if layer in widths and layer not in layers:
                    layers.append(layer)
            for layer, points in re.findall(r"\+ POLYGON (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", text):
                coordinates = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
                boxes.append((min(x for x, _ in coordinates), min(y for _, y in coordinates),
                              max(x for x, _ in coordinates), max(y for _, y in coordinates)))
                if layer in widths and layer not in layers:
                    layers.append(layer)
            if not boxes:
                raise SystemExit(f"check_margin: via {name} of the DEF has no shape that this check reads")
            vias[name] = Via(union(boxes), layers)


def read_rules(body):
    """Wire widths of the DEF's non-default rules, {rule: {layer: width}}."""
    rules = {}
    for words in statements(body or ""):
        text = " ".join(words)
        rules[words[0]] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
    return rules


def read_pins(body):
    """Signal pins as [(name, net, layer, box)] in DEF units."""
    pins = []
    for words in statements(body or ""):
        text = " ".join(words)
        use = re.search(r"\+ USE (\S+)", text)
        if (use and use.group(1) in SUPPLY_USES) or "+ SPECIAL" in text:
            continue
        net = re.search(r"\+ NET (\S+)", text)
        net = net.group(1) if net else words[0]
        for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                pins.append((words[0], net, layer, box))
    return pins


class Shape:
    def __init__(self, net, layer, kind, box, ends=None):
        self.net = net
        self.layer = layer
        self.kind = kind
        self.box = box
        self.ends = ends


def wire_box(start, end, width):
    """The drawn rectangle of a wire between two points, each (x, y, extension)."""
    half = width / 2
    (xa, ya, ea), (xb, yb, eb) = start, end
    if ya == yb:
        (left, e_left), (right, e_right) = sorted([(xa, ea), (xb, eb)])
        return (left - e_left, ya - half, right + e_right, ya + half)
    if xa == xb:
        (low, e_low), (high, e_high) = sorted([(ya, ea), (yb, eb)])
        return (xa - half, low - e_low, xa + half, high + e_high)
    return (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)


def path_shapes(net, tokens, widths, rule, vias):
    """The shapes of one path of a routing statement: a layer, then points, vias and patches."""
    layer = tokens[0]
    if layer not in widths:
        raise SystemExit(f"check_margin: net {net} is routed on {layer}, which is no routing layer of the LEF")
    shapes = []
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        width = rule.get(layer, widths.get(layer))
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if previous is not None:
                shapes.append(Shape(net, layer, "wire", wire_box(previous, point, width),
                                    ((previous[0], previous[1]), (x, y))))
            previous = point
            index = close + 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:index + 6])
            shapes.append(Shape(net, layer, "patch", (previous[0] + dx0, previous[1] + dy0,
                                                      previous[0] + dx1, previous[1] + dy1)))
            index += 7
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y, 0)
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            via = vias.get(token)
            if via is None:
                raise SystemExit(f"check_margin: net {net} uses via {token}, which neither the LEF nor the DEF defines")
            x, y = previous[0], previous[1]
            box = (x + via.box[0], y + via.box[1], x + via.box[2], y + via.box[3])
            shapes.append(Shape(net, layer, "via", box))
            others = [name for name in via.layers if name != layer]
            if others:
                layer = others[0]
            previous = (x, y, rule.get(layer, widths.get(layer)) // 2)
            index += 1
    return shapes


def net_routing(words, rules):
    """The net's name, its use, its non-default widths and the paths of its routing."""
    net = words[0]
    use = None
    rule = {}
    paths = []
    index = 1
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword == "USE":
            use = words[index + 2]
        elif keyword == "NONDEFAULTRULE":
            if words[index + 2] not in rules:
                raise SystemExit(f"check_margin: net {net} names rule {words[index + 2]}, which the DEF does not define")
            rule = rules[words[index + 2]]
        elif keyword in ROUTING_KEYWORDS:
            path = []
            for token in words[index + 2:end]:
                if token == "NEW":
                    paths.append(path)
                    path = []
                else:
                    path.append(token)
            paths.append(path)
        index = end
    return net, use, rule, [path for path in paths if path]


def core_box(settings, die, units):
    """The core as the floorplan places it: the die less the margin, on the site and row grid."""
    margin = flow_settings.number(settings, "die_margin")
    site = flow_settings.number(settings, "site_width")
    row = flow_settings.number(settings, "row_height")
    inset_x = round(math.ceil(margin / site - 1e-9) * site * units)
    inset_y = round(math.ceil(margin / row - 1e-9) * row * units)
    return (die[0] + inset_x, die[1] + inset_y, die[2] - inset_x, die[3] - inset_y)


def entries(pins, die, core, window):
    """Each pin's entry: the strip between the pin and the core edge, the window either side of the pin."""
    boxes = {}
    loose = []
    for name, net, layer, box in pins:
        if box[0] <= die[0]:
            entry = (box[0], box[1] - window, core[0], box[3] + window)
        elif box[2] >= die[2]:
            entry = (core[2], box[1] - window, box[2], box[3] + window)
        elif box[1] <= die[1]:
            entry = (box[0] - window, box[1], box[2] + window, core[1])
        elif box[3] >= die[3]:
            entry = (box[0] - window, core[3], box[2] + window, box[3])
        else:
            loose.append(name)
            continue
        boxes.setdefault(net, []).append(entry)
    return boxes, loose


def outside_parts(box, core):
    strips = [
        (-INFINITY, -INFINITY, core[0], INFINITY),
        (core[2], -INFINITY, INFINITY, INFINITY),
        (core[0], -INFINITY, core[2], core[1]),
        (core[0], core[3], core[2], INFINITY),
    ]
    return [part for part in (intersect(box, strip) for strip in strips) if part]


def extent(parts):
    """Length and width of the part of a shape outside the core, the longer side first."""
    box = union(parts)
    return tuple(sorted((box[2] - box[0], box[3] - box[1]), reverse=True))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", help="technology LEF; default: the settings' tech_lef")
    parser.add_argument("--report")
    parser.add_argument("--listed", type=int, default=40, help="faults printed; the report holds all")
    args = parser.parse_args()

    settings = flow_settings.load(args.settings)
    text = Path(args.def_file).read_text()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets_body = section(text, "NETS")
    if not units_match or not die_match or nets_body is None:
        raise SystemExit(f"check_margin: {args.def_file} has no units, die area or NETS section")
    units = int(units_match.group(1))
    die = tuple(int(value) for value in die_match.groups())
    widths, vias = read_tech_lef(args.lef or settings["tech_lef"], units)
    read_def_vias(section(text, "VIAS"), vias, widths)
    rules = read_rules(section(text, "NONDEFAULTRULES"))
    core = core_box(settings, die, units)
    window = round(flow_settings.number(settings, "pin_entry_window") * units)
    pins = read_pins(section(text, "PINS"))
    entry_boxes, loose = entries(pins, die, core, window)

    def um(value):
        return f"{value / units:.3f}"

    lines = [f"core ({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])}) um in a die of "
             f"{um(die[2] - die[0])} x {um(die[3] - die[1])} um; {len(pins)} signal pins, "
             f"entries {um(window)} um either side of each"]
    faults = []

    # the core must hold every row, else it is not where the settings put it
    for name, x, y, count, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        if not contains(core, (int(x), int(y), int(x) + int(count) * int(step), int(y))):
            faults.append(f"row {name} lies outside the core that the settings give")
    for name in loose:
        faults.append(f"pin {name} stands on no die edge, so it has no entry")

    outside = []
    routed = 0
    for words in statements(nets_body):
        net, use, rule, paths = net_routing(words, rules)
        if use in SUPPLY_USES:
            continue
        routed += bool(paths)
        for path in paths:
            for shape in path_shapes(net, path, widths, rule, vias):
                parts = outside_parts(shape.box, core)
                if not parts:
                    continue
                outside.append((shape, parts))
                allowed = entry_boxes.get(net, [])
                if all(any(contains(entry, part) for entry in allowed) for part in parts):
                    continue
                if shape.kind == "wire":
                    (x0, y0), (x1, y1) = shape.ends
                    where = f"({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})"
                else:
                    box = shape.box
                    where = f"({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])})"
                length, width = extent(parts)
                faults.append(f"{net} {shape.layer} {shape.kind} {where}: {um(length)} x {um(width)} um "
                              f"outside the core, in no entry of a pin of its net")

    if not routed:
        faults.append("no signal net of the DEF is routed")
    kinds = [shape.kind for shape, _ in outside]
    nets = {shape.net for shape, _ in outside}
    lines.append(f"of {routed} routed signal nets, {len(nets)} reach outside the core with {kinds.count('wire')} "
                 f"wire segments, {kinds.count('via')} vias and {kinds.count('patch')} patches")
    wires = [(shape, parts) for shape, parts in outside if shape.kind == "wire"]
    if wires:
        longest, parts = max(wires, key=lambda item: extent(item[1]))
        (x0, y0), (x1, y1) = longest.ends
        lines.append(f"longest segment outside the core: {longest.net} on {longest.layer} from ({um(x0)}, {um(y0)}) "
                     f"to ({um(x1)}, {um(y1)}), {um(extent(parts)[0])} um of it outside")

    for line in lines:
        print(f"check_margin: {line}")
    for fault in faults[:args.listed]:
        print(f"FAIL: {fault}")
    if len(faults) > args.listed:
        print(f"check_margin: {len(faults) - args.listed} more faults in the report")
    verdict = f"check_margin: {len(faults)} faults" if faults else "check_margin: pass"
    print(verdict)
    if args.report:
        Path(args.report).write_text("\n".join(lines + [f"FAIL: {fault}" for fault in faults] + [verdict]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
