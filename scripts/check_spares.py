#!/usr/bin/env python3
"""Hold the spare-cell clusters and the metal revision cells of a placed or routed DEF to the flow settings,
compare them with an earlier layout, and write the hand-off spare list."""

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


class Checker:
    def __init__(self, design, lef, pins, settings):
        self.design = design
        self.lef = lef
        self.pins = pins
        self.settings = settings
        self.faults = []
        self.notes = []

        words = settings["spare_kinds"].split()
        self.kinds = dict(zip(words[0::2], words[1::2]))
        self.tie_low = settings["spare_tie_low"]
        self.tie_high = settings["spare_tie_high"]
        self.tie_pins = {self.tie_low: self.pins.get(self.tie_low, {}).get("outputs", []),
                         self.tie_high: self.pins.get(self.tie_high, {}).get("outputs", [])}
        self.register_patterns = settings["register_patterns"].split()
        self.revision_pattern = settings["revision_pattern"]

        # connections
        self.net_of = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                master = design.components.get(instance, {}).get("master")
                if pin in self.pins.get(master, {}).get("outputs", []):
                    self.driver[net] = (instance, pin)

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
            if kind in self.kinds:
                self.clusters[cluster][kind] = name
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

    def expected_master(self, kind):
        if kind in self.kinds:
            return self.kinds[kind]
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
        return [connection for connection in self.design.nets.get(net, []) if connection != driver]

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
        net = self.net_of.get((instance, pin))
        if net is None:
            return "is on no net"
        driver = self.driver.get(net)
        if driver is None:
            return f"is on net {unescape(net)}, which has no driver"
        return f"is driven by {unescape(driver[0])} {driver[1]}"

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
                if kind == "flop":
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
            for pin, master in (("D", self.tie_low), ("RESET_B", self.tie_high)):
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
        for name in sorted(self.revisions, key=lambda n: (self.revision_bit(n) or 0, n)):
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
            self.notes.append(f"revision bit {self.revision_bit(name)} {unescape(name)} ({master}): "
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
        spares = sum(kinds.values())
        self.notes.append(f"spare cells: {spares} in {len(self.clusters)} clusters ({by_kind}), "
                          f"and {ties} tie cells")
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

    def check_reference(self, reference, path):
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

    def spare_list(self, source):
        order = list(self.kinds) + ["tielo", "tiehi"]
        lines = [f"# generated by scripts/check_spares.py from {source}: name kind master cluster x y orientation, "
                 f"with x and y of the cell origin in um and the bit of a revision cell in its cluster column"]

        def row(name, kind, group):
            component = self.design.components[name]
            return (f"{unescape(name)} {kind} {component['master']} {group} "
                    f"{component['x']:.3f} {component['y']:.3f} {component['orient']}")

        def listed(kind):
            return "tielo" if kind.startswith("tielo") else kind

        def rank(item):
            name, (cluster, kind) = item
            return (int(cluster), order.index(listed(kind)), unescape(name))

        for name, (cluster, kind) in sorted(self.spares.items(), key=rank):
            lines.append(row(name, listed(kind), cluster))
        for name in sorted(self.revisions, key=lambda n: (self.revision_bit(n) or 0, n)):
            lines.append(row(name, "revision", f"bit{self.revision_bit(name)}"))
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--reference", help="an earlier DEF whose spare and revision cells must stay as they are")
    parser.add_argument("--list", help="hand-off spare list, written when the check passes")
    args = parser.parse_args()

    try:
        settings = flow_settings.load(args.settings)
        lef = Lef()
        views = [settings["tech_lef"]] + settings["lef_files"].split()
        for path in views:
            lef.read(path)
        pins = read_pins(views[1:])
        design = Design(args.def_file)
        reference = Design(args.reference) if args.reference else None
    except (OSError, RuntimeError, KeyError) as error:
        sys.exit(f"check_spares: {error}")
    if design.die is None or not design.components:
        sys.exit(f"check_spares: {args.def_file} holds no placed design")
    if reference is not None and not reference.components:
        sys.exit(f"check_spares: {args.reference} holds no placed design")

    try:
        checker = Checker(design, lef, pins, settings)
        for check in (checker.report_counts, checker.check_clusters, checker.check_gates, checker.check_ties,
                      checker.check_flops, checker.check_reach, checker.check_revision):
            check()
        if reference is not None:
            checker.check_reference(reference, args.reference)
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
