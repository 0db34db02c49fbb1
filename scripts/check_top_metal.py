# Fails on any shape, of any datatype and in any cell, on the layers that a
# hard macro leaves to its host.
# Run as: klayout -zz -r scripts/check_top_metal.py -rd input=GDS -rd report=FILE

import sys
from pathlib import Path

import pya

LAYERS = {133: "TopVia2", 134: "TopMetal2"}
LISTED = 5

layout = pya.Layout()
layout.read(input)  # noqa: F821
tops = layout.top_cells()
lines = [f"layout {input}", f"top cells {' '.join(cell.name for cell in tops)}"]  # noqa: F821
faults = []
if len(tops) != 1:
    faults.append(f"{len(tops)} top cells, not one")

counts = {}
examples = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in LAYERS:
        continue
    for top in tops:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            key = (LAYERS[info.layer], info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + 1
            if len(examples) < LISTED:
                box = shapes.shape().bbox().transformed(shapes.trans())
                kind = "text" if shapes.shape().is_text() else "shape"
                examples.append(f"{kind} on {info.layer}/{info.datatype} in {shapes.cell().name} at "
                                f"( {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} )")
            shapes.next()

for number, name in sorted(LAYERS.items()):
    found = sum(count for (_, layer, _), count in counts.items() if layer == number)
    lines.append(f"{name} ({number}/*): {found} shapes")
for (name, layer, datatype), count in sorted(counts.items()):
    faults.append(f"{count} shapes on {name} ({layer}/{datatype})")
lines += [f"  {example}" for example in examples]
lines += [f"FAIL: {fault}" for fault in faults]
lines.append(f"check_top_metal: {'pass' if not faults else f'{len(faults)} faults'}")

Path(report).parent.mkdir(parents=True, exist_ok=True)  # noqa: F821
Path(report).write_text("\n".join(lines) + "\n")  # noqa: F821
print("\n".join(lines))
if faults:
    sys.exit(1)
