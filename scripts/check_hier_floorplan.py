#!/usr/bin/env python3
"""Hold the floorplan of the chip on the hard macro to its rules.

Pads on their sides in the order of the pad lists, the macro centred in R0
with its clearance, and the TopMetal2 straps and TopVia2 arrays over the
macro as its integration notes ask (Hard macro olr_core, Power hookup).
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402

SIDES = ("east", "north", "west", "south")
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal2"
STRIPE_LAYER = "TopMetal1"
VIA_CUT_LAYER = "TopVia2"
SKIPPED_LEF_BLOCKS = ("VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING")
POSITION_TOLERANCE = 5.0
CLEARANCE_MAX = 30.0


class ReadError(Exception):
    pass


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=0.0):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def unescape(name):
    return name.replace("\\", "")


class Lef:
    """Macro sizes and classes, power pin shapes, layer rules and fixed vias."""

    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.vias = {}
        self.grid = None

    def read(self, path):
        lines = Path(path).read_text().splitlines()
        macro = pin = layer = via = skip = None
        via_layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper() if macro is None and via is None and layer is None else words[0]
            if skip is not None:
                if key == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
                continue
            if macro is None and via is None and layer is None:
                if key == "MANUFACTURINGGRID":
                    self.grid = float(words[1])
                if key in SKIPPED_LEF_BLOCKS and (len(words) > 1 or key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING")):
                    skip = key if key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else words[1]
                elif key == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "power": {}}
                    self.macros[words[1]] = macro
                    name = words[1]
                elif key == "LAYER":
                    layer = {"name": words[1]}
                    self.layers[words[1]] = layer
                elif key == "VIA":
                    via = {"cuts": {}, "metals": {}}
                    self.vias[words[1]] = via
                    name = words[1]
                continue
            if layer is not None:
                if key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layer = None
                elif key in ("TYPE", "WIDTH", "SPACING") and key not in layer:
                    layer[key] = words[1]
                elif key == "ENCLOSURE" and len(words) >= 4:
                    layer.setdefault("enclosure", []).append((float(words[2]), float(words[3])))
                continue
            if via is not None:
                if key == "END" and len(words) > 1 and words[1] == name:
                    via = None
                elif key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT" and via_layer:
                    rect = tuple(float(w) for w in words[1:5])
                    via["metals"].setdefault(via_layer, []).append(rect)
                continue
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                macro = None
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "layer": None}
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                pin["layer"] = words[1]
            elif pin is not None and key == "RECT" and pin["use"] in ("POWER", "GROUND"):
                rect = tuple(float(w) for w in words[1:5])
                macro["power"].setdefault(pin["name"], []).append((pin["layer"], rect))
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None

    def cut_rule(self, name):
        layer = self.layers.get(name)
        if layer is None or "WIDTH" not in layer or "SPACING" not in layer or "enclosure" not in layer:
            raise ReadError(f"the technology LEF gives no width, spacing and enclosure for {name}")
        enclosure = max(min(pair) for pair in layer["enclosure"])
        return float(layer["WIDTH"]), float(layer["SPACING"]), enclosure


class Def:
    """The parts of a DEF that the floorplan rules read, in um."""

    def __init__(self, path, lef):
        self.lef = lef
        text = Path(path).read_text()
        match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not match:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.units = float(match.group(1))
        match = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            raise ReadError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(v) / self.units for v in match.groups())
        self.rows = []
        for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            self.rows.append(tuple(int(v) for v in match.groups()))
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.connections = {}
        self.shapes = []
        self.fills = []
        self._vias(self._section(text, "VIAS"))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"), special=False)
        self._nets(self._section(text, "SPECIALNETS"), special=True)
        self._fills(self._section(text, "FILLS"))

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^\s*{name} \d+ ;\s*\n(.*?)^\s*END {name}\b", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        for statement in section.split(";"):
            statement = " ".join(line.split("#", 1)[0] for line in statement.splitlines()).strip()
            if statement.startswith("- "):
                yield statement[2:]
            elif statement:
                raise ReadError(f"unread DEF statement: {statement[:80]}")

    def _vias(self, section):
        for statement in self._statements(section):
            name = statement.split()[0]
            layers = {}
            if "+ VIARULE" in statement:
                fields = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET|PATTERN) ([^+]+)",
                                         statement))
                if "PATTERN" in fields:
                    raise ReadError(f"via {name} has a cut pattern, which this check does not read")
                bottom, cut, top = fields["LAYERS"].split()
                cut_x, cut_y = (int(v) for v in fields["CUTSIZE"].split())
                space_x, space_y = (int(v) for v in fields["CUTSPACING"].split())
                rows, cols = (int(v) for v in fields.get("ROWCOL", "1 1").split())
                origin = [int(v) for v in fields.get("ORIGIN", "0 0").split()]
                offset = [int(v) for v in fields.get("OFFSET", "0 0 0 0").split()]
                enc = [int(v) for v in fields["ENCLOSURE"].split()]
                width = cols * cut_x + (cols - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                x0, y0 = origin[0] - width / 2.0, origin[1] - height / 2.0
                cuts = [(x0 + c * (cut_x + space_x), y0 + r * (cut_y + space_y),
                         x0 + c * (cut_x + space_x) + cut_x, y0 + r * (cut_y + space_y) + cut_y)
                        for r in range(rows) for c in range(cols)]
                layers[cut] = [tuple(v / self.units for v in box) for box in cuts]
                for layer, (ex, ey), (dx, dy) in ((bottom, enc[0:2], offset[0:2]), (top, enc[2:4], offset[2:4])):
                    box = (origin[0] + dx - width / 2.0 - ex, origin[1] + dy - height / 2.0 - ey,
                           origin[0] + dx + width / 2.0 + ex, origin[1] + dy + height / 2.0 + ey)
                    layers[layer] = [tuple(v / self.units for v in box)]
            else:
                for layer, body in re.findall(r"\+ RECT (\S+) ((?:\( -?\d+ -?\d+ \) ?){2})", statement):
                    values = [int(v) / self.units for v in re.findall(r"-?\d+", body)]
                    box = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                    layers.setdefault(layer, []).append(box)
                if not layers:
                    raise ReadError(f"via {name} has no shapes that this check reads")
            self.vias[name] = layers

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]["metals"]
        raise ReadError(f"via {name} is defined in neither the DEF nor a LEF")

    def _components(self, section):
        for statement in self._statements(section):
            words = statement.split()
            entry = {"master": words[1], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match:
                entry["status"] = match.group(1)
                entry["x"] = self.um(match.group(2))
                entry["y"] = self.um(match.group(3))
                entry["orient"] = match.group(4)
            self.components[words[0]] = entry

    def _pins(self, section):
        for statement in self._statements(section):
            words = statement.split()
            match = re.search(r"\+ NET (\S+)", statement)
            self.pins[words[0]] = match.group(1) if match else None
            for layer, body, x, y, orient in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)? ((?:\( -?\d+ -?\d+ \) ?){2})"
                    r".*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement):
                values = [self.um(v) for v in re.findall(r"-?\d+", body)]
                box = pin_box(values, self.um(x), self.um(y), orient)
                self.shapes.append({"layer": layer, "box": box, "net": self.pins[words[0]], "kind": "pin",
                                    "special": False})

    def _nets(self, section, special):
        for statement in self._statements(section):
            name = statement.split()[0]
            head = statement.split("+", 1)[0]
            self.connections.setdefault(name, []).extend(re.findall(r"\( (\S+) (\S+) \)", head))
            for route in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
                self._route(name, route, special)
            for layer, body in re.findall(r"\+ RECT (\S+) ((?:\( -?\d+ -?\d+ \) ?){2})", statement):
                values = [self.um(v) for v in re.findall(r"-?\d+", body)]
                self.shapes.append({"layer": layer, "box": normal(values), "net": name, "kind": "rect",
                                    "special": special})
            for via, body in re.findall(r"\+ VIA (\S+)(?: [NSEWF]{1,2})? ((?:\( -?\d+ -?\d+ \) ?)+)", statement):
                for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", body):
                    self._route(name, f"{via} ( {x} {y} )", special, placed_via=True)
            for layer, body in re.findall(r"\+ POLYGON (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", statement):
                values = [self.um(v) for v in re.findall(r"-?\d+", body)]
                xs, ys = values[0::2], values[1::2]
                self.shapes.append({"layer": layer, "box": (min(xs), min(ys), max(xs), max(ys)), "net": name,
                                    "kind": "polygon", "special": special})

    def _route(self, net, route, special, placed_via=False):
        if placed_via:
            via, point = route.split(" ", 1)
            x, y = (self.um(v) for v in point.strip("( )").split())
            for via_layer, boxes in self.via_layers(via).items():
                for box in boxes:
                    self.shapes.append({"layer": via_layer, "net": net, "kind": "via", "special": special,
                                        "via": via, "origin": (x, y),
                                        "box": (box[0] + x, box[1] + y, box[2] + x, box[3] + y)})
            return
        route = re.split(r"\+ (?!SHAPE\b|STYLE\b|MASK\b)[A-Z]+", route, 1)[0]
        words = route.split()
        if not words:
            return
        layer = words[0]
        width = None
        rest = words[1:]
        if special:
            if not rest or not re.fullmatch(r"\d+", rest[0]):
                raise ReadError(f"special wire of {net} on {layer} has no width")
            width = self.um(rest[0])
            rest = rest[1:]
        else:
            width = float(self.lef.layers.get(layer, {}).get("WIDTH", 0.0))
        text = " ".join(rest)
        text = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", " ", text)
        text = re.sub(r"\bTAPER(RULE \S+)?\b|\bVIRTUAL\b", " ", text)
        text = re.sub(r"\bMASK \d+\b", " ", text)
        tokens = re.findall(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|\( [-\d*]+ [-\d*]+(?: -?\d+)? \)|\S+", text)
        previous = None
        half = width / 2.0
        for token in tokens:
            if token.startswith("RECT"):
                if previous is None:
                    raise ReadError(f"a patch of {net} on {layer} has no point to stand on")
                dx0, dy0, dx1, dy1 = (self.um(v) for v in token[6:-2].split())
                self.shapes.append({"layer": layer, "net": net, "kind": "patch", "special": special,
                                    "box": normal([previous[0] + dx0, previous[1] + dy0,
                                                   previous[0] + dx1, previous[1] + dy1])})
            elif token.startswith("("):
                values = token[1:-1].split()
                x = previous[0] if values[0] == "*" else self.um(values[0])
                y = previous[1] if values[1] == "*" else self.um(values[1])
                if previous is not None and (x, y) != previous:
                    # special wires end at their points, ordinary ones half a width beyond
                    extend = 0.0 if special else half
                    horizontal = y == previous[1]
                    along, across = (extend, half) if horizontal else (half, extend)
                    self.shapes.append({"layer": layer, "net": net, "kind": "wire", "special": special,
                                        "box": (min(previous[0], x) - along, min(previous[1], y) - across,
                                                max(previous[0], x) + along, max(previous[1], y) + across),
                                        "width": width, "horizontal": horizontal})
                previous = (x, y)
            elif token.startswith("DO") or re.fullmatch(r"-?\d+", token) or token in ("BY", "STEP"):
                raise ReadError(f"via arrays (DO ... BY ... STEP) in {net} are not read by this check")
            elif previous is not None:
                for via_layer, boxes in self.via_layers(token).items():
                    for box in boxes:
                        self.shapes.append({"layer": via_layer, "net": net, "kind": "via", "special": special,
                                            "via": token, "origin": previous,
                                            "box": (box[0] + previous[0], box[1] + previous[1],
                                                    box[2] + previous[0], box[3] + previous[1])})
            else:
                raise ReadError(f"unread route token {token} in {net}")

    def _fills(self, section):
        for statement in re.findall(r"- LAYER (\S+)[^;]*?((?:\+ RECT (?:\( -?\d+ -?\d+ \) ?){2})+)", section):
            layer, body = statement
            values = [self.um(v) for v in re.findall(r"-?\d+", body)]
            for index in range(0, len(values), 4):
                self.fills.append((layer, normal(values[index:index + 4])))


def normal(values):
    return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


def pin_box(values, x, y, orient):
    box = normal(values)
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
             "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
             "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}
    turn = turns.get(orient, turns["N"])
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def bbox(component, lef):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def expected_straps(height, offset, pitch, width, shifted):
    """Strap centres above the macro's lower edge, as the macro's drop was judged."""
    first = offset + (pitch / 2.0 if shifted else 0.0)
    centres = {}
    for index, net in enumerate(SUPPLY_NETS):
        start = first + index * pitch / 2.0
        lowest = start - pitch * math.floor((start - width / 2.0) / pitch)
        values = []
        centre = lowest
        while centre + width / 2.0 <= height + 1e-9:
            values.append(round(centre, 3))
            centre += pitch
        centres[net] = values
    return centres


class Checker:
    def __init__(self, design, lef, settings, macro_name, strap):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.macro_name = macro_name
        self.strap = strap
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)

    def side_of(self, component):
        box = bbox(component, self.lef)
        die = self.design.die
        distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                     "east": die[2] - box[2], "north": die[3] - box[3]}
        return min(distances, key=distances.get)

    def pad_of_port(self, port):
        net = self.design.pins.get(port)
        for instance, pin in self.design.connections.get(net, []):
            master = self.design.components.get(instance, {}).get("master", "")
            if pin == "pad" and master.startswith("sg13g2_IOPad"):
                return instance
        return None

    def check_pads(self):
        components = self.design.components
        seen = set()
        for side in SIDES:
            entries = flow_settings.words(self.settings, f"pads_{side}")
            placed = []
            for entry in entries:
                pad = entry if entry in components else self.pad_of_port(entry)
                if pad is None:
                    self.fault(f"port {entry} of the {side} list reaches no pad")
                    continue
                if not components[pad]["master"].startswith("sg13g2_IOPad"):
                    self.fault(f"{entry} of the {side} list is no pad cell ({components[pad]['master']})")
                    continue
                if components[pad]["status"] is None:
                    self.fault(f"pad {unescape(pad)} of {entry} is not placed")
                    continue
                seen.add(pad)
                found = self.side_of(components[pad])
                if found != side:
                    self.fault(f"pad {unescape(pad)} of {entry} lies on the {found} side, not the {side}")
                    continue
                box = bbox(components[pad], self.lef)
                placed.append((box[1] if side in ("east", "west") else box[0], entry))
            order = [entry for _, entry in sorted(placed)]
            listed = [entry for entry in entries if entry in order]
            if order != listed:
                first = next(index for index, (a, b) in enumerate(zip(order, listed)) if a != b)
                self.fault(f"{side} side: pad {first + 1} is {order[first]}, the pad list has {listed[first]} there")
            else:
                self.note(f"{side} side: {len(order)} pads in the order of the pad list")
        for name, component in components.items():
            if component["master"].startswith("sg13g2_IOPad") and name not in seen:
                self.fault(f"pad {unescape(name)} is in no pad list")

    def core(self):
        if not self.design.rows:
            self.fault("the DEF has no rows, so the core is unknown")
            return None
        boxes = [(x, y, x + count_x * step_x, y + count_y * (step_y or 0)) for x, y, count_x, count_y, step_x, step_y
                 in self.design.rows]
        row_height = self.row_height()
        units = self.design.units
        return (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
                max(b[2] for b in boxes) / units, max(b[1] for b in boxes) / units + row_height)

    def row_height(self):
        return flow_settings.number(self.settings, "row_height")

    def macro(self):
        component = self.design.components.get(self.macro_name)
        if component is None:
            self.fault(f"the DEF has no instance {self.macro_name}")
            return None
        if component["master"] not in self.lef.macros:
            self.fault(f"master {component['master']} of {self.macro_name} is in no LEF")
            return None
        if component["status"] not in ("PLACED", "FIXED", "FIRM"):
            self.fault(f"macro {self.macro_name} is not placed")
            return None
        return component

    def check_macro(self, component, core):
        box = bbox(component, self.lef)
        if component["orient"] != "N":
            self.fault(f"macro {self.macro_name} is in {component['orient']}, not R0 (N)")
        site = flow_settings.number(self.settings, "site_width")
        row = self.row_height()
        dx = (box[0] + box[2]) / 2.0 - (core[0] + core[2]) / 2.0
        dy = (box[1] + box[3]) / 2.0 - (core[1] + core[3]) / 2.0
        self.note(f"macro {self.macro_name} at ({box[0]:.3f}, {box[1]:.3f}) in {component['orient']}, "
                  f"{dx:+.3f} um and {dy:+.3f} um from the core's centre")
        if abs(dx) > site + 1e-6:
            self.fault(f"macro {self.macro_name} is {dx:+.3f} um off the core's centre in x, more than one site ({site} um)")
        if abs(dy) > row + 1e-6:
            self.fault(f"macro {self.macro_name} is {dy:+.3f} um off the core's centre in y, more than one row ({row} um)")
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}
        self.note("clearance to the core's edge: " + ", ".join(f"{side} {gap:.3f} um" for side, gap in gaps.items()))
        for side, gap in gaps.items():
            if gap < -1e-6:
                self.fault(f"macro {self.macro_name} reaches {-gap:.3f} um beyond the core's {side} edge")
            elif gap > CLEARANCE_MAX + 1e-6:
                self.fault(f"clearance on the {side} side is {gap:.3f} um, more than {CLEARANCE_MAX:g} um")

    def stripes(self, component):
        """The macro's TopMetal1 supply stripes in the top's coordinates, by net."""
        master = self.lef.macros[component["master"]]
        height = master["size"][1]
        stripes = {}
        for net in SUPPLY_NETS:
            for layer, rect in master["power"].get(net, []):
                if layer == STRIPE_LAYER and rect[3] - rect[1] >= 0.9 * height:
                    stripes.setdefault(net, []).append((component["x"] + rect[0], component["y"] + rect[1],
                                                        component["x"] + rect[2], component["y"] + rect[3]))
            if not stripes.get(net):
                self.fault(f"the macro's LEF has no {STRIPE_LAYER} stripe of {net}")
        return stripes

    def straps(self, box):
        """Horizontal supply bands on TopMetal2 over the macro, pieces joined by net and y."""
        bands = {}
        for shape in self.design.shapes:
            if (shape["layer"] == STRAP_LAYER and shape["special"] and shape["kind"] != "via"
                    and shape["net"] in SUPPLY_NETS and overlap(shape["box"], box)):
                s = shape["box"]
                if s[2] - s[0] <= s[3] - s[1]:
                    continue
                key = (shape["net"], round(s[1], 3), round(s[3], 3))
                bands.setdefault(key, []).append((s[0], s[2]))
        straps = []
        for (net, y0, y1), spans in bands.items():
            spans.sort()
            covered = []
            for x0, x1 in spans:
                if covered and x0 <= covered[-1][1] + 1e-6:
                    covered[-1][1] = max(covered[-1][1], x1)
                else:
                    covered.append([x0, x1])
            straps.append({"net": net, "y0": y0, "y1": y1, "spans": covered})
        return sorted(straps, key=lambda s: s["y0"])

    def match(self, straps, box, shifted):
        height = box[3] - box[1]
        expected = expected_straps(height, self.strap["offset"], self.strap["pitch"], self.strap["width"], shifted)
        pairs = []
        missing = []
        used = set()
        for net, centres in expected.items():
            for centre in centres:
                best = None
                for index, strap in enumerate(straps):
                    if strap["net"] != net or index in used:
                        continue
                    found = (strap["y0"] + strap["y1"]) / 2.0 - box[1]
                    if abs(found - centre) <= POSITION_TOLERANCE + 1e-6 and (
                            best is None or abs(found - centre) < best[1]):
                        best = (index, abs(found - centre))
                if best is None:
                    missing.append((net, centre))
                else:
                    used.add(best[0])
                    pairs.append((net, centre, straps[best[0]]))
        return expected, pairs, missing, used

    def check_straps(self, component):
        box = bbox(component, self.lef)
        straps = self.straps(box)
        results = {shifted: self.match(straps, box, shifted) for shifted in (False, True)}
        shifted = len(results[True][1]) > len(results[False][1])
        expected, pairs, missing, used = results[shifted]
        label = "shifted by half a pitch, nets swapped" if shifted else "at the integration notes' positions"
        counts = ", ".join(f"{len(centres)} {net}" for net, centres in expected.items())
        self.note(f"straps over the macro: {len(straps)} found; expected {counts}, {label}: "
                  f"{len(pairs)} matched within {POSITION_TOLERANCE:g} um, {len(missing)} missing")
        for net, centre in missing:
            self.fault(f"no {net} strap within {POSITION_TOLERANCE:g} um of y0 + {centre:.3f} um ({label})")
        worst = 0.0
        for net, centre, strap in pairs:
            found = (strap["y0"] + strap["y1"]) / 2.0 - box[1]
            worst = max(worst, abs(found - centre))
            width = strap["y1"] - strap["y0"]
            if width < self.strap["width"] - 1e-6:
                self.fault(f"{net} strap at y0 + {found:.3f} um is {width:.3f} um wide, under {self.strap['width']:g} um")
            spans = [span for span in strap["spans"] if span[0] <= box[0] + 1e-6 and span[1] >= box[2] - 1e-6]
            if not spans:
                self.fault(f"{net} strap at y0 + {found:.3f} um does not run across the macro's whole width "
                           f"({box[0]:.3f} to {box[2]:.3f} um)")
        if pairs:
            self.note(f"largest strap offset from its position: {worst:.3f} um")
        for index, strap in enumerate(straps):
            if index not in used:
                centre = (strap["y0"] + strap["y1"]) / 2.0 - box[1]
                self.fault(f"stray {strap['net']} band on {STRAP_LAYER} over the macro at y0 + {centre:.3f} um")
        return [strap for _, _, strap in pairs], box

    def check_vias(self, component, straps, box):
        width, spacing, enclosure = self.lef.cut_rule(VIA_CUT_LAYER)
        pitch = width + spacing
        stripes = self.stripes(component)
        cuts = {net: [] for net in SUPPLY_NETS}
        stray = 0
        for shape in self.design.shapes:
            if shape["layer"] == VIA_CUT_LAYER and overlap(shape["box"], box):
                if shape["net"] in cuts and shape["special"]:
                    cuts[shape["net"]].append(shape["box"])
                else:
                    stray += 1
                    if stray <= 5:
                        self.fault(f"{VIA_CUT_LAYER} cut of net {shape['net']} over the macro at "
                                   f"({shape['box'][0]:.3f}, {shape['box'][1]:.3f})")
        crossings = 0
        good = 0
        claimed = set()
        for strap in straps:
            net = strap["net"]
            for stripe in stripes.get(net, []):
                crossing = (stripe[0], max(strap["y0"], stripe[1]), stripe[2], min(strap["y1"], stripe[3]))
                if crossing[2] <= crossing[0] or crossing[3] <= crossing[1]:
                    continue
                crossings += 1
                here = [(i, c) for i, c in enumerate(cuts[net]) if overlap(c, crossing)]
                claimed.update((net, i) for i, _ in here)
                need_x = math.floor((crossing[2] - crossing[0] - 2 * enclosure + spacing) / pitch + 1e-6)
                need_y = math.floor((crossing[3] - crossing[1] - 2 * enclosure + spacing) / pitch + 1e-6)
                columns = len({round(c[0], 3) for _, c in here})
                rows = len({round(c[1], 3) for _, c in here})
                where = f"{net} strap at y0 + {(strap['y0'] + strap['y1']) / 2.0 - box[1]:.3f} um over the stripe at x0 + " \
                        f"{(stripe[0] + stripe[2]) / 2.0 - box[0]:.3f} um"
                if not here:
                    self.fault(f"no {VIA_CUT_LAYER} array where the {where}")
                elif any(not inside(c, crossing, 1e-6) for _, c in here):
                    self.fault(f"{VIA_CUT_LAYER} cuts reach beyond the overlap where the {where}")
                elif columns < need_x or rows < need_y:
                    self.fault(f"{VIA_CUT_LAYER} array of {rows} x {columns} cuts where the {where}, "
                               f"not the {need_y} x {need_x} that fill the overlap")
                else:
                    good += 1
        for net in SUPPLY_NETS:
            for index, cut in enumerate(cuts[net]):
                if (net, index) not in claimed:
                    stray += 1
                    if stray <= 5:
                        self.fault(f"{VIA_CUT_LAYER} cut of {net} over the macro at ({cut[0]:.3f}, {cut[1]:.3f}) "
                                   f"lies at no crossing of a strap with a stripe of {net}")
        if stray > 5:
            self.fault(f"{stray} {VIA_CUT_LAYER} cuts over the macro at no crossing in all")
        self.note(f"crossings of straps with stripes of their own net: {crossings}, "
                  f"{good} with a {VIA_CUT_LAYER} array that fills the overlap")
        if crossings == 0:
            self.fault("no strap crosses a stripe of its own net")

    def check_top_metal(self, straps, box):
        """Nothing on TopMetal2 over the macro but the straps and the crossing vias' landings."""
        allowed = [(s["spans"], s["net"], s["y0"], s["y1"]) for s in straps]
        stray = 0
        for shape in self.design.shapes:
            if shape["layer"] != STRAP_LAYER or not overlap(shape["box"], box):
                continue
            s = shape["box"]
            fits = any(shape["net"] == net and s[1] >= y0 - 1e-6 and s[3] <= y1 + 1e-6 for _, net, y0, y1 in allowed)
            if shape["special"] and fits:
                continue
            if shape["special"] and shape["kind"] != "via" and shape["net"] in SUPPLY_NETS and s[2] - s[0] > s[3] - s[1]:
                continue
            stray += 1
            if stray <= 5:
                self.fault(f"{shape['kind']} of net {shape['net']} on {STRAP_LAYER} over the macro at "
                           f"({s[0]:.3f}, {s[1]:.3f}) to ({s[2]:.3f}, {s[3]:.3f})")
        for layer, s in self.design.fills:
            if layer == STRAP_LAYER and overlap(s, box):
                stray += 1
                if stray <= 5:
                    self.fault(f"fill on {STRAP_LAYER} over the macro in the DEF at ({s[0]:.3f}, {s[1]:.3f})")
        if stray > 5:
            self.fault(f"{stray} shapes on {STRAP_LAYER} over the macro besides the straps in all")
        if stray == 0:
            self.note(f"nothing on {STRAP_LAYER} over the macro besides the straps and their vias")

    def run(self):
        self.check_pads()
        core = self.core()
        component = self.macro()
        if core is not None:
            self.note(f"core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}), "
                      f"die ({self.design.die[2]:.3f} x {self.design.die[3]:.3f} um)")
        if component is None:
            return
        if core is not None:
            self.check_macro(component, core)
        if component["orient"] != "N":
            self.fault("straps and vias are not judged on a macro that is not in R0")
            return
        straps, box = self.check_straps(component)
        self.check_vias(component, straps, box)
        self.check_top_metal(straps, box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="the top's DEF")
    parser.add_argument("--settings", required=True, help="flow settings with the pad lists and the kit's LEFs")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the macro's")
    parser.add_argument("--macro", default="u_core", help="instance of the hard macro")
    parser.add_argument("--strap-offset", type=float, default=30.0)
    parser.add_argument("--strap-pitch", type=float, default=120.0)
    parser.add_argument("--strap-width", type=float, default=10.0)
    parser.add_argument("--report", help="file for the report, besides standard output")
    args = parser.parse_args()

    lines = []
    try:
        settings = flow_settings.load(args.settings)
        lef = Lef()
        for path in [settings["tech_lef"], *settings["lef_files"].split(), *args.lef]:
            lef.read(path)
        design = Def(args.design, lef)
        checker = Checker(design, lef, settings, args.macro,
                          {"offset": args.strap_offset, "pitch": args.strap_pitch, "width": args.strap_width})
        checker.run()
    except (ReadError, RuntimeError, OSError, KeyError, ValueError) as error:
        lines = [f"design {args.design}", f"FAIL: check_hier_floorplan could not run: {error}"]
        checker = None
    if checker is not None:
        lines = [f"design {args.design}"] + [f"  {note}" for note in checker.notes]
        lines += [f"FAIL: {fault}" for fault in checker.faults]
        lines.append("check_hier_floorplan: " + (f"{len(checker.faults)} faults" if checker.faults else "pass"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    return 1 if checker is None or checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
