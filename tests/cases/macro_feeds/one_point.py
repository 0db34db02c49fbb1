#!/usr/bin/env python3
"""Keep one feed point of each net, the lowest and leftmost, so that the whole
macro's current comes through one crossing."""
# expect FAIL  ir
# expect fail drop/VDD
# expect fail drop/VSS
# expect (at most 0.8)
# expect SIGNOFF FAIL

import argparse
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--feeds", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sources = tomllib.loads(Path(args.feeds).read_text())["power"]["sources"]
    lines = [f"# written by {Path(__file__).name} from {args.feeds}", "[power]"]
    for net, points in sources.items():
        layer, x, y = min(points, key=lambda point: (point[2], point[1]))
        lines.append(f'sources.{net} = [["{layer}", {x:.3f}, {y:.3f}]]')
        print(f"one_point: {net} fed at ({x:.3f}, {y:.3f}) alone, of {len(points)} points")
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
