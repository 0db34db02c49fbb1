#!/usr/bin/env python3
"""Layers on which the wiring of the rerouted nets differs between two DEFs."""

import argparse
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def via_layers(name, generated):
    """Metal, cut and metal of a via, by its DEF definition or its LEF name."""
    if name in generated:
        return generated[name]
    match = re.match(r"(Via|TopVia)(\d)", name)
    if not match:
        raise ValueError(f"unknown via {name}")
    cut = match.group(1) + match.group(2)
    index = CUTS.index(cut)
    return [METALS[index], cut, METALS[index + 1]]


def read(path, names):
    with open(path) as handle:
        text = handle.read()
    generated = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for line in (vias.group(1).splitlines() if vias else []):
        match = re.match(r"\s*-\s+(\S+).*\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            generated[match.group(1)] = list(match.group(2, 3, 4))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    shapes = {}
    for entry in re.split(r"(?m)^\s*-\s+", nets)[1:]:
        name = entry.split()[0]
        if name not in names:
            continue
        by_layer = {}
        for segment in re.split(r"\bNEW\b|\+\s+ROUTED\b", entry)[1:]:
            layer = segment.split()[0]
            by_layer.setdefault(layer, []).append(" ".join(segment.split()))
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", segment):
                if via in ("RECT", "VIRTUAL", "MASK"):
                    continue
                for via_layer in via_layers(via, generated):
                    by_layer.setdefault(via_layer, []).append(f"{via} {segment.split()[0]}")
        shapes[name] = {layer: sorted(items) for layer, items in by_layer.items()}
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    before = read(args.before, names)
    after = read(args.after, names)
    missing = names - set(after)
    if missing:
        sys.exit(f"not in {args.after}: {' '.join(sorted(missing))}")

    changed = set()
    for name in names:
        old = before.get(name, {})
        new = after.get(name, {})
        for layer in set(old) | set(new):
            if old.get(layer) != new.get(layer):
                changed.add(layer)
    order = METALS + CUTS
    unknown = changed - set(order)
    if unknown:
        sys.exit(f"unknown layers: {' '.join(sorted(unknown))}")
    with open(args.output, "w") as handle:
        for layer in order:
            if layer in changed:
                handle.write(layer + "\n")
    kept = [layer for layer in order if layer not in changed]
    print(f"changed: {' '.join(layer for layer in order if layer in changed)}")
    print(f"kept: {' '.join(kept)}")


if __name__ == "__main__":
    main()
