# Writes a 1 mm die whose layers carry stripes at the densities given, for
# the density check's tests.
# Run as: klayout -zz -r tests/cases/density/make_case.py -rd output=FILE -rd metal2=45

import pya

DIE = 1000.0
PITCH = 10.0
DENSITIES = {
    (1, 0): 40.0,
    (5, 0): 20.0,
    (8, 0): 45.0,
    (10, 0): float(metal2),  # noqa: F821
    (30, 0): 45.0,
    (50, 0): 45.0,
    (67, 0): 45.0,
    (126, 0): 45.0,
    (134, 0): 45.0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("olr_chip")
top.shapes(layout.layer(39, 4)).insert(pya.DBox(0, 0, DIE, DIE))
for (layer, datatype), density in DENSITIES.items():
    shapes = top.shapes(layout.layer(layer, datatype))
    width = PITCH * density / 100.0
    for index in range(int(DIE / PITCH)):
        shapes.insert(pya.DBox(index * PITCH, 0, index * PITCH + width, DIE))
layout.write(output)  # noqa: F821
