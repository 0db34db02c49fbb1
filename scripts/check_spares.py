#!/usr/bin/env python3
"""Hold the spare-cell clusters and the metal revision cells of a placed or routed DEF to the flow settings,
compare them with an earlier layout, accept the spares and version that a metal change names, and write the
hand-off spare list."""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402
from check_floorplan import Def, Lef, bbox, unescape  # noqa: E402

SCAN_ENABLE_PORT = "scan_en"
# hold repair puts delay cells into the scan enable tree
DELAY_PATTERN = "sg13g2_dlygate*"
# the version field of the IDCODE
REVISION_BITS = 4
LISTED = 5


class Design(Def):
    """A DEF whose nets keep their connections and drop their routes."""

    def _nets(self, section):
        for statement in self._statements(section):
            name = statement.split()[0]
            connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)


def read_pins(paths):
    """Signal pins of every LEF macro, by direction."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                macro[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                macro[pin][words[0].lower()] = words[1]
            elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return {name: {"inputs": [p for p, e in pins.items() if e["use"] == "SIGNAL" and e["direction"] == "INPUT"],
                   "outputs": [p for p, e in pins.items() if e["use"] == "SIGNAL" and e["direction"] == "OUTPUT"]}
            for name, pins in macros.items()}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_used(path):
    """The spares that a metal change uses, by name. Each line holds a spare's name, its kind and then pin=net
    for every signal pin of its master, with the nets as connected after the change, for example

        spare_12_aoi21 aoi21 A1=u_core.state_next A2=u_core.clear_command B1=spare_12_low1 Y=u_core.eco_net_3

    A net may keep or drop the backslashes of its DEF name. Blank lines and lines that begin with # are skipped.
    """
    entries = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if len(words) < 3:
            problems.append(f"{where} needs a name, a kind and pin=net pairs")
            continue
        name = unescape(words[0])
        pins = {}
        for pair in words[2:]:
            pin, equals, net = pair.partition("=")
            if not equals or not pin or not net:
                problems.append(f"{where}: {pair} is not pin=net")
            elif pin in pins:
                problems.append(f"{where} gives pin {pin} twice")
            else:
                pins[pin] = unescape(net)
        if name in entries:
            problems.append(f"{where} lists {name} again")
            continue
        entries[name] = {"kind": words[1], "pins": pins, "where": where}
    return entries, problems


class Wiring:
    """Who drives each net and which net each pin is on."""

    def __init__(self, design, pins):
        self.design = design
        self.pins = pins
        self.net_of = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                master = design.components.get(instance, {}).get("master")
                if pin in self.pins.get(master, {}).get("outputs", []):
                    self.driver[net] = (instance, pin)

    def loads(self, net, driver):
        return [connection for connection in self.design.nets.get(net, []) if connection != driver]

    def outputs(self, instance):
        master = self.design.components[instance]["master"]
        return self.pins.get(master, {}).get("outputs", [])

    def signal_pins(self, instance):
        master = self.design.components[instance]["master"]
        return self.pins.get(master, {}).get("inputs", []) + self.pins.get(master, {}).get("outputs", [])

    def describe(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            return "is on no net"
        driver = self.driver.get(net)
        if driver is None:
            return f"is on net {unescape(net)}, which has no driver"
        return f"is driven by {unescape(driver[0])} {driver[1]}"

    def state(self, instance, pin):
        """What a pin is joined to, in terms that survive a renamed net: an input's driver, an output's loads."""
        net = self.net_of.get((instance, pin))
        if pin in self.outputs(instance):
            return frozenset(self.loads(net, (instance, pin))) if net else frozenset()
        if net is None:
            return None
        return self.driver.get(net) or ("net", unescape(net))


class Checker:
    def __init__(self, design, lef, pins, settings, reference=None, reference_path=None):
        self.design = design
        self.lef = lef
        self.pins = pins
        self.settings = settings
        self.faults = []
        self.notes = []
        self.reference = Wiring(reference, pins) if reference is not None else None
        self.reference_path = reference_path
        self.used = {}
        self.used_path = None
        self.revision = None
        self.driven_bits = {}

        words = settings["spare_kinds"].split()
        self.kinds = dict(zip(words[0::2], words[1::2]))
        # spare flops of other clocks: kind <clock>_flop<n>, with the registers whose nearest cluster takes them
        words = settings.get("spare_clock_flops", "").split()
        self.clock_flops = {clock: (pattern, int(count))
                            for clock, pattern, count in zip(words[0::3], words[1::3], words[2::3])}
        self.clock_kinds = {}
        self.tie_low = settings["spare_tie_low"]
        self.tie_high = settings["spare_tie_high"]
        self.tie_pins = {self.tie_low: self.pins.get(self.tie_low, {}).get("outputs", []),
                         self.tie_high: self.pins.get(self.tie_high, {}).get("outputs", [])}
        self.register_patterns = settings["register_patterns"].split()
        self.revision_pattern = settings["revision_pattern"]

        self.wiring = Wiring(design, pins)
        self.net_of = self.wiring.net_of
        self.driver = self.wiring.driver

        # spare cells by cluster
        self.spares = {}
        self.clusters = defaultdict(dict)
        self.ties = defaultdict(list)
        name_rule = re.compile(re.escape(settings["spare_prefix"]) + r"(\d{2,})_(\w+)")
        for name in design.components:
            if not unescape(name).startswith(settings["spare_prefix"]):
                continue
            match = name_rule.fullmatch(unescape(name))
            if match is None:
                self.fault(f"{unescape(name)} does not follow {settings['spare_prefix']}<cluster>_<kind>")
                continue
            cluster, kind = match.groups()
            clock_kind = re.fullmatch(r"(\w+)_flop\d+", kind)
            if kind in self.kinds:
                self.clusters[cluster][kind] = name
            elif clock_kind and clock_kind.group(1) in self.clock_flops:
                self.clock_kinds[name] = clock_kind.group(1)
            elif re.fullmatch(r"tielo\d+|tiehi", kind):
                self.ties[cluster].append(name)
            else:
                self.fault(f"{unescape(name)} is of no spare kind")
                continue
            self.spares[name] = (cluster, kind)

        self.revisions = {name: c for name, c in design.components.items()
                          if fnmatch.fnmatchcase(unescape(name), self.revision_pattern)}

    def fault(self, text):
        self.faults.append(text)

    def faults_listed(self, faults, total):
        for text in faults[:LISTED]:
            self.fault(text)
        if len(faults) > LISTED:
            self.fault(f"{len(faults)} {total} in all")

    def is_spare_kind(self, kind):
        clock_kind = re.fullmatch(r"(\w+)_flop\d+", kind or "")
        return kind in self.kinds or (clock_kind is not None and clock_kind.group(1) in self.clock_flops)

    def expected_master(self, kind):
        if kind in self.kinds:
            return self.kinds[kind]
        if self.is_spare_kind(kind):
            return self.kinds["flop"]
        return self.tie_high if kind == "tiehi" else self.tie_low

    def placed(self, name):
        return self.design.components[name]["status"] in ("PLACED", "FIXED")

    def centre(self, name):
        component = self.design.components[name]
        if component["master"] not in self.lef.macros:
            return component["x"], component["y"]
        box = bbox(component, self.lef)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def loads(self, net, driver):
        return self.wiring.loads(net, driver)

    def tie_of(self, instance, pin):
        """The spare tie cell that drives a pin, with its cluster and master, or None."""
        driver = self.driver.get(self.net_of.get((instance, pin)))
        if driver is None or driver[0] not in self.spares:
            return None
        cluster, kind = self.spares[driver[0]]
        master = self.design.components[driver[0]]["master"]
        if not kind.startswith("tie") or driver[1] not in self.tie_pins.get(master, []):
            return None
        return driver[0], cluster, master

    def describe_driver(self, instance, pin):
        return self.wiring.describe(instance, pin)

    def check_clusters(self):
        if not self.spares:
            self.fault(f"no spare cells named {self.settings['spare_prefix']}<cluster>_<kind> in the layout")
            return
        numbers = sorted(int(cluster) for cluster in self.clusters.keys() | self.ties.keys())
        for number in range(numbers[-1] + 1):
            cluster = f"{number:02d}"
            if cluster not in self.clusters:
                self.fault(f"cluster {cluster} has no spare gates or flop")
                continue
            for kind in self.kinds:
                if kind not in self.clusters[cluster]:
                    self.fault(f"cluster {cluster} lacks its {kind}")
        unplaced = []
        for name, (cluster, kind) in sorted(self.spares.items()):
            master = self.design.components[name]["master"]
            if master != self.expected_master(kind):
                self.fault(f"{unescape(name)} is {master}, not {self.expected_master(kind)}")
            if master not in self.pins:
                self.fault(f"master {master} of {unescape(name)} is in no LEF")
            if not self.placed(name):
                unplaced.append(f"{unescape(name)} is not placed")
        self.faults_listed(unplaced, "spare cells are not placed")

    def check_gates(self):
        for cluster, cells in sorted(self.clusters.items()):
            for kind, name in cells.items():
                if kind == "flop" or name in self.used:
                    continue
                master = self.design.components[name]["master"]
                for pin in self.pins.get(master, {}).get("inputs", []):
                    tie = self.tie_of(name, pin)
                    if tie is None or tie[1] != cluster:
                        found = f"is tied by {unescape(tie[0])}" if tie else self.describe_driver(name, pin)
                        self.fault(f"{unescape(name)} input {pin} must be tied within cluster {cluster} but {found}")
                for pin in self.pins.get(master, {}).get("outputs", []):
                    net = self.net_of.get((name, pin))
                    loads = self.loads(net, (name, pin)) if net else []
                    if loads:
                        targets = ", ".join(f"{unescape(i)} {p}" for i, p in loads[:3])
                        self.fault(f"{unescape(name)} output {pin} must be open but drives {targets} "
                                   f"on net {unescape(net)}")

    def check_ties(self):
        limit = int(flow_settings.number(self.settings, "spare_tie_fanout"))
        for cluster, names in sorted(self.ties.items()):
            for name in sorted(names):
                master = self.design.components[name]["master"]
                for pin in self.tie_pins.get(master, []):
                    net = self.net_of.get((name, pin))
                    loads = self.loads(net, (name, pin)) if net else []
                    if len(loads) > limit:
                        self.fault(f"{unescape(name)} drives {len(loads)} pins, over the limit of {limit}")
                    for instance, load_pin in loads:
                        if self.spares.get(instance, (None,))[0] != cluster:
                            self.fault(f"{unescape(name)} also drives {unescape(instance)} {load_pin}, "
                                       f"which is no spare of cluster {cluster}")

    def scan_enable_roots(self):
        """The scan enable port's net, and the core side of its pad."""
        port_net = self.design.pins.get(SCAN_ENABLE_PORT)
        roots = {port_net} if port_net else set()
        for instance, pin in self.design.nets.get(port_net, []):
            core = self.net_of.get((instance, "p2c"))
            if pin == "pad" and core:
                roots.add(core)
        return roots

    def scan_enable_path(self, instance, pin, roots):
        """Whether a pin reaches the scan enable tree through buffers, delay cells and inverters, and whether
        inverted."""
        inverter_pattern = self.settings["inverter_pattern"]
        followed = (self.settings["buffer_pattern"], DELAY_PATTERN, inverter_pattern)
        net = self.net_of.get((instance, pin))
        inverted = False
        for _ in range(64):
            if net is None:
                return False, inverted
            if net in roots:
                return True, inverted
            driver = self.driver.get(net)
            if driver is None:
                return False, inverted
            master = self.design.components[driver[0]]["master"]
            inputs = self.pins.get(master, {}).get("inputs", [])
            if not matches(master, followed) or len(inputs) != 1:
                return False, inverted
            inverted ^= fnmatch.fnmatchcase(master, inverter_pattern)
            net = self.net_of.get((driver[0], inputs[0]))
        return False, inverted

    def check_flops(self):
        roots = self.scan_enable_roots()
        if not roots:
            self.fault(f"the layout has no port {SCAN_ENABLE_PORT}")
        tie_masters = {self.tie_low, self.tie_high, self.settings.get("tie_high")}
        for cluster, cells in sorted(self.clusters.items()):
            name = cells.get("flop")
            if name is None:
                continue
            # a used flop may take its data and reset from the change
            tied = [] if name in self.used else [("D", self.tie_low), ("RESET_B", self.tie_high)]
            for pin, master in tied:
                tie = self.tie_of(name, pin)
                if tie is None or tie[1] != cluster or tie[2] != master:
                    found = f"is tied by {unescape(tie[0])}" if tie else self.describe_driver(name, pin)
                    self.fault(f"{unescape(name)} {pin} must be on a {master} of cluster {cluster} but {found}")
            clock = self.net_of.get((name, "CLK"))
            driver = self.driver.get(clock)
            if clock is None or driver is None:
                self.fault(f"{unescape(name)} CLK must be on a clock net but {self.describe_driver(name, 'CLK')}")
            elif self.design.components[driver[0]]["master"] in tie_masters:
                self.fault(f"{unescape(name)} CLK must be on a clock net but is tied by {unescape(driver[0])}")
            reached, inverted = self.scan_enable_path(name, "SCE", roots)
            if roots and not reached:
                self.fault(f"{unescape(name)} SCE must be on the {SCAN_ENABLE_PORT} tree but "
                           f"{self.describe_driver(name, 'SCE')}")
            elif roots and inverted:
                self.fault(f"{unescape(name)} SCE reaches the {SCAN_ENABLE_PORT} tree inverted")

    def clock_path(self, instance, roots):
        """Whether a clock pin reaches one of the root nets through buffers, delay cells and inverters."""
        followed = (self.settings["buffer_pattern"], DELAY_PATTERN, self.settings["inverter_pattern"], "sg13g2_buf_*")
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return False
            if net in roots:
                return True
            driver = self.driver.get(net)
            if driver is None:
                return False
            master = self.design.components[driver[0]]["master"]
            inputs = self.pins.get(master, {}).get("inputs", [])
            if not matches(master, followed) or len(inputs) != 1:
                return False
            net = self.net_of.get((driver[0], inputs[0]))
        return False

    def check_clock_flops(self):
        scan_clocks = self.settings.get("scan_clock_ports", "").split()
        roots = self.scan_enable_roots()
        centres = self.cluster_centres()
        for clock, (pattern, count) in sorted(self.clock_flops.items()):
            names = sorted(name for name, owner in self.clock_kinds.items() if owner == clock)
            if len(names) != count:
                self.fault(f"{len(names)} spare flops of {clock}, not {count}")
            registers = [self.centre(name) for name in self.registers()
                         if fnmatch.fnmatchcase(unescape(name), pattern) and name not in self.spares]
            if not registers:
                self.fault(f"no register matches {pattern}, whose cluster takes the spare flops of {clock}")
                continue
            block = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))
            nearest = min(centres, key=lambda c: math.hypot(centres[c][0] - block[0], centres[c][1] - block[1]))
            port_net = self.design.pins.get(clock)
            clock_roots = {port_net} if port_net else set()
            if not clock_roots:
                self.fault(f"the layout has no port {clock}")
            for name in names:
                cluster = self.spares[name][0]
                if cluster != nearest:
                    self.fault(f"{unescape(name)} is in cluster {cluster}, but cluster {nearest} lies nearest "
                               f"the registers of {pattern}")
                tied = [("D", self.tie_low), ("RESET_B", self.tie_high)]
                if clock not in scan_clocks:
                    tied += [("SCE", self.tie_low), ("SCD", self.tie_low)]
                for pin, master in tied:
                    tie = self.tie_of(name, pin)
                    if tie is None or tie[1] != cluster or tie[2] != master:
                        found = f"is tied by {unescape(tie[0])}" if tie else self.describe_driver(name, pin)
                        self.fault(f"{unescape(name)} {pin} must be on a {master} of cluster {cluster} but {found}")
                if clock_roots and not self.clock_path(name, clock_roots):
                    self.fault(f"{unescape(name)} CLK must be on the {clock} tree but "
                               f"{self.describe_driver(name, 'CLK')}")
                if clock in scan_clocks:
                    reached, inverted = self.scan_enable_path(name, "SCE", roots)
                    if roots and (not reached or inverted):
                        self.fault(f"{unescape(name)} SCE must be on the {SCAN_ENABLE_PORT} tree but "
                                   f"{self.describe_driver(name, 'SCE')}")
            if names:
                self.notes.append(f"spare flops of {clock}: {len(names)} in cluster "
                                  f"{', '.join(sorted({self.spares[n][0] for n in names}))}, nearest the "
                                  f"{len(registers)} registers of {pattern}")

    def cluster_centres(self):
        centres = {}
        for cluster in self.clusters.keys() | self.ties.keys():
            names = [n for n, (c, _) in self.spares.items() if c == cluster and self.placed(n)]
            if names:
                points = [self.centre(n) for n in names]
                centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return centres

    def registers(self):
        return sorted(name for name, component in self.design.components.items()
                      if matches(component["master"], self.register_patterns) and component["status"] is not None)

    def check_reach(self):
        centres = self.cluster_centres()
        if not centres:
            return
        reach = flow_settings.number(self.settings, "spare_reach")
        worst = (0.0, None, None)
        far = []
        for name in self.registers():
            x, y = self.centre(name)
            cluster, (cx, cy) = min(centres.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
            distance = math.hypot(cx - x, cy - y)
            if distance > worst[0]:
                worst = (distance, name, cluster)
            if distance > reach:
                far.append(f"register {unescape(name)} lies {distance:.1f} um from cluster {cluster}, "
                           f"beyond {reach:.1f} um")
        if worst[1] is None:
            self.fault("the layout holds no placed register")
        else:
            self.notes.append(f"largest register to cluster distance: {worst[0]:.1f} um, "
                              f"{unescape(worst[1])} to cluster {worst[2]} (limit {reach:.1f} um)")
        self.faults_listed(far, "registers lie beyond the spare reach")

    def revision_bit(self, name):
        numbers = re.findall(r"\d+", unescape(name))
        return int(numbers[-1]) if numbers else None

    def reference_bit(self, name):
        # Revision 2's RTL keeps the cell names of the metal change, which moved bits 28 and 29 to cells of the
        # other kind, so in a layout synthesized from it a name can give the wrong bit. The index of the net
        # that the cell drives gives it where the net has one.
        for pin in self.reference.outputs(name):
            net = self.reference.net_of.get((name, pin))
            match = re.search(r"\[(\d+)\]$", unescape(net)) if net else None
            if match:
                return int(match.group(1))
        return self.revision_bit(name)

    def driven_bit(self, name):
        return self.driven_bits.get(name, self.revision_bit(name))

    def check_revision_wiring(self):
        # the bit that a cell drives is known by its loads, which were the loads of that bit's cell in the reference
        path = self.reference_path
        bits = {}
        for name in self.reference.design.components:
            if not fnmatch.fnmatchcase(unescape(name), self.revision_pattern):
                continue
            loads = frozenset().union(*(self.reference.state(name, pin) for pin in self.reference.outputs(name)))
            if not loads or loads in bits:
                self.fault(f"the version bits of {path} cannot be told apart by their loads")
                return
            bits[loads] = self.reference_bit(name)
        if not bits:
            return

        for name in sorted(self.revisions):
            loads = frozenset().union(*(self.wiring.state(name, pin) for pin in self.wiring.outputs(name)))
            bit = bits.get(loads)
            if bit is None:
                self.fault(f"revision cell {unescape(name)} drives the loads of no version bit of {path}")
            elif bit in self.driven_bits.values():
                self.fault(f"version bit {bit} is driven by two revision cells")
            else:
                self.driven_bits[name] = bit
        if self.revision is None:
            for name, bit in sorted(self.driven_bits.items()):
                if bit != self.revision_bit(name):
                    self.fault(f"revision cell {unescape(name)} drives version bit {bit}, not bit "
                               f"{self.revision_bit(name)} as in {path}, and no revision was given to accept it")
        if len(self.driven_bits) != len(bits):
            return

        low = min(bits.values())
        value = 0
        for name, bit in sorted(self.driven_bits.items(), key=lambda item: item[1]):
            master = self.design.components[name]["master"]
            level = int(master == self.tie_high)
            value |= level << (bit - low)
            if self.revision is not None and level != (self.revision >> (bit - low)) & 1:
                self.fault(f"version bit {bit} reads {level} from {unescape(name)} ({master}), but revision "
                           f"{self.revision} needs {1 - level}")
        self.notes.append(f"version field: {value} (bits {low + len(bits) - 1} to {low}: "
                          f"{value:0{len(bits)}b})")

    def check_revision(self):
        if len(self.revisions) != REVISION_BITS:
            self.fault(f"{len(self.revisions)} revision cells match {self.revision_pattern}, not {REVISION_BITS}")
        bits = Counter(self.revision_bit(name) for name in self.revisions)
        for bit, count in bits.items():
            if bit is None or count > 1:
                self.fault(f"{count} revision cells name bit {bit}")
        tap_pattern = self.settings["tap_pattern"]
        taps = [name for name in self.registers() if fnmatch.fnmatchcase(unescape(name), tap_pattern)
                and name not in self.revisions]
        if self.revisions and not taps:
            self.fault(f"no register matches {tap_pattern}")
        reach = flow_settings.number(self.settings, "revision_reach")
        for name in sorted(self.revisions, key=lambda n: (self.driven_bit(n) or 0, n)):
            master = self.design.components[name]["master"]
            if master not in (self.tie_low, self.tie_high):
                self.fault(f"revision cell {unescape(name)} is {master}, not a tie cell")
            if not self.placed(name):
                self.fault(f"revision cell {unescape(name)} is not placed")
                continue
            if not taps:
                continue
            x, y = self.centre(name)
            distances = {tap: math.hypot(self.centre(tap)[0] - x, self.centre(tap)[1] - y) for tap in taps}
            nearest = min(distances, key=distances.get)
            self.notes.append(f"revision bit {self.driven_bit(name)} {unescape(name)} ({master}): "
                              f"{distances[nearest]:.1f} um to {unescape(nearest)} (limit {reach:.1f} um)")
            if distances[nearest] > reach:
                self.fault(f"revision cell {unescape(name)} lies {distances[nearest]:.1f} um from the TAP's "
                           f"registers, beyond {reach:.1f} um")

    def report_counts(self):
        kinds = Counter(kind for _, kind in self.spares.values() if kind in self.kinds)
        if not kinds:
            return
        by_kind = ", ".join(f"{kind} {kinds[kind]}" for kind in self.kinds)
        ties = sum(len(names) for names in self.ties.values())
        clock_flops = len(self.clock_kinds)
        spares = sum(kinds.values()) + clock_flops
        if clock_flops:
            by_kind += f", flops of other clocks {clock_flops}"
        self.notes.append(f"spare cells: {spares} in {len(self.clusters)} clusters ({by_kind}), "
                          f"and {ties} tie cells")
        if clock_flops:
            self.notes.append(f"spare flops: {kinds['flop']} on clk and {clock_flops} on other clocks")
        else:
            self.notes.append(f"spare flops: {kinds['flop']}")

        # the rest of the logic: core cells without spare, revision, tie, fill, decap and antenna cells
        fill_pattern = self.settings["fill_pattern"]
        others = 0
        flops = 0
        for name, component in self.design.components.items():
            master = component["master"]
            if name in self.spares or name in self.revisions or master in (self.tie_low, self.tie_high):
                continue
            if self.lef.macros.get(master, {}).get("class") != "CORE" or fnmatch.fnmatchcase(master, fill_pattern):
                continue
            others += 1
            # flops clock on CLK, latches on GATE_N
            if matches(master, self.register_patterns) and "CLK" in self.pins.get(master, {}).get("inputs", []):
                flops += 1
        cell_share = f"{100.0 * spares / others:.2f}%" if others else "no other cells"
        flop_share = f"{100.0 * kinds['flop'] / flops:.2f}%" if flops else "no other flops"
        self.notes.append(f"spare share: {spares} spare cells against {others} other logic cells ({cell_share}), "
                          f"{kinds['flop']} spare flops against {flops} other flops ({flop_share}); "
                          f"tie, fill, decap, antenna and revision cells, pads and macros are not counted")

    def check_reference(self):
        reference = self.reference.design
        path = self.reference_path

        def kept(design):
            return {name for name in design.components
                    if unescape(name).startswith(self.settings["spare_prefix"])
                    or fnmatch.fnmatchcase(unescape(name), self.revision_pattern)}

        before = kept(reference)
        after = kept(self.design)
        if not before:
            self.fault(f"the reference {path} holds no spare or revision cells")
            return
        changes = []
        for name in sorted(before):
            old = reference.components[name]
            new = self.design.components.get(name)
            if new is None:
                changes.append(f"{unescape(name)} was removed since {path}")
                continue
            if new["master"] != old["master"]:
                changes.append(f"{unescape(name)} is {new['master']}, but {old['master']} in {path}")
            if (abs(new["x"] - old["x"]) > 1e-4 or abs(new["y"] - old["y"]) > 1e-4
                    or new["orient"] != old["orient"]):
                changes.append(f"{unescape(name)} moved from ( {old['x']:.3f} {old['y']:.3f} ) {old['orient']} "
                               f"in {path} to ( {new['x']:.3f} {new['y']:.3f} ) {new['orient']}")
        for name in sorted(after - before):
            changes.append(f"{unescape(name)} is not in {path}")
        self.faults_listed(changes, "changes against the reference")
        if not changes:
            self.notes.append(f"reference: {len(before)} spare and revision cells as in {path}")

    def check_tie_loads(self):
        # a tie may hand loads to the change, but only those of used spares
        used_pins = {(name, pin) for name, entry in self.used.items() for pin in entry["pins"]}
        changes = []
        for cluster, names in sorted(self.ties.items()):
            for name in sorted(names):
                if name not in self.reference.design.components:
                    continue
                for pin in self.wiring.outputs(name):
                    before = self.reference.state(name, pin)
                    after = self.wiring.state(name, pin)
                    for instance, load in sorted(before - after - used_pins):
                        changes.append(f"{unescape(name)} no longer drives {unescape(instance)} {load} "
                                       f"as in {self.reference_path}")
                    for instance, load in sorted(after - before - used_pins):
                        changes.append(f"{unescape(name)} drives {unescape(instance)} {load}, which it did not "
                                       f"in {self.reference_path}")
        self.faults_listed(changes, "tie loads changed against the reference")

    def take_used(self, entries, path):
        self.used_path = path
        by_name = {unescape(name): name for name in self.design.components}
        for plain, entry in sorted(entries.items()):
            where = entry["where"]
            name = by_name.get(plain)
            if name is None:
                self.fault(f"{where}: {plain} is not in the layout")
                continue
            kind = self.spares.get(name, (None, None))[1]
            if not self.is_spare_kind(kind):
                self.fault(f"{where}: {plain} is no spare gate or flop")
                continue
            if entry["kind"] != kind:
                self.fault(f"{where}: {plain} is a {kind}, not a {entry['kind']}")
            pins = self.wiring.signal_pins(name)
            missing = [pin for pin in pins if pin not in entry["pins"]]
            unknown = [pin for pin in entry["pins"] if pin not in pins]
            if missing:
                self.fault(f"{where} gives no net for {plain} {' '.join(missing)}")
            if unknown:
                self.fault(f"{where}: {self.design.components[name]['master']} has no signal pin "
                           f"{' '.join(unknown)}")
            self.used[name] = entry
        kinds = Counter(self.spares[name][1] for name in self.used)
        by_kind = ", ".join(f"{kind} {kinds[kind]}" for kind in self.kinds if kinds[kind])
        self.notes.append(f"used spares: {len(self.used)} in {path}" + (f" ({by_kind})" if by_kind else ""))

    def check_used(self):
        path = self.reference_path
        unlisted = []
        for name, (cluster, kind) in sorted(self.spares.items()):
            if not self.is_spare_kind(kind) or name not in self.reference.design.components:
                continue
            changed = [pin for pin in self.wiring.signal_pins(name)
                       if self.wiring.state(name, pin) != self.reference.state(name, pin)]
            entry = self.used.get(name)
            if entry is None:
                if changed:
                    unlisted.append(f"{unescape(name)} is not listed in {self.used_path}, but its "
                                    f"{' '.join(changed)} changed since {path}")
                continue
            if not changed:
                self.fault(f"{unescape(name)} is listed in {self.used_path}, but is connected as in {path}")
            for pin, net in entry["pins"].items():
                found = self.net_of.get((name, pin))
                if found is None or unescape(found) != net:
                    where = f"net {unescape(found)}" if found else "no net"
                    self.fault(f"{unescape(name)} {pin} is on {where}, but {entry['where']} gives {net}")
            if kind == "flop" or kind in self.clock_kind_names():
                self.check_used_flop(name)
        self.faults_listed(unlisted, "unlisted spares changed")

    def check_used_flop(self, name):
        # the flop keeps its clock, its scan enable and its place in the chain
        path = self.reference_path
        for pin in ("CLK", "SCE", "SCD"):
            if self.wiring.state(name, pin) != self.reference.state(name, pin):
                self.fault(f"{unescape(name)} {pin} must stay as in {path}, where it "
                           f"{self.reference.describe(name, pin)}, but {self.describe_driver(name, pin)}")
        for pin in self.wiring.outputs(name):
            for instance, load in sorted(self.reference.state(name, pin) - self.wiring.state(name, pin)):
                self.fault(f"{unescape(name)} {pin} no longer drives {unescape(instance)} {load} as in {path}")

    def clock_kind_names(self):
        return sorted({self.spares[name][1] for name in self.clock_kinds})

    def spare_list(self, source):
        order = list(self.kinds) + self.clock_kind_names() + ["tielo", "tiehi"]
        inputs = source
        if self.used_path:
            inputs += f" with the used spares of {self.used_path}"
        if self.revision is not None:
            inputs += f" for version field {self.revision}"
        header = (f"# generated by scripts/check_spares.py from {inputs}: name kind master cluster x y orientation, "
                  f"with x and y of the cell origin in um and the bit of a revision cell in its cluster column")
        if self.used_path:
            header += ", then for a used spare the word used and pin=net for each of its pins"
        lines = [header]

        def row(name, kind, group):
            component = self.design.components[name]
            text = (f"{unescape(name)} {kind} {component['master']} {group} "
                    f"{component['x']:.3f} {component['y']:.3f} {component['orient']}")
            if name in self.used:
                nets = " ".join(f"{pin}={unescape(self.net_of[(name, pin)])}" for pin in self.wiring.signal_pins(name))
                text += f" used {nets}"
            return text

        def listed(kind):
            return "tielo" if kind.startswith("tielo") else kind

        def rank(item):
            name, (cluster, kind) = item
            return (int(cluster), order.index(listed(kind)), unescape(name))

        for name, (cluster, kind) in sorted(self.spares.items(), key=rank):
            lines.append(row(name, listed(kind), cluster))
        for name in sorted(self.revisions, key=lambda n: (self.driven_bit(n) or 0, n)):
            lines.append(row(name, "revision", f"bit{self.driven_bit(name)}"))
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--reference", help="an earlier DEF whose spare and revision cells must stay as they are; "
                                            "with --used, the layout that the change started from")
    parser.add_argument("--used", help="the spares that a metal change uses, a line each: the spare's name, its "
                                       "kind and pin=net for every signal pin as connected after the change")
    parser.add_argument("--revision", type=int,
                        help="the version field that the revision cells must give; without it they must drive "
                             "the bits that they drove in the reference")
    parser.add_argument("--list", help="hand-off spare list, written when the check passes")
    args = parser.parse_args()
    if (args.used or args.revision is not None) and not args.reference:
        parser.error("--used and --revision need --reference, the layout that the change started from")
    if args.revision is not None and not 0 <= args.revision < 2 ** REVISION_BITS:
        parser.error(f"--revision must lie between 0 and {2 ** REVISION_BITS - 1}")

    try:
        settings = flow_settings.load(args.settings)
        lef = Lef()
        views = [settings["tech_lef"]] + settings["lef_files"].split()
        for path in views:
            lef.read(path)
        pins = read_pins(views[1:])
        design = Design(args.def_file)
        reference = Design(args.reference) if args.reference else None
        used, problems = read_used(args.used) if args.used else ({}, [])
    except (OSError, RuntimeError, KeyError) as error:
        sys.exit(f"check_spares: {error}")
    if design.die is None or not design.components:
        sys.exit(f"check_spares: {args.def_file} holds no placed design")
    if reference is not None and not reference.components:
        sys.exit(f"check_spares: {args.reference} holds no placed design")

    try:
        checker = Checker(design, lef, pins, settings, reference, args.reference)
        checker.revision = args.revision
        for problem in problems:
            checker.fault(problem)
        if args.used:
            checker.take_used(used, args.used)
        checks = [checker.report_counts, checker.check_clusters, checker.check_gates, checker.check_ties,
                  checker.check_flops, checker.check_clock_flops, checker.check_reach]
        if reference is not None:
            checks += [checker.check_revision_wiring, checker.check_revision, checker.check_reference,
                       checker.check_tie_loads]
        else:
            checks.append(checker.check_revision)
        if args.used:
            checks.append(checker.check_used)
        for check in checks:
            check()
    except KeyError as error:
        sys.exit(f"check_spares: setting {error} is missing")
    for note in checker.notes:
        print(note)
    for fault in checker.faults:
        print(f"FAIL: {fault}")

    # a failing layout leaves no list behind
    if args.list:
        output = Path(args.list)
        if checker.faults:
            output.unlink(missing_ok=True)
        else:
            output.parent.mkdir(parents=True, exist_ok=True)
            output.write_text(checker.spare_list(args.def_file))
            print(f"spare list: {output}")
    if checker.faults:
        print(f"check_spares: {len(checker.faults)} faults")
        sys.exit(1)
    print("check_spares: pass")


if __name__ == "__main__":
    main()
