#!/usr/bin/env python3
"""Check that each macro's A_CLK and A_BIST_CLK hang on one leaf net of the clock tree."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flow_settings  # noqa: E402


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = flow_settings.load(args.settings, core_side=0)
    clock_pin = settings["macro_clock_pin"]
    bist_pin = settings["macro_bist_clock_pin"]
    buffer_pattern = settings["buffer_pattern"].replace("*", ".*")

    text = Path(args.def_file).read_text()
    masters = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    nets = {}
    drivers = {}
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        net = statement.split()[1]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]):
            nets[(instance, pin)] = net
            if pin == "X":
                drivers[net] = instance

    faults = []
    macros = sorted({instance for instance, pin in nets if pin in (clock_pin, bist_pin)})
    if not macros:
        faults.append(f"no instance has {clock_pin} or {bist_pin} on a net")
    for name in macros:
        first = nets.get((name, clock_pin))
        second = nets.get((name, bist_pin))
        if first is None or first != second:
            faults.append(f"{name}: {clock_pin} on {first}, {bist_pin} on {second}, not one net")
            continue
        driver = drivers.get(first)
        if driver is None or not re.fullmatch(buffer_pattern, masters.get(driver, "")):
            faults.append(f"{name}: clock net {first} is driven by {driver}, not by a buffer of the tree")

    print(f"{len(macros)} macros with {clock_pin} and {bist_pin} checked")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"check_macro_clocks: {len(faults)} faults")
    print("check_macro_clocks: pass")


if __name__ == "__main__":
    main()
