#!/usr/bin/env python3
"""Hold TopMetal2 over the hard macro in the chip's GDS to the macro's host-metal timing.

Over the macro's outline the drawn TopMetal2 must be the straps and via
landings of the top's DEF, and the fill no denser than the raster that the
macro's late views were extracted with (integration notes, TopMetal2 over the
macro; flow/host_metal.tcl draws that raster).
"""

import argparse
import math
import sys
from pathlib import Path

import numpy

try:
    import klayout.db as db
except ImportError:
    import pya as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_hier_floorplan as floorplan  # noqa: E402
import flow_settings  # noqa: E402

TOP_METAL2 = 134
DRAWING = 0
FILL = 22

# the raster of flow/host_metal.tcl: shapes 5 to 10 um on a side, 3 um apart,
# 3 um from the straps, half a space from the macro's edge
FILL_MIN = 5.0
FILL_MAX = 10.0
FILL_SPACE = 3.0
FILL_STRAP_SPACE = 3.0
FILL_PITCH = FILL_MAX + FILL_SPACE

# A window of 100 um holds about eight periods of the raster, so one of the
# same raster at another phase differs by at most a row and a column of
# squares, and the window is short against the macro's wires that the fill
# loads. The reference is the raster's densest phase within half a period.
WINDOW = 100.0
WINDOW_STEP = 50.0


def raster(low, high, units, grid):
    """Starts and sizes (dbu) of the fill shapes in an interval, as flow/host_metal.tcl draws them."""
    length = (high - low) / units
    if length < FILL_MIN:
        return []
    count = int(math.ceil((length + FILL_SPACE) / (FILL_MAX + FILL_SPACE)))
    size = (length - (count - 1) * FILL_SPACE) / count
    if size < FILL_MIN:
        count -= 1
        size = FILL_MAX
    size = int(math.floor(size * units / grid)) * grid
    step = size + round(FILL_SPACE * units)
    return [(low + index * step, size) for index in range(count)]


def reference_raster(box, straps, units, grid):
    """Columns and rows (um) of the assumed fill over a macro box (um) with straps at the given y bands (um)."""
    die = [round(v * units) for v in box]
    edge = round(FILL_SPACE / 2.0 * units)
    clearance = round(FILL_STRAP_SPACE * units)
    bands = []
    low = die[1] + edge
    for y0, y1 in sorted((round(a * units), round(b * units)) for a, b in straps):
        if y0 - clearance > low:
            bands.append((low, y0 - clearance))
        low = max(low, y1 + clearance)
    if die[3] - edge > low:
        bands.append((low, die[3] - edge))
    columns = [(x / units, (x + size) / units) for x, size in raster(die[0] + edge, die[2] - edge, units, grid)]
    rows = [(y / units, (y + size) / units) for band in bands for y, size in raster(band[0], band[1], units, grid)]
    return columns, rows


def covered(intervals, low, high):
    starts = numpy.array([a for a, _ in intervals])
    ends = numpy.array([b for _, b in intervals])
    return float(numpy.clip(numpy.minimum(ends, high) - numpy.maximum(starts, low), 0.0, None).sum())


def densest(intervals, low, high, reach):
    """Largest length of the intervals in [low, high] moved by up to reach either way."""
    if not intervals:
        return 0.0
    ends = numpy.array([v for pair in intervals for v in pair])
    shifts = numpy.concatenate([ends - low, ends - high, [-reach, 0.0, reach]])
    shifts = shifts[(shifts >= -reach) & (shifts <= reach)]
    return max(covered(intervals, low + s, high + s) for s in shifts)


def windows(low, high):
    starts = []
    start = low
    while start + WINDOW < high - 1e-9:
        starts.append(start)
        start += WINDOW_STEP
    starts.append(max(low, high - WINDOW))
    return [(s, min(high, s + WINDOW)) for s in starts]


def region_of(boxes, dbu):
    region = db.Region()
    for b in boxes:
        region.insert(db.Box(round(b[0] / dbu), round(b[1] / dbu), round(b[2] / dbu), round(b[3] / dbu)))
    region.merge()
    return region


def describe(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def check(args):
    faults = []
    notes = []
    settings = flow_settings.load(args.settings)
    lef = floorplan.Lef()
    for path in [settings["tech_lef"], *settings["lef_files"].split(), *args.lef]:
        lef.read(path)
    design = floorplan.Def(args.design, lef)
    component = design.components.get(args.macro)
    if component is None or component["master"] not in lef.macros:
        raise floorplan.ReadError(f"the DEF has no placed macro {args.macro} with a LEF view")
    if component["orient"] != "N":
        raise floorplan.ReadError(f"macro {args.macro} is in {component['orient']}, not R0, and is not judged")
    box = floorplan.bbox(component, lef)
    checker = floorplan.Checker(design, lef, settings, args.macro,
                                {"offset": args.strap_offset, "pitch": args.strap_pitch, "width": args.strap_width})
    straps, _ = checker.check_straps(component)
    label = next((n for n in checker.notes if n.startswith("straps over the macro")), "")
    notes.append(label)
    shifted = "shifted" in label
    nominal = floorplan.expected_straps(box[3] - box[1], args.strap_offset, args.strap_pitch, args.strap_width, shifted)

    # the strap rules are the floorplan check's; the raster needs only the offset
    expected_count = sum(len(centres) for centres in nominal.values())
    if 2 * len(straps) < expected_count:
        raise floorplan.ReadError(f"only {len(straps)} of {expected_count} straps found in the DEF, "
                                  "so the raster's offset is unknown")
    bands = [(box[1] + c - args.strap_width / 2.0, box[1] + c + args.strap_width / 2.0)
             for centres in nominal.values() for c in centres]
    if lef.grid is None:
        raise floorplan.ReadError("the technology LEF gives no manufacturing grid")
    columns, rows = reference_raster(box, bands, design.units, round(lef.grid * design.units))

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.top_cells()
    if len(top) != 1:
        raise floorplan.ReadError(f"{args.gds} has {len(top)} top cells, not one")
    top = top[0]
    outline = db.Region(db.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu)))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2:
            region = db.Region(top.begin_shapes_rec(index)) & outline
            layers[info.datatype] = region
    notes.append(f"macro {args.macro} outline {describe(outline.bbox(), dbu)}")

    # drawn shapes against the DEF's straps and via landings
    expected = [s["box"] for s in design.shapes if s["layer"] == floorplan.STRAP_LAYER and s["special"]
                and floorplan.overlap(s["box"], box)]
    wanted = region_of(expected, dbu) & outline
    drawn = layers.get(DRAWING, db.Region()).merged()
    extra = drawn - wanted
    missing = wanted - drawn
    notes.append(f"TopMetal2 drawn over the macro: {drawn.area() * dbu * dbu:.1f} um2, "
                 f"the DEF's straps and via landings: {wanted.area() * dbu * dbu:.1f} um2")
    for name, region in (("drawn TopMetal2 over the macro that the DEF does not have", extra),
                         ("the DEF's straps missing from the GDS", missing)):
        if not region.is_empty():
            faults.append(f"{name}: {region.count()} shapes, {region.area() * dbu * dbu:.3f} um2, "
                          f"the first at {describe(list(region.each())[0].bbox(), dbu)}")
    for datatype, region in sorted(layers.items()):
        if datatype not in (DRAWING, FILL) and not region.is_empty():
            faults.append(f"TopMetal2 datatype {datatype} over the macro: {region.count()} shapes, "
                          f"the first at {describe(list(region.each())[0].bbox(), dbu)}")

    # fill density in windows, against the assumed raster at its densest phase
    fill = (layers.get(FILL, db.Region()) - drawn).merged()
    boxes = []
    others = db.Region()
    for polygon in fill.each():
        if polygon.is_box():
            b = polygon.bbox()
            boxes.append((b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu))
        else:
            others.insert(polygon)
    shapes = numpy.array(boxes) if boxes else numpy.zeros((0, 4))

    def fill_area(x0, y0, x1, y1):
        width = numpy.clip(numpy.minimum(shapes[:, 2], x1) - numpy.maximum(shapes[:, 0], x0), 0.0, None)
        height = numpy.clip(numpy.minimum(shapes[:, 3], y1) - numpy.maximum(shapes[:, 1], y0), 0.0, None)
        area = float((width * height).sum())
        if not others.is_empty():
            window = db.Region(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
            area += (others & window).area() * dbu * dbu
        return area

    reach = FILL_PITCH / 2.0
    x_reference = {w: densest(columns, *w, reach) for w in windows(box[0], box[2])}
    y_reference = {w: densest(rows, *w, reach) for w in windows(box[1], box[3])}
    worst = None
    over = 0
    checked = 0
    for xw, xr in x_reference.items():
        for yw, yr in y_reference.items():
            area = fill_area(xw[0], yw[0], xw[1], yw[1])
            reference = xr * yr
            window_area = (xw[1] - xw[0]) * (yw[1] - yw[0])
            checked += 1
            if worst is None or area - reference > worst[0]:
                worst = (area - reference, xw, yw, area, reference, window_area)
            if area > reference + 0.01:
                over += 1
                if over <= 5:
                    faults.append(f"fill of {100 * area / window_area:.1f}% in the window ({xw[0]:.3f}, {yw[0]:.3f}) to "
                                  f"({xw[1]:.3f}, {yw[1]:.3f}), over the raster's {100 * reference / window_area:.1f}%")
    if over > 5:
        faults.append(f"{over} of {checked} windows hold more fill than the raster")
    total = fill_area(*box)
    total_reference = densest(columns, box[0], box[2], reach) * densest(rows, box[1], box[3], reach)
    macro_area = (box[2] - box[0]) * (box[3] - box[1])
    strap_area = wanted.area() * dbu * dbu
    notes.append(f"fill over the macro: {fill.count()} shapes, {total:.1f} um2 ({100 * total / macro_area:.2f}%), "
                 f"the raster {total_reference:.1f} um2 ({100 * total_reference / macro_area:.2f}%)")
    notes.append(f"TopMetal2 with the straps: {100 * (total + strap_area) / macro_area:.2f}%, the raster's "
                 f"{100 * (total_reference + strap_area) / macro_area:.2f}%")
    if worst is not None:
        _, xw, yw, area, reference, window_area = worst
        notes.append(f"{checked} windows of {WINDOW:g} um stepped {WINDOW_STEP:g} um; the closest to its limit is "
                     f"({xw[0]:.3f}, {yw[0]:.3f}) with {100 * area / window_area:.1f}% against "
                     f"{100 * reference / window_area:.1f}%")
    if total > total_reference + 0.01:
        faults.append(f"fill over the whole macro {total:.1f} um2 is more than the raster's {total_reference:.1f} um2")
    return notes, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="design", required=True, help="the top's DEF with the macro and the straps")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", default="u_core")
    parser.add_argument("--strap-offset", type=float, default=30.0)
    parser.add_argument("--strap-pitch", type=float, default=120.0)
    parser.add_argument("--strap-width", type=float, default=10.0)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        notes, faults = check(args)
        lines = [f"layout {args.gds}", *(f"  {note}" for note in notes), *(f"FAIL: {fault}" for fault in faults),
                 "check_hier_top_metal: " + (f"{len(faults)} faults" if faults else "pass")]
        status = 1 if faults else 0
    except (floorplan.ReadError, RuntimeError, OSError, KeyError, ValueError) as error:
        lines = [f"layout {args.gds}", f"FAIL: check_hier_top_metal could not run: {error}"]
        status = 1
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
