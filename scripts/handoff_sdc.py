#!/usr/bin/env python3
"""Join one mode's constraints, written by the timer at each corner, into the macro's hand-off SDC."""

import argparse
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
VARIABLE = "olr_core_corner"

# comments put above the first command of each kind
COMMENTS = {
    "set_case_analysis": [
        "# test pins and the macros' self-test selects held in this mode",
    ],
    "set_multicycle_path": [
        "# A release of spi_cs_n or jtag_trst_n close to a falling edge cannot change the",
        "# transmit registers or tdo_q, which keep their reset values until a rising edge",
        "# has passed, so the release is timed against the next falling edge. The formal",
        "# proof make proof_reset_release holds this of the RTL.",
    ],
    "set_max_delay": [
        "# paths between the clocks pass a sync_2ff or a register that a synchronized",
        "# toggle qualifies, so they keep a bound and no hold check",
    ],
}


def commands(path):
    """The file's lines, with each command's continuation lines joined to it."""
    joined = []
    pending = ""
    for line in path.read_text().splitlines():
        if line.endswith("\\"):
            pending += line + "\n"
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        raise ValueError(f"{path} ends inside a command")
    return joined


def references(path, lines):
    """Each clock's reference pin, and the lines with the pin replaced by the clock's variable."""
    found = {}
    body = []
    for line in lines:
        pins = REFERENCE.findall(line)
        if pins:
            clocks = CLOCK.findall(line)
            if len(pins) != 1 or len(clocks) != 1:
                raise ValueError(f"{path}: a port delay without one clock and one reference pin: {line}")
            clock, pin = clocks[0], pins[0]
            if found.setdefault(clock, pin) != pin:
                raise ValueError(f"{path}: clock {clock} counts from {found[clock]} and from {pin}")
            line = REFERENCE.sub(f"-reference_pin [get_pins $olr_core_reference({clock})]", line)
        body.append(line)
    return found, body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="the mode's own SDC, named in the output")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SDC",
                        help="the timer's constraints at each corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    output = Path(args.output)
    try:
        corners = {}
        body = None
        first = None
        for entry in args.corner:
            name, _, file_name = entry.partition("=")
            path = Path(file_name)
            if not name or not file_name:
                raise ValueError(f"--corner {entry} is not NAME=SDC")
            found, lines = references(path, commands(path))
            if not found:
                raise ValueError(f"{path} holds no port delay with a reference pin")
            if body is None:
                body, first = lines, path
            elif lines != body:
                for number, (one, other) in enumerate(zip(body, lines), 1):
                    if one != other:
                        raise ValueError(f"{path} differs from {first} beyond the reference pins, "
                                         f"command {number}: {other!r} against {one!r}")
                raise ValueError(f"{path} and {first} hold {len(lines)} and {len(body)} commands")
            if corners and set(found) != set(next(iter(corners.values()))):
                raise ValueError(f"{path} gives references of the clocks {sorted(found)}")
            corners[name] = found
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    names = ", ".join(corners)
    text = [
        f"# hand-off constraints of olr_core in mode {args.mode}, written by make macro_handoff_sdc from",
        f"# {args.source} as the timer holds it in a session of the routed macro",
        "set_units -time ns -capacitance pF",
        "",
        "# Port delays count from the clock pin of the register nearest the mean clock",
        "# arrival. The sign-off times one corner at a time, and its register differs",
        f"# between corners, so {VARIABLE} ({names}) must be set before this file is read.",
        f"if {{![info exists ::{VARIABLE}]}} {{",
        f'  error "set {VARIABLE} to one of {names} before reading the constraints of olr_core"',
        "}",
        f"switch -- ${{::{VARIABLE}}} {{",
    ]
    for name, found in corners.items():
        text.append(f"  {name} {{")
        for clock, pin in found.items():
            text.append(f"    set olr_core_reference({clock}) {{{pin}}}")
        text.append("  }")
    text += [
        "  default {",
        f'    error "olr_core has no corner ${{::{VARIABLE}}}, only {names}"',
        "  }",
        "}",
        "",
    ]
    commented = set()
    for line in body:
        command = line.split(" ", 1)[0]
        if command in COMMENTS and command not in commented:
            text += COMMENTS[command]
            commented.add(command)
        text.append(line)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text) + "\n")
    print(f"{output}: {len(body)} commands, references at {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
