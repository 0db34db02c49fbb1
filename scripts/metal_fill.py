# Fill shapes for the density rules, on the fill datatype. The output holds the
# top cell with the fill alone, for the layers named, so that layers can run apart.
# Run as: klayout -zz -r scripts/metal_fill.py -rd input=FILE -rd output=FILE
#   -rd design_def=FILE -rd settings=flow/settings.tcl -rd layers="Metal1 Activ"

import fnmatch
import re
import sys
import time
from pathlib import Path

import pya

sys.path.insert(0, str(Path(settings).resolve().parent.parent / "scripts"))  # noqa: F821
import flow_settings  # noqa: E402

FILL_DATATYPE = 22

# layer, GDS number, fill width and height, pitch in x and y, space to drawn shapes (um);
# fill is at most 5 um wide on Metal1 to Metal5 and 10 um on the top metals, and
# keeps 0.42 um (3 um on the top metals) from drawn metal
LAYERS = {
    "Metal2": (10, 5.0, 5.0, 5.5, 5.5, 0.5),
    "Metal3": (30, 5.0, 2.0, 6.2, 3.2, 1.0),
    "Metal4": (50, 5.0, 2.0, 6.2, 3.2, 1.0),
    "Metal5": (67, 5.0, 2.0, 6.2, 3.2, 1.0),
    "TopMetal1": (126, 5.0, 10.0, 8.0, 13.0, 3.0),
    "TopMetal2": (134, 5.0, 10.0, 8.0, 13.0, 3.0),
}
# Metal2 carries most of the cells' own routes, so a second pass of small
# squares fills the gaps that the large ones leave between them
SMALL_FILL = {"Metal2": (2.0, 2.0, 2.5, 2.5)}
# Metal1 fill runs in strips between the rails of the rows, one strip a row
METAL1 = 8
METAL1_STRIP = (5.0, 2.4, 6.0)
METAL1_SPACE = 0.45
RAIL_HALF_WIDTH = 0.22
# the SRAMs draw Metal1 to Metal4 inside their outlines
MACRO_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}
# Activ and GatPoly fill are held apart from drawn Activ and GatPoly and from
# the cells' wells. Each tile is an Activ strip with a GatPoly strip along it
# that ends 0.2 um beyond it at both ends (the filler end cap rule asks for
# 0.18), so that the two layers reach their densities together. Long tiles go
# first, short ones into what is left. Tiles: Activ width and length, GatPoly
# width, pitch in x and y (um); the GatPoly strips of one column stand 0.8 um
# apart, the filler space rule.
ACTIV, GATPOLY = 1, 5
FRONT_END_TILES = [(5.0, 18.8, 3.8, 5.5, 20.0), (5.0, 4.3, 3.8, 5.5, 5.5)]
END_CAP = 0.2
GATPOLY_FILL_SPACE = 0.8
FRONT_END_SPACE = 1.1

chosen = layers.split()  # noqa: F821
known = ["Metal1", *LAYERS, "Activ"]
if not chosen or any(name not in known for name in chosen):
    sys.exit(f"metal_fill: layers must be among {' '.join(known)}")
started = time.time()

values = flow_settings.load(settings, core_side=0)  # noqa: F821
# the fill stays inside the pad ring (bond pads, seal ring clearance and
# pads), or a macro's own edge margin
if "fill_edge_margin" in values:
    ring = flow_settings.number(values, "fill_edge_margin")
else:
    ring = flow_settings.number(values, "pad_outer_margin") + flow_settings.number(values, "pad_height")
rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", Path(design_def).read_text(), re.M)  # noqa: F821
if len(rows) < 2:
    sys.exit(f"metal_fill: {design_def} holds fewer than two rows")  # noqa: F821
row_origin = int(rows[0]) / 1000.0
row_pitch = (int(rows[1]) - int(rows[0])) / 1000.0

layout = pya.Layout()
layout.read(input)  # noqa: F821
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"metal_fill: {len(tops)} top cells, not one")
top = tops[0]

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)


def um(value):
    return int(round(value / layout.dbu))


area = pya.Region(top.bbox().enlarged(-um(ring), -um(ring)))

filler_pattern = flow_settings.words(values, "fill_pattern")[0]
# a hard macro carries its own fill on every layer but those left open to the top
block_patterns = flow_settings.words(values, "fill_block_pattern") if values.get("fill_block_pattern") else []
block_open_layers = flow_settings.words(values, "fill_block_open_layers") if values.get("fill_block_open_layers") else []
# a top over a hard macro names its fill cells apart from the macro's own
fill_prefix = values.get("fill_cell_prefix") or "fill_"
outlines = pya.Region()
cell_outlines = pya.Region()
macros = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    name = layout.cell(instance.cell_index).name
    outlines.insert(box)
    if not fnmatch.fnmatch(name, filler_pattern):
        cell_outlines.insert(box)
    if name.startswith("RM_IHPSG13"):
        macros.insert(box)
    if any(fnmatch.fnmatch(name, pattern) for pattern in block_patterns):
        blocks.insert(box)
outlines.merge()
cell_outlines.merge()
macros.merge()
blocks.merge()
if block_patterns and blocks.is_empty():
    sys.exit(f"metal_fill: no instance of {' '.join(block_patterns)}")


def drawn(number, inside_macros=True, inside_blocks=True):
    shapes = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes_below = top.begin_shapes_rec(index)
            if not inside_macros:
                shapes_below.unselect_cells("RM_IHPSG13*")
            if not inside_blocks:
                for pattern in block_patterns:
                    shapes_below.unselect_cells(pattern)
            shapes.insert(shapes_below)
    return shapes.merged()


def top_level(number):
    shapes = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(top.shapes(index))
    return shapes


def fill(name, number, free, width, height, pitch_x, pitch_y, origin=None):
    cell = result.create_cell(f"{fill_prefix}{name}")
    shape = pya.Box(0, 0, um(width), um(height))
    cell.shapes(result.layer(number, FILL_DATATYPE)).insert(shape)
    result_top.fill_region(free, cell.cell_index(), shape, pya.Vector(um(pitch_x), 0),
                           pya.Vector(0, um(pitch_y)), origin, None, pya.Vector(), None, pya.Box())
    count = sum(instance.cell_inst.size() for instance in result_top.each_inst()
                if instance.cell_index == cell.cell_index())
    print(f"metal_fill: {name} {count} shapes after {time.time() - started:.0f} s")


if "Metal1" in chosen:
    # no strip fits between the rails beside a cell, so the cell outlines stand
    # for the cells' own Metal1, which is far quicker than their shapes; the
    # filler cells draw only the rails there, so the strips run over them
    blocked = (cell_outlines + top_level(METAL1)).sized(um(METAL1_SPACE)) + macros.sized(um(METAL1_SPACE))
    width, height, pitch_x = METAL1_STRIP
    row_bottom = row_origin + RAIL_HALF_WIDTH + METAL1_SPACE
    origin = pya.Point(area.bbox().left, um(row_bottom))
    fill("Metal1", METAL1, area - blocked, width, height, pitch_x, row_pitch, origin)

# a layout may set a closer raster for a layer whose density runs short
pitches = flow_settings.words(values, "fill_pitch") if values.get("fill_pitch") else []
pitch_override = {pitches[index]: (float(pitches[index + 1]), float(pitches[index + 2]))
                  for index in range(0, len(pitches), 3)}
for name, (number, width, height, pitch_x, pitch_y, distance) in LAYERS.items():
    if name not in chosen:
        continue
    pitch_x, pitch_y = pitch_override.get(name, (pitch_x, pitch_y))
    # the outlines of the macros, and of the blocks where they keep the
    # layer, cover the metal drawn inside them
    inside_blocks = name in block_open_layers
    if name in MACRO_METALS:
        blocked = drawn(number, inside_macros=False, inside_blocks=inside_blocks).sized(um(distance)) + macros.sized(um(distance))
    else:
        blocked = drawn(number, inside_blocks=inside_blocks).sized(um(distance))
    if not inside_blocks:
        blocked += blocks.sized(um(distance))
    # One raster for the whole layer. Left to choose an origin for each free
    # polygon, the fill put squares of polygons that meet at a corner closer
    # than the filler space rule (31 markers of M2Fil.b to TM2Fil.b on the
    # release 1.1 layout).
    origin = area.bbox().p1
    fill(name, number, area - blocked, width, height, pitch_x, pitch_y, origin)
    if name in SMALL_FILL:
        placed = pya.Region(result_top.begin_shapes_rec(result.layer(number, FILL_DATATYPE)))
        free = area - blocked - placed.sized(um(distance))
        fill(f"{name}_small", number, free, *SMALL_FILL[name], origin)

def front_end_fill(index, free, activ_width, activ_length, gatpoly_width, pitch_x, pitch_y, origin):
    cell = result.create_cell(f"{fill_prefix}front_end_{index}")
    cell.shapes(result.layer(ACTIV, FILL_DATATYPE)).insert(
        pya.Box(0, um(END_CAP), um(activ_width), um(END_CAP + activ_length)))
    cell.shapes(result.layer(GATPOLY, FILL_DATATYPE)).insert(
        pya.Box(um((activ_width - gatpoly_width) / 2), 0, um((activ_width + gatpoly_width) / 2),
                um(activ_length + 2 * END_CAP)))
    footprint = pya.Box(0, 0, um(activ_width), um(activ_length + 2 * END_CAP))
    result_top.fill_region(free, cell.cell_index(), footprint, pya.Vector(um(pitch_x), 0),
                           pya.Vector(0, um(pitch_y)), origin, None, pya.Vector(), None, pya.Box())
    count = sum(instance.cell_inst.size() for instance in result_top.each_inst()
                if instance.cell_index == cell.cell_index())
    print(f"metal_fill: Activ and GatPoly tiles of {activ_length} um: {count} after {time.time() - started:.0f} s")


if "Activ" in chosen:
    # front end fill only where no cell stands, on one raster
    free = area - outlines.sized(um(FRONT_END_SPACE))
    origin = area.bbox().p1
    for index, tile in enumerate(FRONT_END_TILES):
        front_end_fill(index, free, *tile, origin)
        placed = pya.Region(result_top.begin_shapes_rec(result.layer(ACTIV, FILL_DATATYPE))) + \
            pya.Region(result_top.begin_shapes_rec(result.layer(GATPOLY, FILL_DATATYPE)))
        free = free - placed.sized(um(GATPOLY_FILL_SPACE))

result.write(output)  # noqa: F821
