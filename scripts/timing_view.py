#!/usr/bin/env python3
"""Make the early or the late timing view of a macro from two models of it.

The model writer puts the early and the late delay of each clock-to-output arc
in a pair of timing groups, the early one marked with an sdf_cond. One model is
written with the clock ports' nets lumped and one with the other inputs' nets
lumped. Each arc of a view comes from the model that lumps the port nets on its
early side:

  early view: hold arcs from the inputs-lumped model, clock pins and
              clock-to-output arcs from the clocks-lumped model, early groups
  late view:  setup arcs from the clocks-lumped model, clock pins and
              clock-to-output arcs from the inputs-lumped model, late groups

Both views keep every arc, so that either links on its own.
"""

import argparse
import re
import sys
from pathlib import Path

PAIRED_TYPES = {"rising_edge", "falling_edge", "combinational", "three_state_enable", "three_state_disable"}
EARLY_NOTE = "/* Early times stand in the groups with an sdf_cond. */"


def group_end(text, start):
    """Index just past the brace that closes the first group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group is not closed")


def find_groups(text, pattern, start=0, end=None):
    """(name, start, end) of each group whose header matches pattern, the name being its first group."""
    end = len(text) if end is None else end
    found = []
    position = start
    expression = re.compile(pattern)
    while True:
        match = expression.search(text, position, end)
        if not match:
            return found
        close = group_end(text, match.start())
        found.append((match.group(1), match.start(), close))
        position = close


class Model:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.templates = find_groups(self.text, r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{")
        if not self.templates:
            raise ValueError(f"{path} has no table template")
        self.pins = {name: (start, end) for name, start, end in
                     find_groups(self.text, r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')}
        if not self.pins:
            raise ValueError(f"{path} has no pin")

    def template_body(self, start, end):
        body = self.text[self.text.index("{", start) + 1:end - 1]
        return "\n".join(line.strip() for line in body.strip().splitlines())

    def pin_text(self, name):
        start, end = self.pins[name]
        return self.text[start:end]

    def is_clock(self, name):
        return re.search(r"\bclock\s*:\s*true\s*;", self.pin_text(name)) is not None

    def direction(self, name):
        match = re.search(r"\bdirection\s*:\s*(\w+)\s*;", self.pin_text(name))
        if not match:
            raise ValueError(f"pin {name} of {self.path} has no direction")
        return match.group(1)


def keep_delay_groups(pin_text, pin, kind):
    """The pin's text with one group of each early and late pair, the one of the kind."""
    groups = find_groups(pin_text, r"\b(timing)\s*\(\s*\)\s*\{")
    pairs = {}
    for _, start, end in groups:
        body = pin_text[start:end]
        timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not timing_type or timing_type.group(1) not in PAIRED_TYPES:
            continue
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        key = (related.group(1) if related else "", timing_type.group(1))
        early = "sdf_cond" in body
        pairs.setdefault(key, {}).setdefault(early, []).append((start, end))
    pieces = []
    cursor = 0
    for key, sides in sorted(pairs.items()):
        if len(sides.get(True, [])) != 1 or len(sides.get(False, [])) != 1:
            raise ValueError(f"pin {pin}: the {key[1]} arc from {key[0]} has no single pair of early and late groups")
    drops = []
    for sides in pairs.values():
        drops.append(sides[kind == "late"][0])
    for start, end in sorted(drops):
        pieces.append(pin_text[cursor:start].rstrip(" "))
        cursor = end
        # the line that held the group
        if pin_text[cursor:cursor + 1] == "\n":
            cursor += 1
    pieces.append(pin_text[cursor:])
    kept = "".join(pieces)
    if kind == "early":
        kept = re.sub(r"\n\s*sdf_cond\s*:[^;]*;", "", kept)
    return kept


# the arcs and tables that each view answers for, and the sign that moves them towards pessimism
GUARDED = {
    "early": {"delay": -1, "hold": +1},
    "late": {"delay": +1, "setup": +1},
}
ARC_KINDS = {"rising_edge": "delay", "falling_edge": "delay", "combinational": "delay",
             "three_state_enable": "delay", "three_state_disable": "delay",
             "hold_rising": "hold", "hold_falling": "hold", "setup_rising": "setup", "setup_falling": "setup"}
TABLES = {"delay": ("cell_rise", "cell_fall"), "hold": ("rise_constraint", "fall_constraint"),
          "setup": ("rise_constraint", "fall_constraint")}


def guard_band(text, kind, guard):
    """Move every table of the arcs that the view answers for by the guard, towards pessimism."""
    pieces = []
    cursor = 0
    moved = 0
    for _, start, end in find_groups(text, r"\btiming\s*\(()\s*\)\s*\{"):
        body = text[start:end]
        arc = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        sign = GUARDED[kind].get(ARC_KINDS.get(arc.group(1) if arc else "", ""))
        if sign is None:
            continue
        tables = "|".join(TABLES[ARC_KINDS[arc.group(1)]])

        def shift(match):
            return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                          lambda number: f"{float(number.group(0)) + sign * guard:.5f}", match.group(0))

        changed, count = re.subn(rf"(?:{tables})\s*\(\s*\w+\s*\)\s*\{{\s*values\s*\((?:[^;]*)\);", 
                                 lambda match: re.sub(r"values\s*\((?:[^;]*)\);", shift, match.group(0)), body)
        moved += count
        pieces.append(text[cursor:start])
        pieces.append(changed)
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kind", required=True, choices=("early", "late"))
    parser.add_argument("--clocks-lumped", required=True, help="model written with the clock ports' nets lumped")
    parser.add_argument("--inputs-lumped", required=True, help="model written with the other inputs' nets lumped")
    parser.add_argument("--output", required=True)
    parser.add_argument("--guard", type=float, default=0.0,
                        help="time (ns) by which each table of the arcs that the view answers for moves towards pessimism")
    args = parser.parse_args()

    try:
        clocks = Model(args.clocks_lumped)
        inputs = Model(args.inputs_lumped)
        if set(clocks.pins) != set(inputs.pins):
            raise ValueError(f"{args.clocks_lumped} and {args.inputs_lumped} have other pins")
        data_inputs = {name for name in clocks.pins
                       if clocks.direction(name) == "input" and not clocks.is_clock(name)}
        if args.kind == "early":
            base, other = clocks, inputs
        else:
            base, other = inputs, clocks

        # one template for each shape, named anew
        names = {}
        renames = {}
        bodies = []
        for model in (base, other):
            renames[model.path] = {}
            for name, start, end in model.templates:
                body = model.template_body(start, end)
                if body not in names:
                    names[body] = f"template_{len(names) + 1}"
                    bodies.append(body)
                renames[model.path][name] = names[body]

        def renamed(model, text):
            table = renames[model.path]
            return re.sub(r"\(\s*(template_\d+)\s*\)",
                          lambda match: f"({table[match.group(1)]})" if match.group(1) in table else match.group(0),
                          text)

        templates = "".join(
            f"  lu_table_template({names[body]}) {{\n" + "".join(f"    {line}\n" for line in body.splitlines()) + "  }\n"
            for body in bodies)

        first = base.templates[0][1]
        last = base.templates[-1][2]
        head = base.text[:first]
        if EARLY_NOTE not in head:
            raise ValueError(f"{base.path} does not say where its early times stand")
        note = ("/* Early view: earliest delays and hold checks, for the early (min) analysis. */"
                if args.kind == "early" else
                "/* Late view: latest delays and setup checks, for the late (max) analysis. */")
        head = head.replace(EARLY_NOTE, note)

        pieces = [head, templates.lstrip(" ") if head.endswith("  ") else templates]
        cursor = last
        if base.text[cursor:cursor + 1] == "\n":
            cursor += 1
        for name, (start, end) in sorted(base.pins.items(), key=lambda item: item[1][0]):
            pieces.append(renamed(base, base.text[cursor:start]))
            source = other if name in data_inputs else base
            pieces.append(keep_delay_groups(renamed(source, source.pin_text(name)), name, args.kind))
            cursor = end
        pieces.append(renamed(base, base.text[cursor:]))
        text = "".join(pieces)
        guarded = 0
        if args.guard > 0:
            text, guarded = guard_band(text, args.kind, args.guard)
            if guarded == 0:
                raise ValueError("the guard band found no table to move")
    except ValueError as error:
        sys.exit(f"timing_view: {error}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{args.kind} view {args.output}: {len(data_inputs)} data inputs from "
          f"{other.path}, clock pins and outputs from {base.path}, {len(bodies)} templates, "
          f"{guarded} tables moved {args.guard * 1000:g} ps towards pessimism")


if __name__ == "__main__":
    main()
