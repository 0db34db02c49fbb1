# Writes a copy of a layout with the shapes that a case lists, one a line:
#   box LAYER DATATYPE CELL         a 1 um square at the centre of CELL
#   text LAYER DATATYPE CELL TEXT   a label at the centre of CELL
# Lines that begin with # are skipped.
# Run as: klayout -zz -r tests/cases/macro_checks/plant_shapes.py -rd input=GDS -rd case=FILE -rd output=GDS

import sys
from pathlib import Path

import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821
planted = 0
for number, line in enumerate(Path(case).read_text().splitlines(), 1):  # noqa: F821
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] not in ("box", "text") or len(words) != (4 if words[0] == "box" else 5):
        sys.exit(f"plant_shapes: {case}:{number} cannot be read")  # noqa: F821
    cell = layout.cell(words[3])
    if cell is None:
        sys.exit(f"plant_shapes: no cell {words[3]} in {input}")  # noqa: F821
    shapes = cell.shapes(layout.layer(int(words[1]), int(words[2])))
    centre = cell.dbbox().center()
    if words[0] == "box":
        shapes.insert(pya.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5))
    else:
        shapes.insert(pya.DText(words[4], centre.x, centre.y))
    planted += 1
if planted == 0:
    sys.exit(f"plant_shapes: {case} plants nothing")  # noqa: F821
layout.write(output)  # noqa: F821
