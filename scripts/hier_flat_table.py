#!/usr/bin/env python3
"""Set the flat and the hierarchical timing of the chip on the hard macro side by side: the worst slack of
each mode and corner, and each port path on which the macro's view is optimistic against the flat timing
or pessimistic by more than the allowance.

The hierarchical worst slack is the top's sign-off figure; the port paths are timed with the same view in
sessions of the flat timing's script. An optimistic port path is a fault of the hand-off and fails the
table.
"""

import argparse
import json
import sys
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# figures are written to 0.1 ps, so a view may read 0.5 ps high
ROUNDING = 0.0005


def read_session(path, faults):
    """Worst slack by role and {(port, side, capture clock): (direction, role, slack)} of one session."""
    worst, ports = {}, {}
    if not path.exists():
        faults.append(f"{path} does not exist: the session did not run")
        return worst, ports
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 4:
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 7:
                ports[(fields[1], fields[3], fields[4])] = (fields[2], fields[5], float(fields[6]))
            elif fields[0] == "fault" and len(fields) == 2:
                faults.append(f"{path}: {fields[1]}")
            elif fields[0] == "end" and len(fields) == 2:
                ended = True
            elif fields[0] in ("input", "sink", "sinks", "macro_pin", "sram_clock_pins"):
                continue
            else:
                faults.append(f"{path}:{number}: unparsed line: {line}")
        except ValueError:
            faults.append(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        faults.append(f"{path} stops before its end: the session crashed or timed out")
    return worst, ports


def worst_of(worst, kind):
    found = [slack for role, slack in worst.items() if kind in role and "gat" not in role]
    return min(found) if found else None


def figure(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True, type=Path, help="the flat sessions' folders MODE_CORNER")
    parser.add_argument("--view", required=True, type=Path, help="the sessions with the macro's view")
    parser.add_argument("--report", required=True, type=Path, help="the top's sign-off report.json")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist", "jtag"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--pessimism", type=float, default=0.020, help="allowance in ns")
    parser.add_argument("--output", required=True, type=Path, help="the tables, as reStructuredText")
    args = parser.parse_args()

    faults = []
    figures = {}
    try:
        figures = json.loads(args.report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"no figures from the top's sign-off report {args.report}: {error}")

    slack_rows = []
    optimistic, pessimistic, one_level = [], [], []
    for mode in args.modes:
        for corner in args.corners:
            flat_worst, flat_ports = read_session(args.flat / f"{mode}_{corner}" / "result.tsv", faults)
            view_worst, view_ports = read_session(args.view / f"{mode}_{corner}" / "result.tsv", faults)
            signoff = []
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if figures and key not in figures:
                    faults.append(f"the top's sign-off report has no {key}")
                signoff.append(figures.get(key))
            slack_rows.append([mode, corner, figure(worst_of(flat_worst, "setup")), figure(signoff[0]),
                               figure(worst_of(view_worst, "setup")), figure(worst_of(flat_worst, "hold")),
                               figure(signoff[1]), figure(worst_of(view_worst, "hold")),
                               figure(worst_of(flat_worst, "recovery")), figure(worst_of(flat_worst, "removal"))])

            for key in sorted(set(flat_ports) | set(view_ports)):
                port, side, clock = key
                kind = "setup" if side == "max" else "hold"
                if key not in flat_ports or key not in view_ports:
                    found = flat_ports.get(key) or view_ports.get(key)
                    one_level.append([mode, corner, port, kind, clock, found[1], f"{found[2]:+.4f}",
                                      "flat" if key in flat_ports else "view"])
                    continue
                direction, flat_role, flat = flat_ports[key]
                _, view_role, view = view_ports[key]
                role = flat_role if flat_role == view_role else f"{flat_role}/{view_role}"
                row = [mode, corner, port, direction, kind, clock, role, f"{flat:+.4f}", f"{view:+.4f}",
                       f"{view - flat:+.4f}"]
                if view > flat + ROUNDING:
                    optimistic.append(row)
                elif view < flat - args.pessimism:
                    pessimistic.append(row)

    lines = ["Worst slack (ns): flat, the top's sign-off with the macro's view, and the view timed here", ""]
    lines += rst_table(["mode", "corner", "setup flat", "setup sign-off", "setup view", "hold flat",
                        "hold sign-off", "hold view", "recovery flat", "removal flat"], slack_rows)
    def condensed(rows):
        """One row a port, check and clock: the largest difference, where it lies and in how many cases."""
        groups = {}
        for row in rows:
            groups.setdefault((row[2], row[3], row[4], row[5]), []).append(row)
        result = []
        for (port, direction, kind, clock), members in sorted(groups.items()):
            worst = max(members, key=lambda row: abs(float(row[9])))
            result.append([port, direction, kind, clock, worst[6], worst[9], f"{worst[0]} {worst[1]}", worst[7],
                           worst[8], str(len(members))])
        return result

    port_header = ["port", "direction", "check", "clock", "role", "view - flat", "at", "flat", "view", "cases"]
    lines += ["", f"Port paths on which the view is optimistic against flat (beyond {ROUNDING * 1000:.1f} ps), "
              f"{len(optimistic)} of them, the largest of each port:", ""]
    if optimistic:
        lines += rst_table(port_header, condensed(optimistic))
    lines += ["", f"Port paths on which the view is more than {args.pessimism * 1000:.0f} ps pessimistic, "
              f"{len(pessimistic)} of them, the largest of each port:", ""]
    if pessimistic:
        lines += rst_table(port_header, condensed(pessimistic))
    if one_level:
        lines += ["", f"Port checks that one level times and the other does not: {len(one_level)}", ""]
        lines += rst_table(["mode", "corner", "port", "check", "clock", "role", "slack", "timed by"], one_level)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output.with_suffix(".csv"), "w") as stream:
        stream.write("kind,mode,corner,port,direction,check,clock,role,flat_ns,view_ns,view_minus_flat_ns\n")
        for kind, rows in (("optimistic", optimistic), ("pessimistic", pessimistic)):
            for row in rows:
                stream.write(",".join([kind] + row) + "\n")
    for row in optimistic:
        faults.append(f"{row[0]} {row[1]}: the view is {row[9]} ns optimistic on {row[4]} of {row[2]} at {row[5]}")

    report = lines + [""] + [f"FAIL: {fault}" for fault in faults]
    report.append(f"hier_flat_table: {'pass' if not faults else f'{len(faults)} faults'}")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(report))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
