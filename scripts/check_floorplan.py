#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402

ORIENT_FLIP_Y = {"N": False, "FS": True}
SUPPLY_MASTERS = {
    "vdd": "sg13g2_IOPadVdd",
    "vss": "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}
CORE_SUPPLY_NETS = {"vdd": "VDD", "vss": "VSS"}
DRIVER_PINS = {"Q", "X", "Y", "p2c", "L_HI", "L_LO"}
BUFFER_PREFIX = "sg13g2_buf_"


class Lef:
    def __init__(self):
        self.macros = {}

    def read(self, path):
        macro = None
        pin = None
        use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "signal_rects": []}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                macro["signal_rects"].append(tuple(float(w) for w in words[1:5]))


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        text = Path(path).read_text()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if match:
            self.die = tuple(int(v) / self.units for v in match.groups())
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._special(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        for statement in section.split(";"):
            statement = statement.strip()
            if statement.startswith("- "):
                yield statement[2:]

    def _components(self, section):
        for statement in self._statements(section):
            words = statement.split()
            entry = {"master": words[1], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match:
                entry["status"] = match.group(1)
                entry["x"] = int(match.group(2)) / self.units
                entry["y"] = int(match.group(3)) / self.units
                entry["orient"] = match.group(4)
            self.components[words[0]] = entry

    def _pins(self, section):
        for statement in self._statements(section):
            words = statement.split()
            match = re.search(r"\+ NET (\S+)", statement)
            self.pins[words[0]] = match.group(1) if match else None

    def _nets(self, section):
        for statement in self._statements(section):
            name = statement.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    def _special(self, section):
        for statement in self._statements(section):
            name = statement.split()[0]
            # bond pads make their ports' nets special
            self.nets.setdefault(name, re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]))
            rects = []
            for layer, width, body in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", statement):
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", body)
                half = int(width) / 2.0 / self.units
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / self.units
                    y = previous[1] if y == "*" else int(y) / self.units
                    if previous is not None:
                        rects.append((min(previous[0], x) - half, min(previous[1], y) - half,
                                      max(previous[0], x) + half, max(previous[1], y) + half))
                    previous = (x, y)
            self.special[name] = rects


def bbox(component, lef):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, design, lef, settings, chains_path):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.chains_path = chains_path
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def number(self, name):
        return flow_settings.number(self.settings, name)

    def words(self, name):
        return flow_settings.words(self.settings, name)

    def core(self):
        site_width = self.number("site_width")
        row_height = self.number("row_height")
        side = self.number("core_side")
        offset = self.number("ring_gap") + self.number("pad_height") + self.number("pad_outer_margin")
        x0 = math.ceil(offset / site_width - 1e-9) * site_width
        y0 = math.ceil(offset / row_height - 1e-9) * row_height
        rows = round(side / row_height)
        sites = round(side * side / (rows * row_height) / site_width)
        return (x0, y0, x0 + sites * site_width, y0 + rows * row_height)

    def macros(self):
        return {name: c for name, c in self.design.components.items()
                if self.lef.macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}

    def check_die(self):
        core = self.core()
        expected = (0.0, 0.0, core[2] + core[0], core[3] + core[1])
        if self.design.die is None or any(abs(a - b) > 0.01 for a, b in zip(self.design.die, expected)):
            self.fault(f"die {self.design.die} differs from the settings' {expected}")

    def check_utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = 0.0
        macros = 0.0
        for component in self.design.components.values():
            master = self.lef.macros.get(component["master"])
            if master is None:
                self.fault(f"master {component['master']} is in no LEF")
                continue
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                macros += width * height
            elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
                cells += width * height
        utilization = 100.0 * (cells + macros) / core_area
        low, high = (float(v) for v in self.words("utilization_range"))
        self.notes.append(f"utilization {utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2)")
        if not low <= utilization <= high:
            self.fault(f"utilization {utilization:.1f}% lies outside {low:.1f} to {high:.1f}%")

    def check_halos(self):
        halo = self.number("macro_halo")
        keepouts = []
        core = self.core()
        for name, component in self.macros().items():
            box = bbox(component, self.lef)
            keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                self.fault(f"macro {unescape(name)} lies outside the core")
        intruders = 0
        for name, component in self.design.components.items():
            master = self.lef.macros.get(component["master"])
            if master is None or not master["class"].startswith("CORE") or component["status"] is None:
                continue
            box = bbox(component, self.lef)
            for macro, keepout in keepouts:
                if overlap(box, keepout):
                    if intruders < 5:
                        self.fault(f"cell {unescape(name)} lies in the halo of {unescape(macro)}")
                    intruders += 1
        if intruders > 5:
            self.fault(f"{intruders} cells lie in macro halos in all")

    def facing(self, component):
        """Side that the signal pins of a macro face after its orientation."""
        master = self.lef.macros[component["master"]]
        width, height = master["size"]
        rects = master["signal_rects"]
        bottom = sum(1 for r in rects if r[1] <= 0.5)
        top = sum(1 for r in rects if r[3] >= height - 0.5)
        side = "south" if bottom >= top else "north"
        if ORIENT_FLIP_Y.get(component["orient"]):
            side = "north" if side == "south" else "south"
        return side

    def check_macros(self):
        macros = self.macros()
        for name, component in macros.items():
            if component["orient"] not in ORIENT_FLIP_Y:
                self.fault(f"macro {unescape(name)} is in {component['orient']}, not R0 (N) or MX (FS)")
        legal = {n: c for n, c in macros.items() if c["orient"] in ORIENT_FLIP_Y}

        def group(master, pattern="*"):
            return sorted((n for n, c in legal.items()
                           if c["master"] == master and fnmatch.fnmatchcase(unescape(n), pattern)),
                          key=lambda n: (legal[n]["y"], legal[n]["x"]))

        big = self.settings["big_sram"]
        tones = group(big, self.settings["tone_table_pattern"])
        interleavers = group(big, self.settings["interleaver_pattern"])
        for name in tones:
            if self.facing(legal[name]) != "south":
                self.fault(f"tone table {unescape(name)} faces {self.facing(legal[name])}, not south")
        if tones and interleavers and min(legal[n]["y"] for n in tones) < max(legal[n]["y"] for n in interleavers):
            self.fault("tone tables do not form the north row above the interleaver banks")
        self.check_pairs("interleaver", interleavers, legal)
        self.check_pairs("ingress fifo", group(self.settings["fifo_sram"]), legal)
        self.check_pairs("rs buffer", group(self.settings["rs_sram"]), legal)

    def check_pairs(self, label, names, legal):
        """Rows of macros stacked pin edge to pin edge: upper rows face south, lower rows north."""
        rows = sorted({legal[n]["y"] for n in names})
        if len(rows) % 2:
            self.fault(f"{label} macros stand in {len(rows)} rows, not in facing pairs")
            return
        half = len(rows) // 2
        for name in names:
            expected = "north" if rows.index(legal[name]["y"]) < half else "south"
            if self.facing(legal[name]) != expected:
                self.fault(f"{label} {unescape(name)} faces {self.facing(legal[name])}, "
                           f"not {expected} onto the channel of its pair")

    def pad_of_port(self, port):
        net = self.design.pins.get(port)
        for instance, pin in self.design.nets.get(net, []):
            if pin == "pad" and self.design.components.get(instance, {}).get("master", "").startswith("sg13g2_IOPad"):
                return instance
        return None

    def side_of(self, component):
        box = bbox(component, self.lef)
        die = self.design.die
        distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                     "east": die[2] - box[2], "north": die[3] - box[3]}
        return min(distances, key=distances.get)

    def check_pads(self):
        components = self.design.components
        seen = set()
        for side in ("east", "north", "west", "south"):
            for entry in self.words(f"pads_{side}"):
                if entry in components:
                    pad = entry
                    if components[pad]["master"] not in SUPPLY_MASTERS.values():
                        self.fault(f"pad list names {entry}, which is no supply pad")
                else:
                    pad = self.pad_of_port(entry)
                    if pad is None or pad not in components:
                        self.fault(f"port {entry} reaches no pad")
                        continue
                seen.add(pad)
                found = self.side_of(components[pad])
                if found != side:
                    self.fault(f"pad {unescape(pad)} of {entry} lies on the {found} side, not the {side}")
        for name, component in components.items():
            if component["master"].startswith("sg13g2_IOPad") and name not in seen:
                self.fault(f"pad {unescape(name)} is in no pad list")

    def check_ring(self):
        """Each side is one abutting row of pads, fillers and corners, no two supply pads touching."""
        ring = [(n, c) for n, c in self.design.components.items()
                if self.lef.macros.get(c["master"], {}).get("class", "").startswith("PAD")]
        corners = [bbox(c, self.lef) for _, c in ring if "Corner" in c["master"]]
        if len(corners) != 4:
            self.fault(f"{len(corners)} corner cells, not 4")
            return
        for side in ("east", "north", "west", "south"):
            cells = [(bbox(c, self.lef), c) for _, c in ring
                     if "Corner" not in c["master"] and self.side_of(c) == side]
            axis = 1 if side in ("east", "west") else 0
            cells.sort(key=lambda item: item[0][axis])
            if side in ("east", "west"):
                start = min(b[3] for b in corners)
                end = max(b[1] for b in corners)
            else:
                start = min(b[2] for b in corners)
                end = max(b[0] for b in corners)
            position = start
            previous = None
            for box, component in cells:
                if abs(box[axis] - position) > 1e-3:
                    self.fault(f"{side} side of the pad ring has a gap or overlap at {position:.3f} um")
                    return
                supply = component["master"] in SUPPLY_MASTERS.values()
                if supply and previous:
                    self.fault(f"supply pads abut on the {side} side at {position:.3f} um")
                previous = supply
                position = box[axis + 2]
            if abs(position - end) > 1e-3:
                self.fault(f"{side} side of the pad ring stops at {position:.3f} um, short of the corner")

    def check_supply_pads(self):
        """The core ring reaches the pad ring's supply rails on every side that holds a core supply pad."""
        ring = [c for c in self.design.components.values()
                if self.lef.macros.get(c["master"], {}).get("class", "").startswith("PAD")]
        for kind, net in CORE_SUPPLY_NETS.items():
            shapes = self.design.special.get(net, [])
            for name, component in self.design.components.items():
                if component["master"] != SUPPLY_MASTERS[kind]:
                    continue
                side = self.side_of(component)
                joins = sum(1 for cell in ring if self.side_of(cell) == side
                            and any(overlap(bbox(cell, self.lef), shape) for shape in shapes))
                if joins == 0:
                    self.fault(f"supply pad {unescape(name)}: no {net} wire joins the pad ring on the {side} side")

    def check_layers(self):
        if self.settings.get("min_routing_layer") != "Metal1":
            self.fault(f"lowest routing layer is {self.settings.get('min_routing_layer')}, not Metal1")
        if self.settings.get("max_routing_layer") != "TopMetal2":
            self.fault(f"highest routing layer is {self.settings.get('max_routing_layer')}, not TopMetal2")

    def check_chains(self):
        count = int(self.number("scan_chain_count"))
        path = Path(self.chains_path)
        if not path.exists():
            self.fault(f"no chain file {path}")
            return
        chains = []
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"scan_in": words[3], "scan_out": words[5], "length": int(words[7]), "cells": []})
            elif words and chains:
                chains[-1]["cells"].append((words[0], words[1]))
        if len(chains) != count:
            self.fault(f"{len(chains)} scan chains, not {count}")
        if not chains:
            return
        lengths = [c["length"] for c in chains]
        if max(lengths) - min(lengths) > 1:
            self.fault(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

        twins = self.words("scan_flop_twins")
        plain, scan = set(twins[0::2]), set(twins[1::2])
        exclude = self.settings["scan_exclude_pattern"]
        on_chains = {}
        for index, chain in enumerate(chains):
            flops = [name for name, kind in chain["cells"] if kind != "lockup"]
            if len(flops) != chain["length"]:
                self.fault(f"chain {index} lists {len(flops)} flops but says {chain['length']}")
            for name in flops:
                on_chains[name] = on_chains.get(name, 0) + 1
        for name, component in self.design.components.items():
            master = component["master"]
            excluded = fnmatch.fnmatchcase(unescape(name), exclude)
            if master in plain and not excluded:
                self.fault(f"flop {unescape(name)} was not swapped for its scan twin")
            if master in scan and not excluded and on_chains.get(name, 0) != 1:
                self.fault(f"scan flop {unescape(name)} is on {on_chains.get(name, 0)} chains")
        for name in on_chains:
            if name not in self.design.components:
                self.fault(f"chain cell {unescape(name)} is not in the layout")
        self.check_links(chains)
        self.notes.append(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops")


    def check_links(self, chains):
        """Each scan input is driven, through buffers only, by the cell before it on its chain."""
        pins = {}
        drivers = {}
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                pins[(instance, pin)] = net
                if pin in DRIVER_PINS:
                    drivers[net] = (instance, pin)
        broken = 0
        for index, chain in enumerate(chains):
            pad = self.pad_of_port(chain["scan_in"])
            previous = pad
            for name, kind in chain["cells"]:
                net = pins.get((name, "D" if kind == "lockup" else "SCD"))
                driver = None
                for _ in range(64):
                    driver = drivers.get(net)
                    if driver is None or driver[1] not in ("X", "Y") or \
                            not self.design.components[driver[0]]["master"].startswith(BUFFER_PREFIX):
                        break
                    net = pins.get((driver[0], "A"))
                if driver is None or driver[0] != previous:
                    if broken < 5:
                        self.fault(f"chain {index}: {unescape(name)} is not fed by {unescape(previous or '?')}")
                    broken += 1
                previous = name
        if broken > 5:
            self.fault(f"{broken} broken scan links in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    try:
        settings = flow_settings.load(args.settings)
    except (RuntimeError, FileNotFoundError) as error:
        sys.exit(f"check_floorplan: {error}")
    lef = Lef()
    for path in [settings["tech_lef"]] + settings["lef_files"].split():
        lef.read(path)
    design = Def(args.def_file)
    if design.die is None or not design.components:
        sys.exit(f"check_floorplan: {args.def_file} holds no placed design")

    checker = Checker(design, lef, settings, args.chains)
    for check in (checker.check_die, checker.check_layers, checker.check_utilization, checker.check_halos,
                  checker.check_macros, checker.check_pads, checker.check_ring, checker.check_supply_pads,
                  checker.check_chains):
        check()
    for note in checker.notes:
        print(note)
    for fault in checker.faults:
        print(f"FAIL: {fault}")
    if checker.faults:
        sys.exit(f"check_floorplan: {len(checker.faults)} faults")
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
