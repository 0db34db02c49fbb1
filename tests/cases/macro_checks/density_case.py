# Writes a 1 mm die with no seal ring, its outline on the die area layer and
# nothing on TopMetal2, whose Metal3 stripes are half a point over the kit's
# minimum density: the macro's density check must fail on Metal3 alone.
# Run as: klayout -zz -r tests/cases/macro_checks/density_case.py -rd output=FILE
#
# expect Metal3: a margin of 0.50 points, under 1.0
# expect TopMetal2 is not measured: the host fills it
# expect measure_density: 1 faults

import pya

DIE = 1000.0
PITCH = 10.0
DIE_AREA = (189, 4)
DENSITIES = {
    (1, 0): 40.0,
    (5, 0): 20.0,
    (8, 0): 45.0,
    (10, 0): 45.0,
    (30, 0): 35.5,
    (50, 0): 45.0,
    (67, 0): 45.0,
    (126, 0): 45.0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("olr_core")
top.shapes(layout.layer(*DIE_AREA)).insert(pya.DBox(0, 0, DIE, DIE))
for (layer, datatype), density in DENSITIES.items():
    shapes = top.shapes(layout.layer(layer, datatype))
    width = PITCH * density / 100.0
    for index in range(int(DIE / PITCH)):
        shapes.insert(pya.DBox(index * PITCH, 0, index * PITCH + width, DIE))
layout.write(output)  # noqa: F821
