#!/usr/bin/env python3
"""Write a layout for a case of the TopMetal2 check over the hard macro.

The layout is a copy of a GDS, or without one a small top drawn from the DEF
(its TopMetal2 supply shapes, and fill at the assumed raster over the macro),
with the fault that the case file names on its "fault" line: none,
denser_fill (a second raster, 10 um squares 2 um apart, over the macro) or
stray_shape (a 20 um square of drawn TopMetal2 between two straps).
"""

import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_hier_floorplan as floorplan  # noqa: E402
import check_hier_top_metal as top_metal  # noqa: E402
import flow_settings  # noqa: E402

FAULTS = ("none", "denser_fill", "stray_shape")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--case", required=True, help="case file with a line 'fault NAME'")
    parser.add_argument("--base", help="GDS to copy; without it a small top is drawn from the DEF")
    parser.add_argument("--macro", default="u_core")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    faults = [line.split()[1] for line in Path(args.case).read_text().splitlines()
              if line.startswith("fault ") and len(line.split()) == 2]
    if len(faults) != 1 or faults[0] not in FAULTS:
        sys.exit(f"{args.case}: needs exactly one line 'fault NAME' with NAME one of {', '.join(FAULTS)}")
    fault = faults[0]
    settings = flow_settings.load(args.settings)
    lef = floorplan.Lef()
    for path in [settings["tech_lef"], *settings["lef_files"].split(), *args.lef]:
        lef.read(path)
    design = floorplan.Def(args.design, lef)
    component = design.components[args.macro]
    box = floorplan.bbox(component, lef)

    layout = db.Layout()
    if args.base:
        layout.read(args.base)
        top = layout.top_cells()[0]
    else:
        layout.dbu = 1.0 / design.units
        top = layout.create_cell("olr_chip")
        macro = layout.create_cell(component["master"])
        top.insert(db.CellInstArray(macro.cell_index(), db.Trans(round(box[0] * design.units),
                                                                  round(box[1] * design.units))))
    dbu = layout.dbu
    drawing = layout.layer(top_metal.TOP_METAL2, top_metal.DRAWING)
    fill = layout.layer(top_metal.TOP_METAL2, top_metal.FILL)

    def insert(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))

    nominal = floorplan.expected_straps(box[3] - box[1], 30.0, 120.0, 10.0, False)
    bands = [(box[1] + c - 5.0, box[1] + c + 5.0) for centres in nominal.values() for c in centres]
    if not args.base:
        for shape in design.shapes:
            if shape["layer"] == floorplan.STRAP_LAYER and shape["special"]:
                insert(drawing, *shape["box"])
        columns, rows = top_metal.reference_raster(box, bands, design.units, round(lef.grid * design.units))
        for x0, x1 in columns:
            for y0, y1 in rows:
                insert(fill, x0, y0, x1, y1)

    if fault == "denser_fill":
        cell = layout.create_cell("denser_fill")
        for y0, y1 in [(box[1] + 1.5, bands[0][0] - 3.0)] + [
                (a[1] + 3.0, b[0] - 3.0) for a, b in zip(sorted(bands), sorted(bands)[1:])]:
            y = y0
            while y + 10.0 <= y1:
                x = box[0] + 1.5
                while x + 10.0 <= box[2] - 1.5:
                    cell.shapes(fill).insert(db.Box(round(x / dbu), round(y / dbu), round((x + 10) / dbu),
                                                    round((y + 10) / dbu)))
                    x += 12.0
                y += 12.0
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    elif fault == "stray_shape":
        centre_x = (box[0] + box[2]) / 2.0
        low = sorted(bands)[0][1]
        high = sorted(bands)[1][0]
        centre_y = (low + high) / 2.0
        insert(drawing, centre_x - 10.0, centre_y - 10.0, centre_x + 10.0, centre_y + 10.0)
    layout.write(args.output)
    print(f"{args.output}: {fault} over the macro {args.macro}")


if __name__ == "__main__":
    main()
