#!/usr/bin/env python3
"""Add the static drops of the top and of the hard macro on each core rail.

The top's drop comes from its sign-off report and is held to the worst node
of its ir/ folder. The macro's comes from the sign-off run at the strap
offset that the top uses: its own sign-off for the integration notes'
positions, or the run with the straps half a pitch away.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
# the items give about five figures, the node voltages 1 uV
AGREEMENT_PCT = 0.001


class DropError(Exception):
    pass


def rail_drops(path, supply):
    """Drop in % of the supply on each rail, from report.json and its ir/ folder."""
    report_path = Path(path)
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise DropError(f"{path} cannot be read: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise DropError(f"{path} has no ir check")
    if check.get("status") != "pass":
        raise DropError(f"{path}: the ir check is {check.get('status')}, not pass")
    drops = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            raise DropError(f"{path}: no drop/{rail} item in the ir check")
        match = re.match(r"\s*([0-9.]+(?:[eE][-+]?\d+)?) %", items[0].get("text", ""))
        if not match:
            raise DropError(f"{path}: drop/{rail} gives no figure in % ({items[0].get('text')!r})")
        figure = float(match.group(1))
        nodes = report_path.parent / "ir" / f"{rail}.voltage.csv"
        worst = worst_node(nodes, rail, supply)
        if abs(worst - figure) > AGREEMENT_PCT:
            raise DropError(f"{path}: drop/{rail} gives {figure:.5f}% but the worst node of {nodes} "
                            f"is {worst:.5f}%")
        drops[rail] = figure
    return drops, report.get("verdict")


def worst_node(path, rail, supply):
    try:
        with open(path, newline="") as stream:
            voltages = [float(row["Voltage"]) for row in csv.DictReader(stream)]
    except (OSError, KeyError, ValueError) as error:
        raise DropError(f"{path} cannot be read: {error}")
    if not voltages:
        raise DropError(f"{path} holds no node")
    drop = supply - min(voltages) if rail == "VDD" else max(voltages)
    return 100.0 * drop / supply


def offset_of(args):
    if args.offset:
        return args.offset
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import check_hier_floorplan as floorplan
    import flow_settings
    settings = flow_settings.load(args.settings)
    lef = floorplan.Lef()
    for path in [settings["tech_lef"], *settings["lef_files"].split(), *args.lef]:
        lef.read(path)
    design = floorplan.Def(args.design, lef)
    checker = floorplan.Checker(design, lef, settings, args.macro, {"offset": 30.0, "pitch": 120.0, "width": 10.0})
    component = checker.macro()
    if component is None:
        raise DropError("; ".join(checker.faults))
    checker.check_straps(component)
    missing = [fault for fault in checker.faults if fault.startswith("no ")]
    if missing:
        raise DropError(f"the top's straps match neither offset: {missing[0]}")
    label = next(note for note in checker.notes if note.startswith("straps over the macro"))
    return "shifted" if "shifted" in label else "notes"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--macro", dest="macro_report", required=True,
                        help="the macro's sign-off report.json, straps at the integration notes' positions")
    parser.add_argument("--macro-shifted", required=True, help="report.json of the macro's run with shifted straps")
    parser.add_argument("--offset", choices=("notes", "shifted"), help="the top's strap offset, else read from --def")
    parser.add_argument("--def", dest="design", help="the top's DEF, for its strap offset")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro-instance", dest="macro", default="u_core")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit", type=float, default=1.6)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        if not args.offset and not args.design:
            raise DropError("neither --offset nor --def gives the top's strap offset")
        offset = offset_of(args)
        macro_path = args.macro_report if offset == "notes" else args.macro_shifted
        top, top_verdict = rail_drops(args.top, args.supply)
        macro, macro_verdict = rail_drops(macro_path, args.supply)
        label = "the integration notes' positions" if offset == "notes" else "half a pitch shifted"
        lines += [f"top: {args.top} ({top_verdict})",
                  f"macro: {macro_path} ({macro_verdict}), straps at {label}",
                  f"{'rail':<6}{'top %':>10}{'macro %':>10}{'sum %':>10}{'limit %':>10}"]
        for rail in RAILS:
            total = top[rail] + macro[rail]
            lines.append(f"{rail:<6}{top[rail]:>10.4f}{macro[rail]:>10.4f}{total:>10.4f}{args.limit:>10.2f}")
            if total > args.limit:
                lines.append(f"FAIL: {rail}: the two levels' drops add to {total:.4f}%, over {args.limit:g}%")
                status = 1
    except DropError as error:
        lines.append(f"FAIL: hier_drop_sum could not run: {error}")
        status = 1
    lines.append("hier_drop_sum: " + ("pass" if status == 0 else "fail"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
