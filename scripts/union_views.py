#!/usr/bin/env python3
"""Merge a macro's per-mode early and late timing views into one view for a corner.

The sign-off reads one Liberty view of a macro per corner in every mode, so
the view must be safe in each of them. Each arc takes the most pessimistic
table over the five modes, element by element:

  setup, recovery           late views, largest constraint
  hold, removal             early views, largest constraint
  clock to output, combinational
                            late views, largest delay and transition
  max_clock_tree_path       late views, largest
  min_clock_tree_path       early views, smallest
  pulse width, period       late views, largest

An arc of any mode is kept. Pins keep their largest capacitance, with its
range widened over the views, and their smallest max_transition and
max_capacitance.

One view cannot be pessimistic for both checks of a clock-to-output arc.
Taking the late delay is safe for the top's setup, and optimistic for the
top's output hold by the difference between the late and the early delay.
The flat run times those paths with the macro's own netlist.
"""

import argparse
import re
import sys
from pathlib import Path

LATE_CHECKS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
EARLY_CHECKS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
DELAYS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
          "three_state_enable", "three_state_disable", "clear", "preset"}
WIDTHS = {"min_pulse_width", "minimum_period"}
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}
RESAMPLED = []
# A bound on a crossing ignores clock latency, but a view's setup arc counts
# the macro's own clock insertion in its favour. Each named arc gets the
# latest insertion of its clock added, so that the bound holds flat too.
CROSSINGS = {}
MENDED = set()
# a margin on every check and every delay of the merged view, against the
# differences between a view's lumped pin and the top's wires
GUARD = [0.0]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.items = []

    @property
    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[1] == name:
                return item[2]
        return None


def tokens(text):
    text = re.sub(r"\\[ \t]*\n", "\n", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ViewError(f"line {line}: cannot read {gap.strip()[:40]!r}")
        line += gap.count("\n")
        yield match.group(0), line
        line += match.group(0).count("\n")
        position = match.end()
    if text[position:].strip():
        raise ViewError(f"line {line}: cannot read {text[position:].strip()[:40]!r}")


def parse(path):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), Path(path).read_text(), flags=re.S)
    stream = list(tokens(text))
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(stream) or stream[index][0] != word:
            found = stream[index] if index < len(stream) else ("end of file", stream[-1][1])
            raise ViewError(f"{path}: line {found[1]}: expected {word!r}, found {found[0]!r}")
        index += 1

    while index < len(stream):
        word, line = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: line {line}: '}}' closes no group")
            stack.pop()
            index += 1
            continue
        if not re.fullmatch(r"[A-Za-z_][\w.]*", word):
            raise ViewError(f"{path}: line {line}: cannot read {word!r}")
        index += 1
        if index < len(stream) and stream[index][0] == ":":
            index += 1
            value = []
            while index < len(stream) and stream[index][0] not in ";{}":
                value.append(stream[index][0])
                index += 1
            if not value:
                raise ViewError(f"{path}: line {line}: attribute {word} has no value")
            expect(";")
            stack[-1].items.append(("simple", word, " ".join(value)))
            continue
        expect("(")
        args = []
        while index < len(stream) and stream[index][0] != ")":
            if stream[index][0] != ",":
                args.append(stream[index][0])
            index += 1
        expect(")")
        if index < len(stream) and stream[index][0] == "{":
            group = Group(word, args, line)
            stack[-1].items.append(group)
            stack.append(group)
            index += 1
        else:
            expect(";")
            stack[-1].items.append(("complex", word, args))
    if len(stack) != 1:
        raise ViewError(f"{path}: group {stack[-1].kind}({stack[-1].name}) of line {stack[-1].line} is not closed")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.items) != 1:
        raise ViewError(f"{path}: expected exactly one library group")
    return libraries[0]


def numbers(argument, where):
    try:
        return [float(value) for value in argument.strip('"').split(",")]
    except ValueError:
        raise ViewError(f"{where}: cannot read the numbers {argument[:40]!r}")


class Table:
    """A lookup table with its variables and index values resolved from its template."""

    def __init__(self, group, templates, where):
        self.kind = group.kind
        template = group.name
        if template == "scalar":
            self.variables, indices = (), {}
        elif template in templates:
            self.variables, indices = templates[template]
            indices = dict(indices)
        else:
            raise ViewError(f"{where}: {self.kind} uses the undefined template {template}")
        self.values = None
        for item in group.items:
            if isinstance(item, Group) or item[0] != "complex":
                raise ViewError(f"{where}: {self.kind} holds an entry that is not read: {item if isinstance(item, tuple) else item.kind}")
            if re.fullmatch(r"index_[123]", item[1]):
                indices[item[1]] = tuple(numbers(item[2][0], where))
            elif item[1] == "values":
                self.text = [argument.strip('"').split(",") for argument in item[2]]
                self.values = [numbers(argument, where) for argument in item[2]]
            else:
                raise ViewError(f"{where}: {self.kind} holds {item[1]}, which is not read")
        if self.values is None:
            raise ViewError(f"{where}: {self.kind} has no values")
        self.indices = tuple(indices.get(f"index_{number}") for number in range(1, len(self.variables) + 1))
        if any(index is None for index in self.indices):
            raise ViewError(f"{where}: {self.kind} lacks an index for its template's variables")
        shape = [len(index) for index in self.indices]
        rows = shape[0] if len(shape) == 2 else 1
        columns = shape[-1] if shape else 1
        if len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise ViewError(f"{where}: {self.kind} values do not fill its {'x'.join(map(str, shape)) or 'scalar'} index")


def templates_of(library, path):
    found = {}
    for group in library.groups("lu_table_template"):
        variables = []
        indices = {}
        for item in group.items:
            if isinstance(item, Group):
                raise ViewError(f"{path}: template {group.name} holds a group")
            if item[0] == "simple" and re.fullmatch(r"variable_[123]", item[1]):
                variables.append(item[2])
            elif item[0] == "complex" and re.fullmatch(r"index_[123]", item[1]):
                indices[item[1]] = tuple(numbers(item[2][0], f"{path}: template {group.name}"))
            else:
                raise ViewError(f"{path}: template {group.name} holds {item[1]}, which is not read")
        found[group.name] = (tuple(variables), tuple(sorted(indices.items())))
    return found


class View:
    def __init__(self, path, mode, kind):
        self.path = path
        self.mode = mode
        self.kind = kind
        self.library = parse(path)
        self.templates = templates_of(self.library, path)
        cells = self.library.groups("cell")
        if len(cells) != 1:
            raise ViewError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0]
        self.pins = {}
        for item in self.cell.items:
            if isinstance(item, Group) and item.kind == "pin":
                self.pins[item.name] = (None, item)
            elif isinstance(item, Group) and item.kind == "bus":
                for pin in item.groups("pin"):
                    self.pins[pin.name] = (item.name, pin)

    def arcs(self, pin):
        found = {}
        for timing in pin.groups("timing"):
            related = (timing.attribute("related_pin") or "").strip('"')
            kind = timing.attribute("timing_type")
            if kind is None:
                raise ViewError(f"{self.path}: line {timing.line}: a timing group has no timing_type")
            key = (related, kind, timing.attribute("timing_sense"), timing.attribute("when"), timing.attribute("sdf_cond"))
            if key in found:
                raise ViewError(f"{self.path}: line {timing.line}: pin {pin.name} has two {kind} arcs from {related or 'its clock tree'}")
            found[key] = timing
        return found


def source_kinds(timing_type):
    """The views an arc is taken from, and whether its tables take the largest value."""
    if timing_type in LATE_CHECKS or timing_type in DELAYS or timing_type in WIDTHS or timing_type == "max_clock_tree_path":
        return ("late",), True
    if timing_type in EARLY_CHECKS:
        return ("early",), True
    if timing_type == "min_clock_tree_path":
        return ("early",), False
    raise ViewError(f"timing_type {timing_type} has no rule for merging")


def locate(index, value):
    """The index points around value, with their weights."""
    if value in index:
        return [(index.index(value), 1.0)]
    for lower in range(len(index) - 1):
        if index[lower] < value < index[lower + 1]:
            weight = (value - index[lower]) / (index[lower + 1] - index[lower])
            return [(lower, 1.0 - weight), (lower + 1, weight)]
    raise ViewError(f"{value:g} lies outside the index {index[0]:g} to {index[-1]:g}")


def value_at(table, point):
    """The table's value at an index point, as the timer interpolates it; exact points keep their text."""
    if len(table.indices) == 2:
        rows, columns = locate(table.indices[0], point[0]), locate(table.indices[1], point[1])
    elif len(table.indices) == 1:
        rows, columns = [(0, 1.0)], locate(table.indices[0], point[0])
    else:
        rows, columns = [(0, 1.0)], [(0, 1.0)]
    if len(rows) == 1 and len(columns) == 1:
        return table.values[rows[0][0]][columns[0][0]], table.text[rows[0][0]][columns[0][0]].strip()
    total = sum(row_weight * column_weight * table.values[row][column]
                for row, row_weight in rows for column, column_weight in columns)
    return total, f"{total:.5f}"


def merge_tables(tables, largest, where):
    """Merged values over the union of the sources' index points.

    The model writer leaves out index points where a table is linear, so one
    arc can carry other interior points in one mode than in another. Such a
    table is read at the union of the points, as the timer interpolates it.
    Between points every source is then linear in each variable, so the
    largest (or smallest) corner value bounds each source everywhere. The
    outer points must agree, since beyond them the timer extrapolates.
    """
    first = tables[0][1]
    for source, table in tables[1:]:
        if table.variables != first.variables or len(table.indices) != len(first.indices):
            raise ViewError(f"{where}: {first.kind} has mismatched templates: {tables[0][0]} {first.variables or 'scalar'}, "
                            f"{source} {table.variables or 'scalar'}")
        for axis, (index, other) in enumerate(zip(first.indices, table.indices), 1):
            if (index[0], index[-1]) != (other[0], other[-1]) or len(index) < 2 and index != other:
                raise ViewError(f"{where}: {first.kind} index values disagree between {tables[0][0]} and {source} "
                                f"(index_{axis} {index[0]:g} to {index[-1]:g} against {other[0]:g} to {other[-1]:g})")
    indices = tuple(tuple(sorted({value for _, table in tables for value in table.indices[axis]}))
                    for axis in range(len(first.indices)))
    resampled = any(table.indices != indices for _, table in tables)
    pick = max if largest else min
    if len(indices) == 2:
        points = [[(first_value, second_value) for second_value in indices[1]] for first_value in indices[0]]
    elif len(indices) == 1:
        points = [[(value,) for value in indices[0]]]
    else:
        points = [[()]]
    rows = [[pick((value_at(table, point) for _, table in tables), key=lambda entry: entry[0])[1] for point in row]
            for row in points]
    return (first.variables, indices), rows, resampled


def merge_pin_attributes(entries, where):
    merged = []
    names = []
    for _, pin in entries:
        for item in pin.items:
            if isinstance(item, tuple) and item[1] not in names:
                names.append(item[1])
    for name in names:
        present = [(view, pin.attribute(name)) for view, pin in entries if pin.attribute(name) is not None]
        kind = next(item[0] for _, pin in entries for item in pin.items if isinstance(item, tuple) and item[1] == name)
        values = [value for _, value in present]
        if name in ("capacitance", "rise_capacitance", "fall_capacitance"):
            merged.append(("simple", name, max(values, key=float)))
        elif name in ("max_transition", "max_capacitance"):
            if len(present) != len(entries):
                raise ViewError(f"{where}: {name} is missing from some views")
            merged.append(("simple", name, min(values, key=float)))
        elif name.endswith("_capacitance_range"):
            pairs = [[float(value.strip('"')) for value in arguments] for arguments in values]
            low = min(values, key=lambda arguments: float(arguments[0]))[0]
            high = max(values, key=lambda arguments: float(arguments[1]))[1]
            if any(len(pair) != 2 for pair in pairs):
                raise ViewError(f"{where}: {name} is not a pair")
            merged.append(("complex", name, [low, high]))
        else:
            if len(set(map(str, values))) != 1 or len(present) != len(entries):
                raise ViewError(f"{where}: {name} differs between views: "
                                + ", ".join(f"{view.mode} {view.kind} {value}" for view, value in present))
            merged.append((kind, name, values[0]))
    return merged


def merge_pin(name, views, template_names):
    where = f"pin {name}"
    entries = [(view, view.pins[name][1]) for view in views if name in view.pins]
    buses = {view.pins[name][0] for view in views if name in view.pins}
    if len(buses) != 1:
        raise ViewError(f"{where}: its bus differs between views")
    for _, pin in entries:
        extra = [item.kind for item in pin.items if isinstance(item, Group) and item.kind != "timing"]
        if extra:
            raise ViewError(f"{where}: holds {extra[0]}, which is not read")
    output = Group("pin", [f'"{name}"'], 0)
    output.items = merge_pin_attributes(entries, where)

    arc_keys = []
    for view in views:
        if name in view.pins:
            for key in view.arcs(view.pins[name][1]):
                if key not in arc_keys:
                    arc_keys.append(key)
    for key in arc_keys:
        related, timing_type = key[:2]
        arc_where = f"{where}: {timing_type} arc from {related or 'its clock tree'}"
        kinds, largest = source_kinds(timing_type)
        sources = []
        for view in views:
            if view.kind in kinds and name in view.pins:
                timing = view.arcs(view.pins[name][1]).get(key)
                if timing is not None:
                    sources.append((view, timing))
        if not sources:
            continue
        timing = Group("timing", [], 0)
        attributes = [[item for item in group.items if isinstance(item, tuple)] for _, group in sources]
        if any(items != attributes[0] for items in attributes[1:]):
            raise ViewError(f"{arc_where}: its attributes differ between views")
        timing.items = list(attributes[0])
        table_kinds = []
        for _, group in sources:
            for table in group.items:
                if isinstance(table, Group) and table.kind not in table_kinds:
                    if table.kind not in TABLES:
                        raise ViewError(f"{arc_where}: holds {table.kind}, which is not read")
                    table_kinds.append(table.kind)
        for kind in table_kinds:
            tables = []
            for view, group in sources:
                found = group.groups(kind)
                if len(found) > 1:
                    raise ViewError(f"{arc_where}: {view.path} has two {kind} tables")
                if not found:
                    raise ViewError(f"{arc_where}: {kind} is missing from {view.path}")
                tables.append((f"{view.mode} {view.kind}", Table(found[0], view.templates, f"{view.path}: {arc_where}")))
            key_of, rows, resampled = merge_tables(tables, largest, arc_where)
            if resampled:
                RESAMPLED.append(f"{arc_where}: {kind}")
            if GUARD[0] and (kind.endswith("_constraint") or kind in ("cell_rise", "cell_fall")) \
                    and "clock_tree_path" not in timing_type:
                rows = [[f"{float(value) + GUARD[0]:.5f}" for value in row] for row in rows]
            latency = CROSSINGS.get((name, related))
            if latency is not None and timing_type.startswith("setup") and kind.endswith("_constraint"):
                rows = [[f"{float(value) + latency:.5f}" for value in row] for row in rows]
                MENDED.add((name, related))
            if key_of[0]:
                template = template_names.setdefault(key_of, f"template_{len(template_names) + 1}")
            else:
                template = "scalar"
            table = Group(kind, [template], 0)
            table.items = [("values", rows)]
            timing.items.append(table)
        output.items.append(timing)
    return buses.pop(), output


def merge(views, name):
    first = views[0]
    where = "library"
    header = [item for item in first.library.items if isinstance(item, tuple)]
    for view in views[1:]:
        other = [item for item in view.library.items if isinstance(item, tuple)]
        if [item for item in other if item[1] != "comment"] != [item for item in header if item[1] != "comment"]:
            raise ViewError(f"{where}: {view.path} and {first.path} differ in units, thresholds or conditions")
        types = [(group.name, group.items) for group in view.library.groups("type")]
        if types != [(group.name, group.items) for group in first.library.groups("type")]:
            raise ViewError(f"{where}: {view.path} and {first.path} differ in bus types")
        for attribute in ("area", "is_macro_cell", "timing_model_type"):
            if view.cell.attribute(attribute) != first.cell.attribute(attribute):
                raise ViewError(f"cell: {attribute} differs between {view.path} and {first.path}")
        if [(group.name, group.items) for group in view.cell.groups("pg_pin")] != \
                [(group.name, group.items) for group in first.cell.groups("pg_pin")]:
            raise ViewError(f"cell: the supply pins differ between {view.path} and {first.path}")
        if view.cell.name != first.cell.name:
            raise ViewError(f"cell: {view.path} holds {view.cell.name}, {first.path} {first.cell.name}")
    for group in first.library.items:
        if isinstance(group, Group) and group.kind not in ("lu_table_template", "type", "cell"):
            raise ViewError(f"{first.path}: the library holds {group.kind}, which is not read")

    # every mode's early and late views must carry the same arcs
    modes = sorted({view.mode for view in views})
    for mode in modes:
        pair = [view for view in views if view.mode == mode]
        if sorted(view.kind for view in pair) != ["early", "late"]:
            raise ViewError(f"mode {mode} needs one early and one late view")
        early, late = sorted(pair, key=lambda view: view.kind)
        if set(early.pins) != set(late.pins):
            raise ViewError(f"mode {mode}: its early and late views differ in pins")
        for pin in early.pins:
            if set(early.arcs(early.pins[pin][1])) != set(late.arcs(late.pins[pin][1])):
                raise ViewError(f"mode {mode}: pin {pin} has other arcs in its early view than in its late one")

    template_names = {}
    pin_order = []
    for view in views:
        for pin in view.pins:
            if pin not in pin_order:
                pin_order.append(pin)
    merged_pins = [merge_pin(pin, views, template_names) for pin in pin_order]

    library = Group("library", [name], 0)
    library.items = [item if item[1] != "comment" else ("simple", "comment", '""') for item in header]
    for (variables, indices), template in template_names.items():
        group = Group("lu_table_template", [template], 0)
        group.items = [("simple", f"variable_{number}", variable) for number, variable in enumerate(variables, 1)]
        group.items += [("complex", f"index_{number}", ['"' + ",".join(repr(value) for value in index) + '"'])
                        for number, index in enumerate(indices, 1)]
        library.items.append(group)
    library.items += first.library.groups("type")
    cell = Group("cell", first.cell.args, 0)
    cell.items = [item for item in first.cell.items if isinstance(item, tuple)] + first.cell.groups("pg_pin")
    buses = {}
    for bus, pin in merged_pins:
        if bus is None:
            cell.items.append(pin)
            continue
        if bus not in buses:
            source = next(group for group in first.cell.groups("bus") if group.name == bus)
            buses[bus] = Group("bus", source.args, 0)
            buses[bus].items = [item for item in source.items if isinstance(item, tuple)]
            cell.items.append(buses[bus])
        buses[bus].items.append(pin)
    library.items.append(cell)
    return library


def verify(union, views):
    """Read the written view back and hold each of its tables against every source it bounds."""
    for view in views:
        for name, (_, pin) in view.pins.items():
            if name not in union.pins:
                raise ViewError(f"pin {name} of {view.path} is missing")
            merged = union.arcs(union.pins[name][1])
            for key, timing in view.arcs(pin).items():
                kinds, largest = source_kinds(key[1])
                if key not in merged:
                    raise ViewError(f"pin {name}: the {key[1]} arc from {key[0] or 'its clock tree'} is missing")
                if view.kind not in kinds:
                    continue
                for group in [item for item in timing.items if isinstance(item, Group)]:
                    source = Table(group, view.templates, view.path)
                    result = Table(merged[key].groups(group.kind)[0], union.templates, "merged view")
                    for row, first_value in enumerate(source.indices[0] if len(source.indices) == 2 else [None]):
                        columns = source.indices[-1] if source.indices else [None]
                        for column, second_value in enumerate(columns):
                            point = tuple(value for value in (first_value, second_value) if value is not None)
                            bound, _ = value_at(result, point)
                            value = source.values[row][column]
                            if (bound < value - 1e-9) if largest else (bound > value + 1e-9):
                                raise ViewError(f"pin {name}: {key[1]} {group.kind} at {point} is {bound} "
                                                f"against {value} in {view.mode} {view.kind}")


def write(group, depth=0):
    pad = "  " * depth
    lines = [f"{pad}{group.kind} ({', '.join(group.args)}) {{"]
    for item in group.items:
        if isinstance(item, Group):
            lines += write(item, depth + 1)
        elif item[0] == "values":
            rows = ['"' + ", ".join(row) + '"' for row in item[1]]
            lines.append(f"{pad}  values ( \\\n{pad}    " + f", \\\n{pad}    ".join(rows) + " );")
        elif item[0] == "simple":
            lines.append(f"{pad}  {item[1]} : {item[2]} ;")
        else:
            lines.append(f"{pad}  {item[1]} ({', '.join(item[2])}) ;")
    lines.append(f"{pad}}}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--early", action="append", default=[], metavar="MODE=LIB", help="a mode's early view")
    parser.add_argument("--late", action="append", default=[], metavar="MODE=LIB", help="a mode's late view")
    parser.add_argument("--name", required=True, help="the merged library's name")
    parser.add_argument("--output", required=True)
    parser.add_argument("--guard", type=float, default=0.0, metavar="NS",
                        help="added to every check and every delay table")
    parser.add_argument("--crossing", action="append", default=[], metavar="PIN=CLOCK=NS",
                        help="a setup or recovery arc against an asynchronous clock, and that clock's latest insertion")
    args = parser.parse_args()

    try:
        views = []
        for kind, entries in (("early", args.early), ("late", args.late)):
            for entry in entries:
                mode, separator, path = entry.partition("=")
                if not separator or not mode or not path:
                    raise ViewError(f"--{kind} {entry}: expected MODE=LIB")
                views.append(View(path, mode, kind))
        if not views:
            raise ViewError("no views given")
        GUARD[0] = args.guard
        for entry in args.crossing:
            parts = entry.split("=")
            try:
                CROSSINGS[(parts[0], parts[1])] = float(parts[2])
            except (IndexError, ValueError):
                raise ViewError(f"--crossing {entry}: expected PIN=CLOCK=NS")
        library = merge(views, args.name)
        missing = sorted(set(CROSSINGS) - MENDED)
        if missing:
            raise ViewError("no setup arc for the crossings " + ", ".join(f"{pin} against {clock}" for pin, clock in missing))
    except (ViewError, OSError) as error:
        print(f"union_views: FAIL {error}", file=sys.stderr)
        return 1
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    partial = Path(args.output + ".partial")
    text = "/* generated by scripts/union_views.py from " + ", ".join(
        f"{view.mode} {view.kind}" for view in views) + "".join(
        f"; {pin} against {clock} {latency:+g} ns" for (pin, clock), latency in sorted(CROSSINGS.items())) \
        + (f"; every check and delay {GUARD[0]:+g} ns" if GUARD[0] else "") \
        + " */\n" + "\n".join(write(library)) + "\n"
    partial.write_text(text)
    try:
        verify(View(str(partial), "union", "union"), views)
    except ViewError as error:
        partial.unlink()
        print(f"union_views: FAIL the merged view: {error}", file=sys.stderr)
        return 1
    partial.replace(args.output)
    arcs = text.count("timing_type :")
    print(f"union_views: wrote {args.output}, {arcs} arcs from {len(views)} views")
    for table in RESAMPLED:
        print(f"union_views: note: {table} read at the union of the modes' index points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
