#!/usr/bin/env python3
"""Gather the flat timing sessions of the chip on the hard macro into one summary and table, and fail on
a session that did not finish, found a fault, or left a check with negative slack."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ("setup", "hold", "recovery", "removal", "gating")


def column(role):
    """The summary's column of one of the timer's check roles (output_setup, latch_hold, removal)."""
    if "gat" in role:
        return "gating"
    for name in COLUMNS:
        if name in role:
            return name
    return None


def read_session(path):
    """Worst slack by role, inputs, faults and whether the session reached its end."""
    session = {"worst": {}, "inputs": {}, "faults": [], "ended": False}
    if not path.exists():
        session["faults"].append(f"{path} does not exist: the session did not run")
        return session
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "worst" and len(fields) == 4:
            session["worst"][fields[1]] = float(fields[2])
        elif kind == "input" and len(fields) == 3:
            session["inputs"][fields[1]] = fields[2]
        elif kind == "fault" and len(fields) == 2:
            session["faults"].append(fields[1])
        elif kind == "end" and len(fields) == 2:
            session["ended"] = True
        elif kind in ("port", "sink", "sinks", "macro_pin", "sram_clock_pins"):
            continue
        else:
            session["faults"].append(f"{path}:{number}: unparsed line: {line}")
    if not session["ended"]:
        session["faults"].append(f"{path} stops before its end: the session crashed or timed out")
    return session


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="the sessions' folders MODE_CORNER")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--output", required=True, type=Path, help="summary text; a csv is written beside it")
    parser.add_argument("--allow-no-top-spef", action="store_true",
                        help="a run on the synthesized top, whose wires have no extraction yet")
    args = parser.parse_args()

    rows = []
    faults = []
    no_top_spef = set()
    for mode in args.modes:
        for corner in args.corners:
            session = read_session(args.folder / f"{mode}_{corner}" / "result.tsv")
            row = {"mode": mode, "corner": corner}
            for name in COLUMNS:
                row[name] = None
            for role, slack in session["worst"].items():
                name = column(role)
                if name is None:
                    faults.append(f"{mode} {corner}: check role {role} belongs to no column")
                elif row[name] is None or slack < row[name]:
                    row[name] = slack
            faults += [f"{mode} {corner}: {fault}" for fault in session["faults"]]
            if session["ended"]:
                if row["setup"] is None or row["hold"] is None:
                    faults.append(f"{mode} {corner}: no setup or no hold check was timed")
                for name in COLUMNS:
                    if row[name] is not None and row[name] < 0:
                        faults.append(f"{mode} {corner}: worst {name} slack {row[name]:+.3f} ns is negative")
                if session["inputs"].get("top_spef", "none") == "none":
                    no_top_spef.add(f"{mode} {corner}")
            row["top_spef"] = session["inputs"].get("top_spef", "?")
            row["top_netlist"] = session["inputs"].get("top_netlist", "?")
            rows.append(row)
    if no_top_spef and not args.allow_no_top_spef:
        faults.append(f"the top's wires are not annotated in {len(no_top_spef)} sessions: no SPEF of the top")

    def figure(value):
        return "-" if value is None else f"{value:+.3f}"

    lines = ["worst slack in ns, both levels linked (the macro's final netlist and SPEF under u_core)", ""]
    lines.append(f"{'mode':8} {'corner':8} {'setup':>8} {'hold':>8} {'recovery':>9} {'removal':>8} {'gating':>8}")
    for row in rows:
        lines.append(f"{row['mode']:8} {row['corner']:8} {figure(row['setup']):>8} {figure(row['hold']):>8} "
                     f"{figure(row['recovery']):>9} {figure(row['removal']):>8} {figure(row['gating']):>8}")
    netlists = sorted({row["top_netlist"] for row in rows})
    spefs = sorted({row["top_spef"] for row in rows})
    lines += ["", f"top netlist: {' '.join(netlists)}", f"top SPEF: {' '.join(spefs)}"]
    if no_top_spef:
        lines.append("note: the top's wires (pad to macro pin) are not annotated, so those nets time as ideal")
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"hier_flat_timing: {'pass' if not faults else f'{len(faults)} faults'}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    with open(args.output.with_suffix(".csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mode", "corner", "setup_ns", "hold_ns", "recovery_ns", "removal_ns", "gating_ns"])
        for row in rows:
            writer.writerow([row["mode"], row["corner"]] +
                            ["" if row[name] is None else f"{row[name]:.4f}" for name in COLUMNS])
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
