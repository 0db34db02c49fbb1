#!/usr/bin/env python3
"""Write the generated tables of the integration notes from the design and the last run's outputs."""

import argparse
import re
import sys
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


def slack_rows(timing):
    tables = {}
    for mode in MODES:
        for _, corner in CORNERS:
            table = Path(timing) / mode / corner / "sta.tsv"
            if not table.exists():
                raise TableError(f"{table} does not exist")
            slacks = output_slacks(table)
            for port in slacks["setup"]:
                if not any(re.fullmatch(pattern, port) for _, patterns in GROUPS for pattern in patterns):
                    raise TableError(f"{table} times output {port}, which no group of this table holds")
            tables[mode, corner] = (table, slacks)

    rows = []
    for label, patterns in GROUPS:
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
    wrapper = instance.split(".")[1]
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


def blocks(args):
    build = Path(args.build)
    run = args.run
    handoff = Path(args.handoff) if args.handoff else build / "handoff"
    lef = handoff / "olr_chip.lef"
    timing = (Path(args.signoff) if args.signoff else build / "signoff" / "olr_chip") / "timing"
    chains = handoff / "olr_chip_scan_chains.txt"
    mbist = handoff / "olr_chip_mbist.txt"
    return {
        "pads": (f"{args.settings}, {args.rtl} and the hand-off LEF" + (f" of {run}" if run else f" {lef}"),
                 pad_block(pad_rows(args.settings, args.rtl, lef))),
        "port slack": ("the sign-off timing reports" + (f" of {run}" if run else f" in {timing}"),
                       slack_block(slack_rows(timing))),
        "chains": ("the hand-off chain description" + (f" of {run}" if run else f" {chains}"),
                   chain_block(chain_rows(chains))),
        "macros": ("the hand-off MBIST description" + (f" of {run}" if run else f" {mbist}"),
                   macro_block(macro_rows(mbist))),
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
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rtl", default="rtl/olr_chip.sv")
    parser.add_argument("--build", default="build")
    # a metal revision has its own hand-off folder and sign-off run
    parser.add_argument("--handoff", help="hand-off folder, if not the build's handoff")
    parser.add_argument("--signoff", help="sign-off run folder, if not the build's signoff/olr_chip")
    parser.add_argument("--run", help="names the run whose outputs are read, in place of their paths")
    parser.add_argument("--document", help="replace the generated text in this file; else print it")
    args = parser.parse_args()
    try:
        generated = {name: render(name, source, lines) for name, (source, lines) in blocks(args).items()}
        if args.document:
            update(args.document, generated)
        else:
            sys.stdout.write("\n".join(generated.values()))
    except (TableError, OSError, RuntimeError, ValueError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
