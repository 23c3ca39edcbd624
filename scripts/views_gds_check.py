# Lovell-PCC hand-off stream check

import os
import re
import sys

import pya

failures = 0


def report(ok, text):
    global failures
    print(f"check_gds: {'PASS' if ok else 'FAIL'} {text}", flush=True)
    if not ok:
        failures += 1


# Read the die outline from the DEF
points = units = None
with open(os.environ["VIEWS_DEF"]) as handle:
    for line in handle:
        if line.startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if points and units:
            break
if not points or not units:
    print("check_gds: FAIL no DIEAREA in the DEF")
    sys.exit(1)
width = max(x for x, _ in points) / units
height = max(y for _, y in points) / units
notch_x = min(x for x, _ in points if 0 < x < max(x for x, _ in points)) / units
notch_y = min(y for _, y in points if 0 < y < max(y for _, y in points)) / units
print(f"check_gds: die {width:g} x {height:g} um, notch from ({notch_x:g}, {notch_y:g})")

# Read the stream
layout = pya.Layout()
layout.read(os.environ["VIEWS_GDS"])
tops = layout.top_cells()
report(len(tops) == 1 and tops[0].name == "pcc", f"top cell {' '.join(cell.name for cell in tops)}")
top = tops[0]
called = [layout.cell(index) for index in top.called_cells()]
report(len(called) > 0, f"{len(called)} cells below the top, {layout.cells()} in all")

# Compare the bounding box with the die
box = top.dbbox()
expected = pya.DBox(0, 0, width, height)
tolerance = layout.dbu
same = all(abs(a - b) <= tolerance for a, b in
           [(box.left, 0), (box.bottom, 0), (box.right, width), (box.top, height)])
report(same, f"bounding box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} against the die {expected}")

# Compare the die outline with the DEF
# The merge draws the DEF's DIEAREA on 235/0.
outline_layer = layout.find_layer(235, 0)
outlines = [shape.dpolygon for shape in top.shapes(outline_layer).each()] if outline_layer is not None else []
die = pya.DPolygon([pya.DPoint(x / units, y / units) for x, y in points])
report(len(outlines) == 1 and outlines[0] == die, f"outline on 235/0 {' '.join(str(p) for p in outlines)}")

# Look for shapes in the notch
# A shape may end on the notch's edges but not reach inside. The query finds shapes by their bounding
# boxes, so each is cut against the notch.
notch_box = pya.DBox(notch_x, notch_y, width, height).enlarged(-tolerance, -tolerance).to_itype(layout.dbu)
notch = pya.Region(notch_box)
inside = 0
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec_overlapping(layer, notch_box)
    while not shapes.at_end():
        polygon = shapes.shape().polygon
        if polygon is not None and not (pya.Region(polygon.transformed(shapes.trans())) & notch).is_empty():
            inside += 1
            if inside <= 5:
                where = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                print(f"check_gds: shape on {layout.get_info(layer)} at {where} reaches into the notch")
        shapes.next()
report(inside == 0, f"{inside} shapes inside the notch")

# Count drawn cells and black boxes
# The platform ships no drawing of its fakeram macros, so the merge leaves them as empty cells.
srams = sorted(cell.name for cell in called if cell.name.startswith("fakeram"))
empty = sorted(cell.name for cell in called if cell.is_empty() and not cell.name.startswith("fakeram"))
drawn = [cell for cell in called if not cell.is_empty() and not cell.name.startswith(("fakeram", "VIA"))]
report(len(srams) == 4, f"SRAM cells {' '.join(srams)}, each empty: {all(layout.cell(name).is_empty() for name in srams)}")
report(not empty, f"{len(drawn)} drawn standard cells, {len(empty)} other empty cells {' '.join(empty[:5])}")

sys.exit(1 if failures else 0)
