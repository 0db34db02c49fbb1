#!/usr/bin/env python3
"""Write two one-gate layouts for the strict antenna check. The gate's poly
reaches a Metal1 plate through a contact, with no diode: in over_ratio.gds the
plate is 100 x 100 um (a ratio of 50,000, which must fail), in
within_allowance.gds 6 x 7 um (a ratio of 210, over the limit of 200 but
within the 220 that may stand, which must pass).

Run as: klayout -zz -r tests/cases/antenna/make_case.py

# expect markers over 220, or of a rule without that allowance: 7
# expect antenna_report: fail
"""

from pathlib import Path

import pya

ACTIV, GATPOLY, CONT, METAL1 = 1, 5, 6, 8


def write(name, plate_width, plate_height):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("olr_chip")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))

    # gate of 0.2 x 1.0 um
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.2, 1.1, 1.6)
    box(GATPOLY, 0.8, 1.2, 1.2, 1.6)
    box(CONT, 0.92, 1.32, 1.08, 1.48)
    box(METAL1, 0.8, 1.25, 0.8 + plate_width, 1.25 + plate_height)
    layout.write(str(Path(__file__).resolve().parent / name))


write("over_ratio.gds", 100.0, 100.0)
write("within_allowance.gds", 6.0, 7.0)
