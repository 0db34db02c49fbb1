# Density of each filled layer over the die and over 800 um windows at a
# 400 um step, with the windows that the kit's density rules add along the
# top and right edges, and the margin to each rule's limit; fails where a
# margin is under the one given.
# Run as: klayout -zz -r scripts/measure_density.py -rd input=GDS -rd report=FILE
#   -rd rules=JSON -rd margin=1.0 -rd threads=8
# A layout without a seal ring is measured within another boundary layer
# (-rd boundary=189/4, the die area), and a layer that another design fills
# is left out by -rd left_out=LAYER -rd reason=TEXT, which the report states.

import json
import sys
from pathlib import Path

import pya

WINDOW = 800.0
STEP = 400.0

# layer, drawn and fill layers, slit layer, global limits and window limits
# as named in the kit's rule values
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], None, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3")),
    ("GatPoly", [(5, 0), (5, 22)], None, ("GFil_g", None), (None, None)),
    ("Metal1", [(8, 0), (8, 22)], (8, 24), ("M1_j", "M1_k"), ("MFil_h", "MFil_k")),
    ("Metal2", [(10, 0), (10, 22)], (10, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal3", [(30, 0), (30, 22)], (30, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal4", [(50, 0), (50, 22)], (50, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal5", [(67, 0), (67, 22)], (67, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("TopMetal1", [(126, 0), (126, 22)], (126, 24), ("TM1_c", "TM1_d"), (None, None)),
    ("TopMetal2", [(134, 0), (134, 22)], (134, 24), ("TM2_c", "TM2_d"), (None, None)),
]
SEAL_BOUNDARY = "39/4"

limits = json.loads(Path(rules).read_text())["drc_rules"]  # noqa: F821
least_margin = float(margin)  # noqa: F821
boundary_layer = globals().get("boundary", SEAL_BOUNDARY)
left_out_layers = globals().get("left_out", "").split()
left_out_reason = globals().get("reason", "")
unknown = [name for name in left_out_layers if name not in [layer[0] for layer in LAYERS]]
if unknown:
    sys.exit(f"measure_density: no layer {unknown[0]} to leave out")
if left_out_layers and not left_out_reason:
    sys.exit("measure_density: a layer left out needs a reason")
LAYERS = [layer for layer in LAYERS if layer[0] not in left_out_layers]

layout = pya.Layout()
layout.read(input)  # noqa: F821
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"measure_density: {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu

seal = layout.find_layer(*(int(number) for number in boundary_layer.split("/")))
if seal is None:
    sys.exit(f"measure_density: no boundary on layer {boundary_layer} in the layout")
chip = pya.Region(top.begin_shapes_rec(seal)).merged()
if chip.is_empty():
    sys.exit(f"measure_density: the boundary on layer {boundary_layer} is empty")
box = chip.bbox()
width = box.width() * dbu
height = box.height() * dbu


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value


# tiles of one step from the chip's corner, and from the offsets that put a
# tile edge where the edge windows begin
offset_x = (width - WINDOW) % STEP
offset_y = (height - WINDOW) % STEP
count_x = int(-(-width // STEP)) + 1
count_y = int(-(-height // STEP)) + 1
tiles = {}
for shift in {(0.0, 0.0), (offset_x, 0.0), (0.0, offset_y), (offset_x, offset_y)}:
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = int(threads)  # noqa: F821
    processor.tile_size(STEP, STEP)
    processor.tile_origin(box.left * dbu + shift[0], box.bottom * dbu + shift[1])
    processor.tiles(count_x, count_y)
    processor.input("chip", chip)
    receivers = {}
    for name, sources, slit, _, _ in LAYERS:
        parts = []
        for number, (layer, datatype) in enumerate(sources):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                processor.input(f"{name}{number}", top.begin_shapes_rec(index))
                parts.append(f"{name}{number}")
        shapes = " + ".join(parts) if parts else "Region.new"
        if slit is not None and layout.find_layer(*slit) is not None:
            processor.input(f"{name}_slit", top.begin_shapes_rec(layout.find_layer(*slit)))
            shapes = f"(({shapes}) - {name}_slit)"
        receivers[name] = Areas()
        processor.output(name, receivers[name])
        processor.queue(f"_output({name}, (({shapes}) & chip).area(_tile.bbox))")
    receivers["chip"] = Areas()
    processor.output("chip_area", receivers["chip"])
    processor.queue("_output(chip_area, chip.area(_tile.bbox))")
    processor.execute("density")
    tiles[shift] = {name: receiver.values for name, receiver in receivers.items()}


def starts(size, offset):
    regular = [index * STEP for index in range(int((size - WINDOW) // STEP) + 1)]
    edge = size - WINDOW
    return regular + ([edge] if edge > regular[-1] + 1e-6 else [])


def window_area(layer, x, y):
    shift = (x % STEP, y % STEP)
    shift = (offset_x if shift[0] > 1e-6 else 0.0, offset_y if shift[1] > 1e-6 else 0.0)
    ix = int(round((x - shift[0]) / STEP))
    iy = int(round((y - shift[1]) / STEP))
    values = tiles[shift][layer]
    return sum(values[(ix + dx, iy + dy)] for dx in (0, 1) for dy in (0, 1))


def limit(name):
    return None if name is None else 100.0 * float(limits[name])


windows = [(x, y) for x in starts(width, offset_x) for y in starts(height, offset_y)]
chip_area = sum(tiles[(0.0, 0.0)]["chip"].values())
lines = [f"layout {input}",  # noqa: F821
         f"die {width:.2f} x {height:.2f} um, {len(windows)} windows of {WINDOW:.0f} um at {STEP:.0f} um"]
if boundary_layer != SEAL_BOUNDARY:
    lines.append(f"die within the boundary on layer {boundary_layer}")
lines += [f"{name} is not measured: {left_out_reason}" for name in left_out_layers]
lines += ["",
         f"{'layer':<10} {'global %':>9} {'limits':>9} {'margin':>7} {'window min %':>13} "
         f"{'window max %':>13} {'limits':>9} {'margin':>7}"]
faults = []
for name, _, _, global_rules, window_rules in LAYERS:
    density = 100.0 * sum(tiles[(0.0, 0.0)][name].values()) / chip_area
    densities = [100.0 * window_area(name, x, y) / window_area("chip", x, y) for x, y in windows]
    low, high = limit(global_rules[0]), limit(global_rules[1])
    window_low, window_high = limit(window_rules[0]), limit(window_rules[1])
    margins = [density - low] + ([high - density] if high is not None else [])
    window_margins = []
    if window_low is not None:
        window_margins += [min(densities) - window_low, window_high - max(densities)]
    global_text = f"{low:.0f}-{high:.0f}" if high is not None else f"{low:.0f}+"
    window_text = f"{window_low:.0f}-{window_high:.0f}" if window_low is not None else "none"
    window_margin = f"{min(window_margins):7.2f}" if window_margins else ""
    lines.append(f"{name:<10} {density:9.2f} {global_text:>9} {min(margins):7.2f} {min(densities):13.2f} "
                 f"{max(densities):13.2f} {window_text:>9} {window_margin:>7}")
    for value in margins + window_margins:
        if value < least_margin:
            faults.append(f"{name}: a margin of {value:.2f} points, under {least_margin:.1f}")

lines.append("")
lines += [f"FAIL: {fault}" for fault in faults]
lines.append(f"measure_density: {'pass' if not faults else f'{len(faults)} faults'}")
Path(report).parent.mkdir(parents=True, exist_ok=True)  # noqa: F821
Path(report).write_text("\n".join(lines) + "\n")  # noqa: F821
print("\n".join(lines))
if faults:
    sys.exit(1)
