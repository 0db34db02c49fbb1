#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SPLIT_UNITS = ("u_core.u_ra_ctrl.u_derive", "u_core.u_ra_ctrl.u_table")
CLOCK_GATE = "sg13g2_slgcp_1"
CLASSES = [
    ("clock_tree", "Clock buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("register_clock", "Register clock pins"),
    ("register_rest", "Register data and internal logic"),
    ("logic", "Other logic"),
    ("sram", "SRAMs"),
    ("pad_out_load", "Output pads, board load"),
    ("pad_out_internal", "Output pads, internal"),
    ("pad_in", "Input pads"),
    ("pad_supply", "Supply pads, corners and fillers"),
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path).read_text()


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        name, cell = fields[0], fields[1]
        if not cell or cell == "NULL":
            fail(f"{path}:{number}: instance {name} has no cell")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    return instances


def read_activity(path):
    toggles = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        # the table ends where the loop that applies it begins
        if line.startswith("foreach "):
            break
        match = pattern.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    return toggles


def read_slews(path):
    lines = read_text(path).splitlines()
    slews = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line")
        slews[(fields[0], fields[1])] = (float(fields[2]) + float(fields[3])) / 2
    return slews


def read_def_nets(path):
    """Return the cell of every component and the pins on every net."""
    cells = {}
    nets = {}
    section = None
    connections = None
    for line in read_text(path).splitlines():
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
            connections = None
        elif section == "components" and line.lstrip().startswith("- "):
            fields = line.split()
            cells[fields[1].replace("\\", "")] = fields[2]
        elif section == "nets":
            if line.lstrip().startswith("- "):
                connections = []
                nets[line.split()[1].replace("\\", "")] = connections
            if connections is not None:
                head = line.split(" + ")[0].split(";")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    connections.append((instance.replace("\\", ""), pin))
                if " + " in line or ";" in line:
                    connections = None
    if not cells or not nets:
        fail(f"{path}: no components or nets")
    return cells, nets


def liberty_groups(text, keyword):
    """Yield (name, body) of every group `keyword (name) { ... }` at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            position = text.index("}", position) if text.find("{", position) == -1 or \
                text.find("}", position) < text.find("{", position) else text.index("{", position)
            depth += 1 if text[position] == "{" else -1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def table_values(body, keyword):
    match = re.search(rf"{keyword}\s*\(\s*(\w+)\s*\)\s*\{{(.*?)\}}", body, re.S)
    if not match:
        return None
    values = [float(value) for value in re.findall(r"[-\d.eE+]+", re.search(r"values\s*\((.*?)\)", match.group(2), re.S).group(1))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", match.group(2))
    return ([float(value) for value in index.group(1).split(",")] if index else [0.0], values)


def interpolate(table, slew):
    index, values = table
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - x0) / (x1 - x0)


def holding(when):
    """A condition of a register that holds its value in mission mode."""
    literals = set(re.findall(r"!?\w+", when))
    if "!RESET_B" in literals or "SCE" in literals:
        return False
    return ("D" in literals and "Q" in literals) or ("!D" in literals and "!Q" in literals)


def read_liberty(path):
    """Pin directions of every cell, and each register's clock pin energy tables."""
    text = read_text(path)
    directions = {}
    clock_energy = {}
    for cell, body in liberty_groups(text, "cell"):
        directions[cell] = {}
        sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
        for pin, pin_body in liberty_groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            directions[cell][pin] = direction.group(1) if direction else "input"
            if not sequential or not re.search(r"clock\s*:\s*true", pin_body):
                continue
            tables = []
            for _, power_body in liberty_groups(pin_body, "internal_power"):
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", power_body)
                if when and holding(when.group(1)):
                    tables.append((table_values(power_body, "rise_power"), table_values(power_body, "fall_power")))
            if not tables:
                fail(f"{path}: cell {cell} pin {pin} has no internal power for the holding state")
            clock_energy[cell] = (pin, tables)
    return directions, clock_energy


def unit_of(name):
    for unit in SPLIT_UNITS:
        if name.startswith(unit + "."):
            return unit
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="power run folder")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty")
    parser.add_argument("--slews", required=True, help="clock pin slews of the run's layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    instances = read_instances(run / "power" / "instances.tsv")
    toggles = read_activity(run / "activity" / "activity.tcl")
    slews = read_slews(arguments.slews)
    cells, nets = read_def_nets(run / "layout" / "final.def")
    directions, clock_energy = read_liberty(arguments.liberty)
    figures = json.loads(read_text(run / "report.json"))["figures"]

    for name, record in instances.items():
        if cells.get(name, record["cell"]) != record["cell"]:
            fail(f"instance {name} is {record['cell']} in the power run and {cells[name]} in the DEF")

    # drivers and loads by net
    driver_of = {}
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if directions.get(cells.get(instance), {}).get(pin) == "output":
                driver_of[net] = instance

    # trace each register's clock back through buffers and gates
    clock_cells = set()
    gated = set()
    registers = [name for name, record in instances.items() if record["cell"] in clock_energy]
    for register in registers:
        pin = clock_energy[instances[register]["cell"]][0]
        net = net_of.get((register, pin))
        seen_gate = False
        while net in driver_of:
            driver = driver_of[net]
            cell = cells[driver]
            if cell == CLOCK_GATE:
                seen_gate = True
                clock_cells.add(driver)
                net = net_of.get((driver, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell):
                clock_cells.add(driver)
                net = net_of.get((driver, "A"))
            else:
                break
        if seen_gate:
            gated.add(register)

    power = defaultdict(lambda: defaultdict(float))
    register_rows = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, record in instances.items():
        cell = record["cell"]
        unit = unit_of(name)
        if cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Filler") or cell in ("sg13g2_Corner", "bondpad_70x70"):
            unit = "pad ring"
            if cell == "sg13g2_IOPadOut30mA":
                power[unit]["pad_out_load"] += record["switching"]
                power[unit]["pad_out_internal"] += record["total"] - record["switching"]
            elif cell == "sg13g2_IOPadIn":
                power[unit]["pad_in"] += record["total"]
            else:
                power[unit]["pad_supply"] += record["total"]
        elif cell.startswith("RM_IHPSG13"):
            power[unit]["sram"] += record["total"]
        elif cell == CLOCK_GATE:
            power[unit]["clock_gate"] += record["total"]
        elif name in clock_cells:
            power["clock network"]["clock_tree"] += record["total"]
        elif cell in clock_energy:
            pin, tables = clock_energy[cell]
            if (name, pin) not in slews or f"{name}.{pin}" not in toggles:
                fail(f"register {name} has no clock pin slew or activity")
            slew = slews[(name, pin)]
            energy_pj = sum(interpolate(rise, slew) + interpolate(fall, slew) for rise, fall in tables) / (2 * len(tables))
            clock_part = energy_pj * 1e-12 * toggles[f"{name}.{pin}"]
            power[unit]["register_clock"] += clock_part
            power[unit]["register_rest"] += record["total"] - clock_part
            row = register_rows[unit]
            row[0] += 1
            row[1] += "$_DFFE_" in name
            row[2] += name in gated
            row[3] += record["total"]
            row[4] += clock_part
        else:
            power[unit]["logic"] += record["total"]

    # every figure must add up to the run's own total
    total_mw = sum(sum(classes.values()) for classes in power.values()) * 1e3
    if abs(total_mw - figures["power_mw"]) > 0.005:
        fail(f"classes add up to {total_mw:.3f} mW, the run gives {figures['power_mw']:.3f} mW")

    def milliwatts(value):
        return f"{value * 1e3:.3f}"

    def list_table(title, header, rows):
        lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        return lines + [""]

    class_totals = {key: sum(power[unit][key] for unit in power) for key, _ in CLASSES}
    output = ["Power breakdown", "=" * 15, "",
              f"Functional workload power at the typical corner, {figures['power_mw']:.3f} mW in all, "
              f"from the power run in ``{run}``.", ""]
    output += list_table("Power by class", ["Class", "mW", "Share"],
                         [[label, milliwatts(class_totals[key]), f"{class_totals[key] * 1e3 / total_mw:.1%}"]
                          for key, label in CLASSES] + [["Total", f"{total_mw:.3f}", "100.0%"]])
    used = [(key, label) for key, label in CLASSES if class_totals[key] > 0]
    units = sorted(power, key=lambda unit: -sum(power[unit].values()))
    output += list_table("Power by unit (mW)", ["Unit"] + [label for _, label in used] + ["Total"],
                         [[unit] + [milliwatts(power[unit][key]) for key, _ in used] + [milliwatts(sum(power[unit].values()))]
                          for unit in units])
    output += list_table("Registers by unit", ["Unit", "Registers", "Enable flops", "Behind a clock gate",
                                               "Power (mW)", "Clock pins (mW)"],
                         [[unit, row[0], row[1], row[2], milliwatts(row[3]), milliwatts(row[4])]
                          for unit, row in sorted(register_rows.items(), key=lambda item: -item[1][3])])
    output += [
        "A register's clock pin power is the Liberty energy of its clock pin, averaged over rise and fall and over "
        "the ``when`` conditions in which the register holds its value with reset released and scan off "
        "(``D * RESET_B * Q`` and ``!D * RESET_B * !Q``, with ``!SCE`` on scan flops), taken at the pin's "
        "transition in the run's layout and parasitics and multiplied by the pin's toggle rate. The rest of the "
        "register's power is its data, output and internal logic. A register is behind a clock gate when its clock "
        "net is driven, through buffers and inverters, by a clock gate cell. Cells on those clock paths count as the "
        "clock network, and the clock gates stay with their unit. Hold and repair buffers that the flow named outside "
        "the RTL hierarchy, fill, tap and antenna cells form the top level.", ""]
    Path(arguments.output).write_text("\n".join(output))


if __name__ == "__main__":
    main()
