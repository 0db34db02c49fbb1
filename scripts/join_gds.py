# Add the fill layouts to the streamed design, cell by cell name, into one top cell.
# Run as: klayout -zz -r scripts/join_gds.py -rd base=FILE -rd extra="A B" -rd output=FILE

import sys

import pya

layout = pya.Layout()
layout.read(base)  # noqa: F821
name = layout.top_cell().name
for path in extra.split():  # noqa: F821
    layout.read(path)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != name:
    sys.exit(f"join_gds: top cells {[cell.name for cell in tops]}, not {name} alone")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
