#!/usr/bin/env python3
"""Splice the wiring of routed nets from one DEF into another."""

import argparse
import re
import sys


def sections(path):
    """Lines of the file, with the NETS section's entries by name."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if current is None:
            if not match:
                raise ValueError(f"{path}: unexpected line in NETS: {line.strip()}")
            current = match.group(1)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise ValueError(f"{path}: net {current} is not closed")
    return lines, start, end, entries, order


def connections(entry):
    """The pins of a net entry, up to its first option."""
    text = "".join(entry)
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wired(entry):
    return re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", "".join(entry)) is not None


def via_names(entry):
    names = set()
    for segment in re.split(r"\bNEW\b|\+\s+ROUTED\b", "".join(entry))[1:]:
        names.update(re.findall(r"\)\s+([A-Za-z_][\w\[\]$.]*)(?=\s|$)", segment))
    return names - {"RECT", "VIRTUAL", "MASK", "NEW"}


def defined_vias(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose other nets are kept as they are")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring")
    parser.add_argument("--nets", required=True, help="names of the nets to take, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("no nets to splice")

    base_lines, start, end, base, order = sections(args.base)
    routed_lines, _, _, routed, _ = sections(args.routed)
    # vias that only the routed file defines; the technology's own are in neither
    new_vias = defined_vias(routed_lines) - defined_vias(base_lines)

    faults = []
    for name in names:
        if name not in base:
            faults.append(f"{name} is not in {args.base}")
            continue
        if name not in routed:
            faults.append(f"{name} is not in {args.routed}")
            continue
        if connections(base[name]) != connections(routed[name]):
            faults.append(f"{name} has other pins in the two files")
        if not wired(routed[name]) and len(connections(routed[name])) > 1:
            faults.append(f"{name} has no wiring in {args.routed}")
        missing = via_names(routed[name]) & new_vias
        if missing:
            faults.append(f"{name} uses vias that {args.base} does not define: {' '.join(sorted(missing))}")
    if faults:
        print("\n".join(faults))
        sys.exit(f"{len(faults)} faults, nothing written")

    taken = set(names)
    with open(args.output, "w") as handle:
        handle.writelines(base_lines[:start + 1])
        for name in order:
            handle.writelines(routed[name] if name in taken else base[name])
        handle.writelines(base_lines[end:])
    print(f"spliced {len(names)} nets of {len(order)} into {args.output}")


if __name__ == "__main__":
    main()
