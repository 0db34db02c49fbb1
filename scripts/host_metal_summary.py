#!/usr/bin/env python3
"""Worst setup and hold slack of every mode and corner for each host metal case, against the first case."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^(setup|hold) slack (-?[\d.]+) ns, (.*)$")
VERDICT = re.compile(r"^host_metal_timing: (pass|\d+ faults)$")
LIMIT = re.compile(r"^max (slew|capacitance) slack (-?[\d.]+) (ns|pF), (\d+) violations$")
CAPACITANCE = re.compile(r"^flow rules: (\d+) nets, ([\d.]+) pF$")


def read_timing(path):
    """Setup and hold slack of one report, and its verdict."""
    slacks = {}
    verdict = None
    for line in path.read_text().splitlines():
        match = SLACK.match(line)
        if match:
            slacks[match.group(1)] = (float(match.group(2)), match.group(3))
        match = LIMIT.match(line)
        if match:
            slacks[match.group(1)] = (float(match.group(2)), f"{match.group(3)}, {match.group(4)} violations")
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
    missing = [side for side in ("setup", "hold", "slew", "capacitance") if side not in slacks]
    if missing or verdict is None:
        raise ValueError(f"{path} has no {' or '.join(missing) or 'verdict'} line")
    return slacks, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="one folder for each case, with timing/MODE_CORNER.rpt")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--wire-report", help="the layer's wire length, quoted at the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    faults = []
    lines = []
    if args.wire_report:
        try:
            lines += [line for line in Path(args.wire_report).read_text().splitlines() if " nets on " in line]
        except OSError as error:
            faults.append(f"wire report: {error}")
    for case in args.cases:
        report = folder / case / "corner_spef.rpt"
        try:
            match = CAPACITANCE.match(report.read_text().splitlines()[0])
            if not match:
                raise ValueError(f"{report} does not begin with the flow rules' total")
            lines.append(f"{case}: {match.group(2)} pF in {match.group(1)} nets with the flow's rules")
        except (OSError, ValueError, IndexError) as error:
            faults.append(str(error))

    results = {}
    for case in args.cases:
        for mode in args.modes:
            for corner in args.corners:
                path = folder / case / "timing" / f"{mode}_{corner}.rpt"
                try:
                    slacks, verdict = read_timing(path)
                except (OSError, ValueError) as error:
                    faults.append(str(error))
                    continue
                results[case, mode, corner] = slacks
                if verdict != "pass":
                    faults.append(f"{case} {mode} {corner}: {verdict} in {path}")
                for side in ("setup", "hold"):
                    slack, path_text = slacks[side]
                    if slack < 0:
                        faults.append(f"{case} {mode} {corner}: {side} slack {slack:.4f} ns, {path_text}")

    baseline = args.cases[0]
    header = f"{'mode':<8} {'corner':<8}" + "".join(
        f" {case + ' setup':>16} {case + ' hold':>15}" for case in args.cases)
    lines += ["", f"worst slack (ns), and change against {baseline}", header]
    for mode in args.modes:
        for corner in args.corners:
            row = f"{mode:<8} {corner:<8}"
            for case in args.cases:
                for side, width in (("setup", 16), ("hold", 15)):
                    slacks = results.get((case, mode, corner))
                    base = results.get((baseline, mode, corner))
                    if slacks is None:
                        cell = "missing"
                    elif case == baseline or base is None:
                        cell = f"{slacks[side][0]:.4f}"
                    else:
                        cell = f"{slacks[side][0]:.4f} {slacks[side][0] - base[side][0]:+.4f}"
                    row += f" {cell:>{width}}"
            lines.append(row)
    for case in args.cases[1:]:
        changes = [results[case, mode, corner][side][0] - results[baseline, mode, corner][side][0]
                   for mode in args.modes for corner in args.corners for side in ("setup", "hold")
                   if (case, mode, corner) in results and (baseline, mode, corner) in results]
        if changes:
            lines.append(f"{case}: change against {baseline} from {min(changes):+.4f} to {max(changes):+.4f} ns")

    lines += ["", "Liberty limits, worst over the modes and corners (reported, not judged here)"]
    for case in args.cases:
        for side in ("slew", "capacitance"):
            found = [(results[key][side][0], key[1], key[2], results[key][side][1])
                     for key in results if key[0] == case]
            if found:
                slack, mode, corner, text = min(found)
                lines.append(f"{case}: max {side} slack {slack:.4f} {text} ({mode}, {corner})")

    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"host_metal_summary: {'pass' if not faults else f'{len(faults)} faults'}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
