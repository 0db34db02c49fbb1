#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SPLIT_UNITS = ("u_core.u_ra_ctrl.u_derive", "u_core.u_ra_ctrl.u_table")
CLOCKED = re.compile(r"^\s*always_ff\s*@\(\s*posedge\s+clk\b")
ASSIGNED = re.compile(r"^\s*(?:[\w']+\s*:\s*)?([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=")
CASE_ITEM = re.compile(r"^\s*(default|[\w']+(?:\s*,\s*[\w']+)*)\s*:(?!:)")


def fail(message):
    sys.exit(f"enable_duty: {message}")


def read_points(path):
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        keys = dict(field.split("\x02", 1) for field in match.group(1).split("\x01") if field)
        points.append((keys, int(match.group(2))))
    if not points:
        fail(f"{path}: no coverage points")
    return points


def clocked_blocks(lines):
    blocks = []
    for index, line in enumerate(lines):
        if not CLOCKED.match(line):
            continue
        depth = 0
        for end in range(index, len(lines)):
            depth += len(re.findall(r"\bbegin\b", lines[end])) - len(re.findall(r"\bend\b", lines[end]))
            if depth == 0 and end > index:
                break
        blocks.append((index + 1, end + 1))
    return blocks


def span_lines(text):
    for part in text.split(","):
        first, _, last = part.partition("-")
        yield from range(int(first), int(last or first) + 1)


def parenthesized(text):
    start = text.index("(")
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return text[start + 1:position].strip()
    fail(f"unbalanced condition: {text.strip()}")


def case_expression(lines, line_number):
    indent = len(lines[line_number - 1]) - len(lines[line_number - 1].lstrip())
    for index in range(line_number - 2, -1, -1):
        line = lines[index]
        if re.search(r"\bcase\s*\(", line) and len(line) - len(line.lstrip()) < indent:
            return parenthesized(line[line.index("case"):])
    fail(f"line {line_number}: no case statement above the item")


def unit_of(path):
    for unit in SPLIT_UNITS:
        if path == unit or path.startswith(unit + "."):
            return unit
    return ".".join(path.split(".")[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--coverage", required=True)
    parser.add_argument("--design-scope", default="TOP.olr_tb.dut.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    points = read_points(arguments.coverage)
    sources = {}
    for keys, _ in points:
        path = Path(keys["f"]).resolve()
        if keys["h"].startswith(arguments.design_scope) and root in path.parents and path not in sources:
            lines = path.read_text().splitlines()
            sources[path] = (lines, clocked_blocks(lines))

    def block_of(path, line_number):
        for first, last in sources[path][1]:
            if first <= line_number <= last:
                return first
        return None

    # clock cycles: executions of the clocked blocks themselves
    # a block whose clk port has a gated clock runs less often, so the count
    # that most blocks share is taken
    executions = Counter()
    for keys, count in points:
        path = Path(keys["f"]).resolve()
        if path in sources and keys["o"] == "block" and int(keys["l"]) in [b[0] for b in sources[path][1]]:
            executions[count] += 1
    if not executions:
        fail("no clocked block in the coverage")
    cycles = executions.most_common(1)[0][0]
    if cycles == 0:
        fail("the clocked blocks did not run in the window")

    branches = {}
    for keys, count in points:
        path = Path(keys["f"]).resolve()
        if path not in sources or "S" not in keys:
            continue
        kind = (keys["t"], keys["o"])
        if kind not in (("branch", "if"), ("branch", "else"), ("line", "case")):
            continue
        line_number = int(keys["l"])
        if block_of(path, line_number) is None:
            continue
        lines = sources[path][0]
        text = lines[line_number - 1]
        if kind[1] == "case":
            item = CASE_ITEM.match(text)
            if not item:
                continue
            condition = f"{case_expression(lines, line_number)} is {item.group(1)}"
        else:
            condition = parenthesized(text[re.search(r"\bif\b", text).end():])
            if kind[1] == "else":
                condition = f"else of {condition}"
        registers = set()
        for number in span_lines(keys["S"]):
            assigned = ASSIGNED.match(lines[number - 1])
            if assigned:
                registers.add(assigned.group(1))
        if not registers:
            continue
        scope = keys["h"][len(arguments.design_scope):]
        unit = unit_of(scope)
        key = (unit, scope, path.name, line_number, kind[1], condition)
        previous = branches.get(key, (0, set()))
        branches[key] = (max(previous[0], count), previous[1] | registers)

    rows = []
    for (unit, scope, name, line_number, _, condition), (count, registers) in sorted(branches.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], item[0][3], item[0][4] == "else")):
        instance = scope[len(unit) + 1:] if scope != unit else ""
        rows.append([unit, instance, f"{name}:{line_number}", f"``{condition}``",
                     ", ".join(f"``{register}``" for register in sorted(registers)), f"{count / cycles:.4f}"])

    header = ["Unit", "Instance", "Line", "Condition", "Registers", "Duty"]
    output = ["Enable duty by register group", "=" * 29, "",
              ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        output.append(f"   * - {row[0]}")
        output.extend(f"     - {cell}" for cell in row[1:])
    output += ["", f"The duty is the share of the {cycles} ``clk`` cycles of the workload's load window "
               "in which the branch was taken, from line and branch coverage of the RTL. "
               "Branches that assign no register themselves are left out, since their inner branches are listed.", ""]
    Path(arguments.output).write_text("\n".join(output))


if __name__ == "__main__":
    main()
