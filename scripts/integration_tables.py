#!/usr/bin/env python3
"""Write the generated tables of the integration notes from the design and the last run's outputs."""

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402

SIDES = ("east", "north", "west", "south")
# east and west run south to north, north and south west to east
ALONG = {"east": 1, "west": 1, "north": 0, "south": 0}
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
MODES = ("func", "capture", "mbist", "jtag", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
# output groups as the interface constraints set their budgets
GROUPS = (
    ("``dsp_data``, ``dsp_valid``, ``host_ready``", (r"dsp_data\[\d+\]", "dsp_valid", "host_ready")),
    ("``dsp_slot``, ``host_slot``", ("dsp_slot", "host_slot")),
    ("``spi_miso``", ("spi_miso",)),
    ("``jtag_tdo``", ("jtag_tdo",)),
)
EDGES = {"rise": "rising", "fall": "falling"}
# the hard macro's outputs, grouped as its port constraints set their budgets
MACRO_GROUPS = (
    ("``dsp_data``, ``dsp_valid``, ``dsp_slot``, ``host_ready``, ``host_slot``",
     (r"dsp_data\[\d+\]", "dsp_valid", "dsp_slot", "host_ready", "host_slot")),
    ("``spi_miso``", ("spi_miso",)),
    ("``jtag_tdo``", ("jtag_tdo",)),
)
SUPPLIES = ("VDD", "VSS")
CLOCKS = ("clk", "spi_sck", "jtag_tck")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
MEMORIES = (
    ("u_fifo_bank", "ingress FIFO bank"),
    ("u_rs_buffer", "RS buffer"),
    ("u_interleaver_bank", "interleaver bank"),
    ("u_table_bank", "tone table bank"),
)


class TableError(Exception):
    pass


def ring_from_rtl(path):
    """Pad instances by name with their cell, and the pad instance of each port."""
    text = Path(path).read_text()
    cells = {}
    port_pads = {}
    for cell, name, body in re.findall(r"\b(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\((.*?)\);", text, re.S):
        cells[name] = cell
        port = re.search(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)", body)
        if port:
            port_pads[port.group(1)] = name
    if not cells:
        raise TableError(f"{path} holds no pad instance")
    return cells, port_pads


def bond_pads(path):
    """Centres of the pin shapes of the LEF, which lie on the bond pads, as (pin, x, y)."""
    found = []
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words[0] == "RECT" and pin is not None:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            found.append((pin, (x0 + x1) / 2, (y0 + y1) / 2))
    if not found:
        raise TableError(f"{path} holds no pin shape")
    return found


def die_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M)
    if not match:
        raise TableError(f"{path} gives no size")
    return float(match.group(1)), float(match.group(2))


def side_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def pad_rows(settings_path, rtl_path, lef_path):
    settings = flow_settings.load(settings_path)
    cells, port_pads = ring_from_rtl(rtl_path)
    width, height = die_size(lef_path)

    shapes = {side: [] for side in SIDES}
    for pin, x, y in bond_pads(lef_path):
        shapes[side_of(x, y, width, height)].append((pin, x, y))

    tables = {}
    listed = []
    for side in SIDES:
        entries = flow_settings.words(settings, f"pads_{side}")
        placed = sorted(shapes[side], key=lambda shape: shape[1 + ALONG[side]])
        if len(placed) != len(entries):
            raise TableError(f"the {side} side lists {len(entries)} pads and the LEF has {len(placed)} bond pads there")
        rows = []
        for position, (entry, (pin, x, y)) in enumerate(zip(entries, placed), start=1):
            if entry in cells:
                instance = entry
                net = SUPPLY_NETS.get(cells[instance])
                if net is None:
                    raise TableError(f"{entry} on the {side} side is no supply pad")
            elif entry in port_pads:
                instance = port_pads[entry]
                net = entry
            else:
                raise TableError(f"{entry} on the {side} side is neither a pad instance nor a padded port")
            if pin != net:
                raise TableError(f"position {position} on the {side} side is {entry}, the LEF has {pin} there")
            listed.append(instance)
            rows.append((position, net, instance, cells[instance], x, y))
        tables[side] = rows

    unlisted = sorted(set(cells) - set(listed))
    if unlisted or len(listed) != len(set(listed)):
        raise TableError(f"pads listed on no side or twice: {unlisted or 'a repeated entry'}")
    return tables


def output_slacks(path):
    """Worst output setup and hold slack of each output port in one timing report table."""
    found = {"setup": {}, "hold": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7 or fields[2] not in ("output setup", "output hold"):
            continue
        check = fields[2].split()[1]
        port = fields[5]
        slack = float(fields[4])
        found[check][port] = min(slack, found[check].get(port, slack))
    if not found["setup"] or not found["hold"]:
        raise TableError(f"{path} lists no output slack")
    return found


def group_worst(slacks, patterns, where):
    ports = [port for port in slacks if any(re.fullmatch(pattern, port) for pattern in patterns)]
    if not ports:
        raise TableError(f"{where} times none of {', '.join(patterns)}")
    return min(slacks[port] for port in ports)


def slack_rows(timing, groups=GROUPS):
    tables = {}
    for mode in MODES:
        for _, corner in CORNERS:
            table = Path(timing) / mode / corner / "sta.tsv"
            if not table.exists():
                raise TableError(f"{table} does not exist")
            slacks = output_slacks(table)
            for port in slacks["setup"]:
                if not any(re.fullmatch(pattern, port) for _, patterns in groups for pattern in patterns):
                    raise TableError(f"{table} times output {port}, which no group of this table holds")
            tables[mode, corner] = (table, slacks)

    rows = []
    for label, patterns in groups:
        figures = {}
        for mode in MODES:
            values = []
            for check in ("setup", "hold"):
                for _, corner in CORNERS:
                    table, slacks = tables[mode, corner]
                    values.append(group_worst(slacks[check], patterns, table))
            figures[mode] = tuple(round(value, 3) for value in values)
        # modes with the same figures share a row
        merged = []
        for mode in MODES:
            for entry in merged:
                if entry[1] == figures[mode]:
                    entry[0].append(mode)
                    break
            else:
                merged.append(([mode], figures[mode]))
        rows += [(label, modes, values) for modes, values in merged]
    return rows


def chain_rows(path):
    text = Path(path).read_text()
    rows = []
    for match in re.finditer(r"^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) lockups (\d+) domains (\S+)$",
                             text, re.M):
        index, scan_in, scan_out, length, lockups, domains = match.groups()
        parts = []
        for domain in domains.split(","):
            kind, count = domain.split("=")
            if kind == "lockup":
                parts.append(f"{count} lockup latch")
            else:
                clock, edge = kind.split(":")
                parts.append(f"{count} ``{clock}`` {EDGES[edge]}")
        rows.append((index, f"``{scan_in}``", f"``{scan_out}``", length, lockups, ", ".join(parts)))
    declared = re.search(r"^chains (\d+)$", text, re.M)
    if not rows or not declared or int(declared.group(1)) != len(rows):
        raise TableError(f"{path} does not describe its chains")
    return rows


def memory_name(instance):
    wrapper = instance.split(".")[-2]
    for prefix, name in MEMORIES:
        if wrapper.startswith(prefix):
            return f"{name} {wrapper[len(prefix):]}"
    raise TableError(f"no memory is known for {instance}")


def macro_rows(path):
    text = Path(path).read_text()
    rows = []
    for match in re.finditer(r"^macro (\d+) engine (\d+) order (\d+) instance (\S+) master (\S+) words \d+ cycles (\d+)$",
                             text, re.M):
        macro, engine, order, instance, master, cycles = match.groups()
        size = re.search(r"_(\d+)x(\d+)_", master)
        if not size:
            raise TableError(f"{path} names macro {master}, whose size is not in its name")
        memory = f"{memory_name(instance)} ({size.group(1)} x {size.group(2)})"
        rows.append((macro, memory, f"``{instance}``", engine, order, f"{int(cycles):,}"))
    declared = re.search(r"^macros (\d+)$", text, re.M)
    if not rows or not declared or int(declared.group(1)) != len(rows):
        raise TableError(f"{path} does not describe its macros")
    return rows


def def_geometry(path):
    """Die box in um, and each pin of the DEF's PINS section with its direction, use and shapes in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise TableError(f"{path} gives no units, die area or pins")
    scale = int(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+) \+ NET \S+", statement)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise TableError(f"{path}: pin {name} is not placed")
            if place.group(3) != "N":
                raise TableError(f"{path}: pin {name} has orientation {place.group(3)}, which is not read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x0)) / scale, (y + int(y0)) / scale,
                               (x + int(x1)) / scale, (y + int(y1)) / scale))
        if not direction or not use or not shapes:
            raise TableError(f"{path}: pin {name} has no direction, use or shape")
        pins[name] = (direction.group(1), use.group(1), shapes)
    if not pins:
        raise TableError(f"{path} holds no pin")
    return box, pins


def variant_settings(path, variant):
    """The settings as a layout variant reads them, with FLOW_VARIANT set."""
    saved = os.environ.get("FLOW_VARIANT")
    os.environ["FLOW_VARIANT"] = variant
    try:
        settings = flow_settings.load(path)
    finally:
        if saved is None:
            del os.environ["FLOW_VARIANT"]
        else:
            os.environ["FLOW_VARIANT"] = saved
    needed = [f"pins_{side}" for side in SIDES] + ["pin_layer_horizontal", "pin_layer_vertical",
                                                   "host_strap_width", "host_strap_pitch"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise TableError(f"{path} with variant {variant} sets no {', '.join(missing)}")
    return settings


def macro_pin_rows(settings, def_path):
    """Signal pins by side, in order along each side, checked against the settings' sides and layers."""
    box, pins = def_geometry(def_path)
    x_low, y_low, x_high, y_high = box
    layers = {"east": settings["pin_layer_horizontal"], "west": settings["pin_layer_horizontal"],
              "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    planned = {side: set(flow_settings.words(settings, f"pins_{side}")) for side in SIDES}

    tables = {side: [] for side in SIDES}
    for name, (direction, use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        if len(shapes) != 1:
            raise TableError(f"{def_path}: pin {name} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        side = side_of(x - x_low, y - y_low, x_high - x_low, y_high - y_low)
        if name not in planned[side]:
            raise TableError(f"{def_path}: pin {name} lies on the {side} side, which the settings do not give it")
        if layer != layers[side]:
            raise TableError(f"{def_path}: pin {name} is on {layer}, and the {side} side's pins on {layers[side]}")
        tables[side].append((name, DIRECTIONS.get(direction, direction.lower()), layer, x - x_low, y - y_low,
                             (x0 - x_low, y0 - y_low, x1 - x_low, y1 - y_low)))

    for side in SIDES:
        missing = planned[side] - {row[0] for row in tables[side]}
        if missing:
            raise TableError(f"{def_path} has no {side} pin {', '.join(sorted(missing))}")
        tables[side].sort(key=lambda row: row[3 + ALONG[side]])
    return tables


def supply_stripes(def_path):
    """{net: [(layer, x centre, width, y from, y to)]} of the supply pins' stripes, sorted by x."""
    box, pins = def_geometry(def_path)
    stripes = {}
    for net in SUPPLIES:
        if net not in pins or pins[net][1] not in ("POWER", "GROUND"):
            raise TableError(f"{def_path} has no supply pin {net}")
        spans = {}
        for layer, x0, y0, x1, y1 in pins[net][2]:
            low, high = spans.get((layer, x0, x1), (y0, y1))
            spans[(layer, x0, x1)] = (min(low, y0), max(high, y1))
        stripes[net] = sorted(((layer, (x0 + x1) / 2 - box[0], x1 - x0, low - box[1], high - box[1])
                               for (layer, x0, x1), (low, high) in spans.items()), key=lambda stripe: stripe[1])
    return box, stripes


def strap_rows(settings, def_path, feeds_path):
    """The host's straps of each net, from the feed points that the drop analysis used."""
    box, stripes = supply_stripes(def_path)
    sources = tomllib.loads(Path(feeds_path).read_text()).get("power", {}).get("sources", {})
    width = flow_settings.number(settings, "host_strap_width")
    pitch = flow_settings.number(settings, "host_strap_pitch")
    rows = []
    for net in SUPPLIES:
        points = sources.get(net)
        if not points:
            raise TableError(f"{feeds_path} gives no feed point of {net}")
        centres = {round(stripe[1], 3) for stripe in stripes[net]}
        strays = sorted({round(x - box[0], 3) for _, x, _ in points} - centres)
        if strays:
            raise TableError(f"{feeds_path} feeds {net} at x = {strays[0]} um, where the DEF has no {net} stripe")
        heights = sorted({round(y - box[1], 3) for _, _, y in points})
        steps = {round(upper - lower, 3) for lower, upper in zip(heights, heights[1:])}
        if steps - {round(pitch, 3)}:
            raise TableError(f"{feeds_path}: the {net} straps are not {pitch:g} um apart")
        rows.append((net, len(heights), heights[0], heights[-1], pitch, width, len(points)))
    return rows


def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.exists():
        raise TableError(f"{path} does not exist")
    return json.loads(path.read_text())


def figure(report, name):
    if name not in report.get("figures", {}):
        raise TableError(f"the report of {report.get('name')} has no figure {name}")
    return report["figures"][name]


def item_text(report, check, item):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    raise TableError(f"the report of {report.get('name')} has no item {check}:{item}")


def clock_rows(signoff, mode="func"):
    """Clock arrival at the register clock pins of each clock and corner, against the report's mean."""
    report = read_report(signoff)
    rows = []
    for clock in CLOCKS:
        for label, corner in CORNERS:
            table = Path(signoff) / "timing" / mode / corner / "sta.tsv"
            if not table.exists():
                raise TableError(f"{table} does not exist")
            arrivals = [float(fields[3]) for fields in (line.split("\t") for line in table.read_text().splitlines())
                        if fields[0] == "sink" and len(fields) > 3 and fields[1] == clock]
            if not arrivals:
                raise TableError(f"{table} gives no clock pin of {clock}")
            mean = sum(arrivals) / len(arrivals)
            reported = figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns")
            if abs(mean - reported) > 0.0005:
                raise TableError(f"{table}: the mean arrival of {clock} is {mean:.4f} ns, "
                                 f"the report has {reported:.4f}")
            rows.append((clock, label, len(arrivals), mean, min(arrivals), max(arrivals)))
    return rows


def drop_rows(report):
    rows = []
    for net in SUPPLIES:
        text = item_text(report, "ir", f"drop/{net}")
        match = re.match(r"([\d.eE+-]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
        if not match:
            raise TableError(f"the drop of {net} is not read from '{text}'")
        drop, limit, millivolts, instance, x, y = match.groups()
        rows.append((net, float(drop), float(millivolts), instance, float(x), float(y), float(limit)))
    return rows


def power_row(report):
    text = item_text(report, "power", "total")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", text)
    if not match:
        raise TableError(f"the power of {report.get('name')} is not read from '{text}'")
    names = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "leakage_power_mw", "workload_ns")
    return (match.group(2), match.group(3), match.group(4)) + tuple(figure(report, name) for name in names)


def check_rows(report):
    rows = []
    for name, check in report.get("checks", {}).items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        rows.append((name, check["status"].upper(), f"{passed} of {len(items)}" if items else ""))
    if not rows:
        raise TableError(f"the report of {report.get('name')} lists no check")
    return rows


def missed_items(report):
    """Items that did not pass, with their text less any pointer into the run folder."""
    missed = []
    for name, check in report.get("checks", {}).items():
        for item in check.get("items", []):
            if item["status"] != "pass":
                text = re.sub(r";? see /\S+$", "", item["text"])
                missed.append((f"{name}:{item['name']}", item["status"].upper(), text))
    return missed


def macro_figure_rows(signoff, run):
    report = read_report(signoff)
    values = {name: figure(report, name) for name in (
        "die_width_um", "die_height_um", "die_area_um2", "core_width_um", "core_height_um", "utilisation_pct",
        "synth_cells", "registers", "placed_cells", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
        "clock_slew_ps", "setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "ir_drop_mv", "power_mw",
        "router_violations", "drc_violations")}
    rows = [
        ("sign-off run", run),
        ("verdict", report["verdict"] + ("" if report.get("release") else ", without the release bars")),
        ("die", f"{values['die_width_um']:,.2f} x {values['die_height_um']:,.2f} um, "
                f"{values['die_area_um2']:,.0f} um2"),
        ("core, as the sign-off measures it from the rows",
         f"{values['core_width_um']:,.2f} x {values['core_height_um']:,.2f} um"),
        ("utilization of that core", f"{values['utilisation_pct']:.1f}%"),
        ("cells after synthesis, registers", f"{values['synth_cells']:,}, {values['registers']:,}"),
        ("cells in the layout", f"{values['placed_cells']:,}"),
        ("largest mean arrival of a clock at its registers", f"{values['clock_latency_ns']:.3f} ns"),
        ("largest spread of one clock's register arrivals", f"{values['clock_skew_ns']:.3f} ns"),
        ("largest distance of a port register's clock from its mean", f"{values['port_skew_ns']:.3f} ns"),
        ("clock slew at the register pins, typical corner", f"{values['clock_slew_ps']:.1f} ps"),
        ("worst setup and hold slack", f"{values['setup_slack_ns']:+.3f} and {values['hold_slack_ns']:+.3f} ns"),
        ("static drop, worst rail", f"{values['ir_drop_pct']:.3f}% ({values['ir_drop_mv']:.2f} mV)"),
        ("power of the sign-off workload", f"{values['power_mw']:.2f} mW"),
        ("router and DRC violations", f"{values['router_violations']:,} and {values['drc_violations']:,}"),
    ]
    return rows, drop_rows(report), check_rows(report), missed_items(report)


def macro_power_rows(signoff, power_func):
    return [power_row(read_report(folder)) for folder in (signoff, power_func)]


def side_block(tables):
    lines = []
    for side in SIDES:
        rows = tables[side]
        sizes = {(round(x1 - x0, 3), round(y1 - y0, 3)) for *_, (x0, y0, x1, y1) in rows}
        layers = {row[2] for row in rows}
        title = f"{side.capitalize()} side, {len(rows)} pin{'' if len(rows) == 1 else 's'}"
        if len(layers) == 1 and len(sizes) == 1:
            width, height = sizes.pop()
            title += f" on {layers.pop()}, each {width:.3f} x {height:.3f} um"
            header = "position, pin, direction, x (um), y (um)"
            body = [f"   {position}, ``{name}``, {direction}, {x:.3f}, {y:.3f}"
                    for position, (name, direction, _, x, y, _) in enumerate(rows, start=1)]
        else:
            header = "position, pin, direction, layer, x (um), y (um), width (um), height (um)"
            body = [f"   {position}, ``{name}``, {direction}, {layer}, {x:.3f}, {y:.3f}, {x1 - x0:.3f}, {y1 - y0:.3f}"
                    for position, (name, direction, layer, x, y, (x0, y0, x1, y1)) in enumerate(rows, start=1)]
        lines += [f".. csv-table:: {title}", f"   :header: {header}", ""] + body + [""]
    return lines[:-1]


def stripe_block(stripes):
    rows = sorted(((net,) + stripe for net in SUPPLIES for stripe in stripes[net]), key=lambda row: row[2])
    title = f"Supply pins, {len(rows)} stripes"
    shared = {(layer, round(width, 3), round(low, 3), round(high, 3)) for _, layer, _, width, low, high in rows}
    if len(shared) == 1:
        layer, width, low, high = shared.pop()
        title += f" on {layer}, each {width:.3f} um wide from y = {low:.3f} to {high:.3f} um"
        lines = [f".. csv-table:: {title}", "   :header: x (um), net", ""]
        lines += [f"   {x:.3f}, ``{net}``" for net, _, x, *_ in rows]
    else:
        lines = [f".. csv-table:: {title}", "   :header: x (um), net, layer, width (um), y from (um), y to (um)", ""]
        lines += [f"   {x:.3f}, ``{net}``, {layer}, {width:.3f}, {low:.3f}, {high:.3f}"
                  for net, layer, x, width, low, high in rows]
    return lines


def strap_block(rows):
    header = ["net", "straps", "first centre y (um)", "last centre y (um)", "pitch (um)", "width (um)",
              "crossings fed"]
    body = [[f"``{net}``", f"{count}", f"{first:.3f}", f"{last:.3f}", f"{pitch:g}", f"{width:g}", f"{points}"]
            for net, count, first, last, pitch, width, points in rows]
    return list_table("Host straps on TopMetal2", header, body)


def clock_block(rows):
    header = ["clock", "corner", "register clock pins", "mean", "earliest", "latest", "spread"]
    body = [[f"``{clock}``", corner, f"{count:,}", f"{mean:.3f}", f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f}"]
            for clock, corner, count, mean, low, high in rows]
    return list_table("Clock arrival from the pin at the register clock pins (ns)", header, body)


def macro_figure_block(figures):
    rows, drops, checks, missed = figures
    lines = list_table("Measured figures", ["quantity", "value"], [list(row) for row in rows])
    lines.append("")
    header = ["rail", "worst drop", "at", "limit"]
    body = [[f"``{net}``", f"{drop:.3f}% ({millivolts:.2f} mV)", f"``{instance}`` at ({x:.2f}, {y:.2f}) um",
             f"{limit:g}%"] for net, drop, millivolts, instance, x, y, limit in drops]
    lines += list_table("Static drop at the sign-off workload's power", header, body)
    lines += ["", ".. csv-table:: Sign-off checks", "   :header: check, result, items passed", ""]
    lines += [f"   {name}, {result}, {passed}" for name, result, passed in checks]
    if missed:
        lines.append("")
        lines += list_table("Items that did not pass", ["item", "result", "text"],
                            [[f"``{name}``", result, text] for name, result, text in missed])
    return lines


def macro_power_block(rows):
    header = ["workload", "mode", "window (ns)", "total", "SRAMs", "clock network", "registers", "logic",
              "of which leakage"]
    body = [[f"``+{run.replace(',', ' +')}``", f"``{mode}``", f"{window:,.0f}", f"{total:.2f}", f"{sram:.2f}",
             f"{clock:.2f}", f"{sequential:.2f}", f"{combinational:.2f}", f"{leakage:.3f}"]
            for run, mode, corner, total, sram, clock, sequential, combinational, leakage, window in rows]
    labels = dict((corner, label) for label, corner in CORNERS)
    corners = sorted({labels.get(row[2], row[2]) for row in rows})
    return list_table(f"Power at the {' and '.join(corners)} corner (mW)", header, body)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def pad_block(tables):
    lines = []
    for side in SIDES:
        rows = tables[side]
        lines += [
            f".. csv-table:: {side.capitalize()} side, {len(rows)} pads",
            "   :header: position, port or supply, pad instance, pad cell, x (um), y (um)",
            "",
        ]
        lines += [f"   {position}, ``{net}``, ``{instance}``, ``{cell}``, {x:.1f}, {y:.1f}"
                  for position, net, instance, cell, x, y in rows]
        lines.append("")
    return lines[:-1]


def slack_block(rows):
    header = ["outputs", "modes"] + [f"{check} {name}" for check in ("setup", "hold") for name, _ in CORNERS]
    body = [[label, ", ".join(f"``{mode}``" for mode in modes)] + [f"{value:+.3f}" for value in values]
            for label, modes, values in rows]
    return list_table("Worst output slack at the pins (ns)", header, body)


def chain_block(rows):
    header = ["chain", "scan input", "scan output", "flops", "lockup latches", "clock domains from the scan input"]
    return list_table("Scan chains", header, [list(row) for row in rows])


def macro_block(rows):
    header = ["macro", "memory", "instance", "engine", "order", "``clk`` cycles"]
    return list_table("Macros and engines", header, [list(row) for row in rows])


def begin_marker(name):
    return f".. begin of generated text ({name}), written by scripts/integration_tables.py; rerun it instead of editing"


def end_marker(name):
    return f".. end of generated text ({name})"


def chip_blocks(args):
    build = Path(args.build)
    run = args.run
    handoff = Path(args.handoff) if args.handoff else build / "handoff"
    lef = handoff / "olr_chip.lef"
    timing = (Path(args.signoff) if args.signoff else build / "signoff" / "olr_chip") / "timing"
    chains = handoff / "olr_chip_scan_chains.txt"
    mbist = handoff / "olr_chip_mbist.txt"
    return {
        "pads": (f"{args.settings}, {args.rtl} and the hand-off LEF" + (f" of {run}" if run else f" {lef}"),
                 lambda: pad_block(pad_rows(args.settings, args.rtl, lef))),
        "port slack": ("the sign-off timing reports" + (f" of {run}" if run else f" in {timing}"),
                       lambda: slack_block(slack_rows(timing))),
        "chains": ("the hand-off chain description" + (f" of {run}" if run else f" {chains}"),
                   lambda: chain_block(chain_rows(chains))),
        "macros": ("the hand-off MBIST description" + (f" of {run}" if run else f" {mbist}"),
                   lambda: macro_block(macro_rows(mbist))),
    }


def macro_blocks(args):
    build = Path(args.build)
    run = args.run
    flow = Path(args.flow) if args.flow else build / "macro" / "flow"
    signoff = Path(args.signoff) if args.signoff else build / "signoff" / "olr_core"
    power_func = Path(args.power_func) if args.power_func else build / "signoff" / "power_func_macro"
    handoff = Path(args.handoff) if args.handoff else build / "macro" / "handoff"
    layout = flow / "final.def"
    chains = handoff / "olr_core_scan_chains.txt"
    mbist = handoff / "olr_core_mbist.txt"
    settings = {}

    def macro_settings():
        if not settings:
            settings.update(variant_settings(args.settings, args.variant))
        return settings

    def of(what, path):
        return what + (f" of {run}" if run else f" {path}")

    return {
        "macro pins": (of(f"{args.settings} with variant {args.variant} and the final DEF", layout),
                       lambda: side_block(macro_pin_rows(macro_settings(), layout))),
        "macro supply pins": (of("the final DEF", layout),
                              lambda: stripe_block(supply_stripes(layout)[1])),
        "macro straps": (of(f"{args.feeds}, {args.settings} with variant {args.variant} and the final DEF", layout),
                         lambda: strap_block(strap_rows(macro_settings(), layout, args.feeds))),
        "macro clock": (of("the sign-off report and timing reports", signoff),
                        lambda: clock_block(clock_rows(signoff))),
        "macro port slack": (of("the sign-off timing reports", signoff / "timing"),
                             lambda: slack_block(slack_rows(signoff / "timing", MACRO_GROUPS))),
        "macro figures": (of("the sign-off report", signoff / "report.json"),
                          lambda: macro_figure_block(macro_figure_rows(signoff, run or f"``{signoff}``"))),
        "macro power": (of("the reports of the sign-off and of the functional power run",
                           f"{signoff} and {power_func}"),
                        lambda: macro_power_block(macro_power_rows(signoff, power_func))),
        "macro chains": (of("the hand-off chain description", chains), lambda: chain_block(chain_rows(chains))),
        "macro mbist": (of("the hand-off MBIST description", mbist), lambda: macro_block(macro_rows(mbist))),
    }


def render(name, source, lines):
    return "\n".join([begin_marker(name), f".. from {source}", ""] + lines + ["", end_marker(name)]) + "\n"


def update(document, generated):
    text = Path(document).read_text()
    for name, block in generated.items():
        start = text.find(begin_marker(name))
        stop = text.find(end_marker(name))
        if start < 0 or stop < start:
            raise TableError(f"{document} has no generated text ({name}) to replace")
        stop += len(end_marker(name)) + 1
        text = text[:start] + block + text[stop:]
    Path(document).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="write the generated tables of the integration notes")
    # the chip's tables, or the hard macro's
    parser.add_argument("--part", choices=("chip", "macro"), default="chip")
    parser.add_argument("--only", help="comma-separated names of the generated texts to write; else all of the part")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rtl", default="rtl/olr_chip.sv")
    parser.add_argument("--build", default="build")
    # a metal revision has its own hand-off folder and sign-off run
    parser.add_argument("--handoff", help="hand-off folder, if not the build's handoff (macro: macro/handoff)")
    parser.add_argument("--signoff", help="sign-off run folder, if not the build's signoff/olr_chip "
                                          "(macro: signoff/olr_core)")
    parser.add_argument("--flow", help="macro: layout folder with final.def, if not the build's macro/flow")
    parser.add_argument("--power-func", help="macro: folder of the functional power run, if not the build's "
                                             "signoff/power_func_macro")
    parser.add_argument("--feeds", default="signoff/olr_core_feeds.toml", help="macro: supply feed points")
    parser.add_argument("--variant", default="flow/macro", help="macro: layout variant of the settings")
    parser.add_argument("--run", help="names the run whose outputs are read, in place of their paths")
    parser.add_argument("--document", help="replace the generated text in this file; else print it")
    args = parser.parse_args()
    try:
        available = chip_blocks(args) if args.part == "chip" else macro_blocks(args)
        names = list(available)
        if args.only:
            names = [name.strip() for name in args.only.split(",")]
            unknown = [name for name in names if name not in available]
            if unknown:
                raise TableError(f"no generated text {', '.join(unknown)} in part {args.part}")
        generated = {}
        for name in names:
            source, make = available[name]
            generated[name] = render(name, source, make())
        if args.document:
            update(args.document, generated)
        else:
            sys.stdout.write("\n".join(generated.values()))
    except (TableError, OSError, RuntimeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
