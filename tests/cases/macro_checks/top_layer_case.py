"""Copy a routed DEF with one TopMetal1 segment added to its first routed signal net, 100 um long in the
west column, far outside the corridor above the north pins."""
# expect lies outside the corridor
# expect TopMetal1 wire (200.000, 500.000) to (200.000, 600.000), 100.000 um
# expect check_top_layer: 1 faults

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = Path(args.def_file).read_text()
start = text.index("\nNETS ")
match = re.compile(r"\+ USE SIGNAL\s*\n\s*\+ ROUTED (\S+)", re.M).search(text, start)
if match is None:
    raise SystemExit(f"{args.def_file} has no routed signal net")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
segment = f"+ ROUTED TopMetal1 ( {200 * units} {500 * units} ) ( * {600 * units} )\n      NEW {match.group(1)}"
Path(args.output).write_text(text[:match.start()] + "+ USE SIGNAL\n      " + segment + text[match.end():])
