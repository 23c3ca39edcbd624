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
inner_x = [x / units for x, _ in points if 0 < x / units < width]
inner_y = [y / units for _, y in points if 0 < y / units < height]
rectangle = len(points) in (2, 4) and not inner_x and not inner_y and min(points) == (0, 0)
if rectangle:
    print(f"check_gds: die {width:g} x {height:g} um, a rectangle")
elif len(points) == 6 and inner_x and inner_y:
    notch_x = min(inner_x)
    notch_y = min(inner_y)
    print(f"check_gds: die {width:g} x {height:g} um, notch from ({notch_x:g}, {notch_y:g})")
else:
    print(f"check_gds: FAIL the DEF's DIEAREA is neither an L nor a rectangle from the origin: {points}")
    sys.exit(1)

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
if len(points) == 2:
    die = pya.DPolygon(pya.DBox(0, 0, width, height))
else:
    die = pya.DPolygon([pya.DPoint(x / units, y / units) for x, y in points])
report(len(outlines) == 1 and outlines[0] == die, f"outline on 235/0 {' '.join(str(p) for p in outlines)}")

# Look for shapes in the notch, or outside a rectangular die
# A shape may end on the notch's edges, or on the die's, but not reach past them. The query finds shapes
# by their bounding boxes, so each is cut against the area it must keep out of. Around a rectangle that
# area is the frame between the die and the stream's bounding box, searched as four strips.
if rectangle:
    frame = box.enlarged(tolerance, tolerance)
    die_box = pya.DBox(0, 0, width, height).enlarged(tolerance, tolerance)
    strips = [pya.DBox(frame.left, frame.bottom, frame.right, die_box.bottom),
              pya.DBox(frame.left, die_box.top, frame.right, frame.top),
              pya.DBox(frame.left, die_box.bottom, die_box.left, die_box.top),
              pya.DBox(die_box.right, die_box.bottom, frame.right, die_box.top)]
    searched = [strip.to_itype(layout.dbu) for strip in strips if strip.width() > 0 and strip.height() > 0]
    keep_out = pya.Region(frame.to_itype(layout.dbu)) - pya.Region(die_box.to_itype(layout.dbu))
    place = "outside the die"
else:
    searched = [pya.DBox(notch_x, notch_y, width, height).enlarged(-tolerance, -tolerance).to_itype(layout.dbu)]
    keep_out = pya.Region(searched[0])
    place = "inside the notch"
inside = 0
seen = set()
for layer in layout.layer_indexes():
    for area in searched:
        shapes = top.begin_shapes_rec_overlapping(layer, area)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None and not (pya.Region(polygon.transformed(shapes.trans())) & keep_out).is_empty():
                where = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                if (layer, str(where)) not in seen:
                    inside += 1
                    if inside <= 5:
                        print(f"check_gds: shape on {layout.get_info(layer)} at {where} reaches "
                              f"{'beyond the die' if rectangle else 'into the notch'}")
                # A shape across a corner of the frame lies in two strips and is counted once.
                if rectangle:
                    seen.add((layer, str(where)))
            shapes.next()
report(inside == 0, f"{inside} shapes {place}")

# Count drawn cells and black boxes
# The platform ships no drawing of its fakeram macros, so the merge leaves them as empty cells.
srams = sorted(cell.name for cell in called if cell.name.startswith("fakeram"))
empty = sorted(cell.name for cell in called if cell.is_empty() and not cell.name.startswith("fakeram"))
drawn = [cell for cell in called if not cell.is_empty() and not cell.name.startswith(("fakeram", "VIA"))]
report(len(srams) == 4, f"SRAM cells {' '.join(srams)}, each empty: {all(layout.cell(name).is_empty() for name in srams)}")
report(not empty, f"{len(drawn)} drawn standard cells, {len(empty)} other empty cells {' '.join(empty[:5])}")

sys.exit(1 if failures else 0)
