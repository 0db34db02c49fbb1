#!/usr/bin/env python3
"""Time the macro's hand-off views with its hand-off SDCs in the installed timer, against the sign-off."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path

TOLERANCE_NS = 0.005
TIMER = "sta"
CORNER_VARIABLE = "olr_core_corner"

# what a hand-off SDC must not hold: anything that reads another file or the
# sign-off's procedures
FORBIDDEN = [
    (re.compile(r"^\s*(source|include|read_sdc|read_\w+|package|load|exec|open)\b"), "reads another file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off's port budget procedures"),
    (re.compile(r"/opt/signoff"), "names the sign-off's files"),
]

ENDPOINT = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
ENDPOINT_LAYOUT = [
    re.compile(r"^$"),
    re.compile(r"^(max|min)_delay/(setup|hold) group \S.*$"),
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
]
WORST = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)$")
MARK = re.compile(r"^check_macro_sdc: (start|linked|constrained|end)$")


def timer_script(case, work):
    """Plain timer commands for one mode and corner."""
    lines = ["rename source blocked_source",
             "proc source {args} { error \"the constraints source [lindex $args end]\" }",
             "puts \"check_macro_sdc: start\""]
    lines += [f"read_liberty {{{lib}}}" for lib in case["liberty"]]
    lines += [f"read_verilog {{{case['netlist']}}}",
              "link_design olr_core",
              f"read_spef {{{case['spef']}}}",
              "puts \"check_macro_sdc: linked\"",
              f"set ::{CORNER_VARIABLE} {case['corner']}",
              f"read_sdc {{{case['sdc']}}}",
              "set_operating_conditions -analysis_type on_chip_variation",
              "set sta_recovery_removal_checks_enabled 1",
              "set sta_gated_clock_checks_enabled 1",
              "puts \"check_macro_sdc: constrained\"",
              # the sign-off writes its constraints as read with capacitance in fF
              "set_cmd_units -capacitance fF",
              f"write_sdc -no_timestamp -digits 6 {{{work / 'as_read.sdc'}}}",
              "set_cmd_units -capacitance pF",
              "report_worst_slack -max -digits 6",
              "report_worst_slack -min -digits 6",
              f"report_checks -path_delay max -group_path_count 100000000 -format end -digits 6 > {{{work / 'max.txt'}}}",
              f"report_checks -path_delay min -group_path_count 100000000 -format end -digits 6 > {{{work / 'min.txt'}}}",
              "puts \"check_macro_sdc: end\""]
    return "\n".join(lines) + "\n"


def static_faults(sdc):
    faults = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in FORBIDDEN:
            if pattern.search(line):
                faults.append(f"{sdc}:{number} {what}: {line.strip()}")
    return faults


def endpoints(path, faults):
    """{pin: worst slack} of a report of every endpoint; a line of another form is a fault."""
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ENDPOINT.match(line)
        if match:
            slack = float(match.group(5))
            found[match.group(1)] = min(slack, found.get(match.group(1), slack))
        elif not any(pattern.match(line) for pattern in ENDPOINT_LAYOUT):
            faults.append(f"{path}:{number} unparsed: {line}")
    return found


def signoff_endpoints(path, faults):
    """{side: {pin: worst slack}} from the sign-off's own records of its timing run.

    Its slack lines list every endpoint with a path, as the timer's report of
    every endpoint does, so these are the endpoints that the sign-off constrained.
    """
    found = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7 or words[1] not in found:
            faults.append(f"{path}:{number} unparsed slack record: {line}")
            continue
        try:
            slack = float(words[4])
        except ValueError:
            faults.append(f"{path}:{number} unparsed slack: {line}")
            continue
        side = found[words[1]]
        side[words[5]] = min(slack, side.get(words[5], slack))
    if not found["max"] or not found["min"]:
        faults.append(f"{path} records no endpoint")
    return found


def figure(report, name, faults):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        faults.append(f"the sign-off report has no figure {name}")
        return None
    return float(value)


def run_case(case):
    faults = []
    result = {"case": case, "faults": faults, "seconds": 0.0}
    work = case["work"]
    work.mkdir(parents=True, exist_ok=True)
    for path in [case["sdc"], case["netlist"], case["spef"], case["effective"], case["records"], *case["liberty"]]:
        if not path.is_file():
            faults.append(f"{path} does not exist")
    if faults:
        return result
    faults += static_faults(case["sdc"])
    if faults:
        faults.append("not timed: the constraints are not self-contained")
        return result

    script = work / "check.tcl"
    script.write_text(timer_script(case, work))
    for stale in ("as_read.sdc", "max.txt", "min.txt"):
        (work / stale).unlink(missing_ok=True)
    start = time.monotonic()
    try:
        run = subprocess.run([TIMER, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f"the timer did not finish: {error}")
        return result
    result["seconds"] = time.monotonic() - start
    (work / "check.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        faults.append(f"the timer exited with {run.returncode}")
    worst = {}
    marks = []
    for number, line in enumerate((run.stdout + run.stderr).splitlines(), 1):
        if match := WORST.match(line):
            worst[match.group(1)] = float(match.group(2))
        elif match := MARK.match(line):
            marks.append(match.group(1))
        else:
            faults.append(f"{work / 'check.log'}:{number} unparsed: {line}")
    if marks != ["start", "linked", "constrained", "end"]:
        faults.append(f"the timer stopped after {marks[-1] if marks else 'no step'}")
        return result

    # the constraints as the timer holds them, against the sign-off's
    held = (work / "as_read.sdc").read_text().splitlines()
    signed = case["effective"].read_text().splitlines()
    held_lines, signed_lines = set(held), set(signed)
    differing = [f"- {line}" for line in signed if line not in held_lines]
    differing += [f"+ {line}" for line in held if line not in signed_lines]
    result["constraint_lines"] = len(held)
    result["differing"] = differing
    if differing:
        faults.append(f"{len(differing)} lines of the constraints as read differ from {case['effective']}, "
                      f"first {differing[0]}")

    # worst slack against the sign-off's figures
    report = case["report"]
    for side, kind in (("max", "setup"), ("min", "hold")):
        expected = figure(report, f"{kind}_slack_{case['mode']}_{case['signoff_corner']}_ns", faults)
        got = worst.get(side)
        result[kind] = (expected, got)
        if got is None:
            faults.append(f"the timer gave no worst {kind} slack")
        elif expected is not None and abs(got - expected) > TOLERANCE_NS:
            faults.append(f"worst {kind} slack {got:.6f} ns, the sign-off's {expected:.6f} ns, "
                          f"{(got - expected) * 1000:+.1f} ps")

    # every endpoint that the sign-off timed
    recorded = signoff_endpoints(case["records"], faults)
    result["endpoints"] = {}
    for side in ("max", "min"):
        timed = endpoints(work / f"{side}.txt", faults)
        missing = sorted(set(recorded[side]) - set(timed))
        extra = sorted(set(timed) - set(recorded[side]))
        common = set(timed) & set(recorded[side])
        spread = max((abs(timed[pin] - recorded[side][pin]) for pin in common), default=0.0)
        result["endpoints"][side] = (len(recorded[side]), len(timed), missing, extra, spread)
        for pin in missing[:10]:
            faults.append(f"endpoint {pin} is not constrained for {'setup' if side == 'max' else 'hold'}")
        if len(missing) > 10:
            faults.append(f"{len(missing) - 10} more {side} endpoints of the sign-off are not constrained")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=SIGNOFF_CORNER",
                        help="a hand-off corner and the sign-off's name of it")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, help="file name with CORNER or SIGNOFF_CORNER in it")
    parser.add_argument("--sdc", required=True, help="file name with MODE in it")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off's output folder of the macro")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    lines = []
    faults = []
    corners = dict(entry.split("=", 1) for entry in args.corner)
    libraries = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        libraries.setdefault(corner, []).append(Path(path))
    report_path = args.signoff / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        report = {}
        faults.append(f"{report_path}: {error}")

    cases = []
    for mode in args.modes:
        for corner, signoff_corner in corners.items():
            if corner not in libraries:
                faults.append(f"no Liberty for corner {corner}")
                continue
            timing = args.signoff / "timing" / mode / signoff_corner
            cases.append({
                "mode": mode, "corner": corner, "signoff_corner": signoff_corner, "report": report,
                "liberty": libraries[corner], "netlist": args.netlist,
                "spef": Path(args.spef.replace("SIGNOFF_CORNER", signoff_corner).replace("CORNER", corner)),
                "sdc": Path(args.sdc.replace("MODE", mode)),
                "effective": timing / "effective.sdc", "records": timing / "sta.tsv",
                "work": args.work / f"{mode}_{corner}",
            })
    if not cases:
        faults.append("no mode and corner to check")

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run_case, cases))

    lines.append(f"netlist {args.netlist}")
    lines.append(f"parasitics {args.spef}")
    lines.append(f"tolerance {TOLERANCE_NS * 1000:.0f} ps")
    lines.append("")
    lines.append("| mode | corner | setup sign-off | setup here | diff ps | hold sign-off | hold here | diff ps "
                 "| endpoints max sign-off/here | endpoints min sign-off/here | missing | constraints differing | s |")
    lines.append("|" + "---|" * 13)
    largest = 0.0
    for result in results:
        case = result["case"]
        cells = [case["mode"], case["corner"]]
        for kind in ("setup", "hold"):
            expected, got = result.get(kind, (None, None))
            diff = (got - expected) * 1000 if expected is not None and got is not None else None
            if diff is not None:
                largest = max(largest, abs(diff))
            cells += [f"{expected:.6f}" if expected is not None else "-", f"{got:.6f}" if got is not None else "-",
                      f"{diff:+.2f}" if diff is not None else "-"]
        ends = result.get("endpoints", {})
        missing = 0
        for side in ("max", "min"):
            if side in ends:
                recorded, timed, gone, extra, spread = ends[side]
                missing += len(gone)
                cells.append(f"{recorded}/{timed}")
            else:
                cells.append("-")
        cells.append(str(missing) if ends else "-")
        cells.append(str(len(result["differing"])) if "differing" in result else "-")
        cells.append(f"{result['seconds']:.0f}")
        lines.append("| " + " | ".join(cells) + " |")
    lines.append("")
    lines.append(f"largest slack difference {largest:.2f} ps")
    for result in results:
        case = result["case"]
        for side, (recorded, timed, gone, extra, spread) in result.get("endpoints", {}).items():
            lines.append(f"{case['mode']} {case['corner']} {side}: {len(extra)} endpoints beyond the sign-off's, "
                         f"largest endpoint slack difference {spread * 1000:.2f} ps")
        for fault in result["faults"]:
            faults.append(f"{case['mode']} {case['corner']}: {fault}")
    for fault in faults:
        lines.append(f"FAIL: {fault}")
    lines.append(f"check_macro_sdc: {'pass' if not faults else f'{len(faults)} faults'}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
