# Notch edges of the final GDS
#
# Run in KLayout (klayout -zz -r): NOTCH_GDS names the stream, NOTCH_DEF the DEF it was made from.
# With NOTCH_PLANT set, the script writes a copy of the stream with one M4 shape across the notch edge to
# that path and stops, so that the check can be seen to fail on it.

import os
import re
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
CUTS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
PIN_DATATYPE = 251
OUTLINE_LAYER = (235, 0)

# Largest spacing in um that the technology view gives a shape of minimum width on each layer, end-to-end
# and corner spacing included
SPACING_UM = {
    "M1": 0.018, "M2": 0.031, "M3": 0.031, "M4": 0.04, "M5": 0.04, "M6": 0.04, "M7": 0.04, "M8": 0.04, "M9": 0.04,
    "V1": 0.018, "V2": 0.018, "V3": 0.034, "V4": 0.034, "V5": 0.034, "V6": 0.034, "V7": 0.046, "V8": 0.057,
}

failures = []


def verdict(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} notch {name}: {text}", flush=True)
    if not ok:
        failures.append(name)


def def_outline(path):
    units = None
    points = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
    if units is None or not points:
        sys.exit(f"notch: no UNITS or DIEAREA in {path}")
    return [(x / units, y / units) for x, y in points]


# Read the stream and the outline
gds_path = os.environ["NOTCH_GDS"]
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
print(f"notch: read {gds_path}, top cell {top.name}", flush=True)

points = def_outline(os.environ["NOTCH_DEF"])
outline = db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points])
width = max(x for x, _ in points)
height = max(y for _, y in points)
inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
if len(points) != 6 or len(inner) != 1:
    sys.exit(f"notch: the DEF outline is not an L with one notch: {points}")
notch_x, notch_y = inner[0]
die = db.Region(outline)
notch = db.Region(db.Box(round(notch_x / dbu), round(notch_y / dbu), round(width / dbu), round(height / dbu)))

# Plant a shape across the notch edge in a copy
plant = os.environ.get("NOTCH_PLANT")
if plant:
    layer = layout.layer(METALS["M4"], 0)
    x = round(notch_x / dbu)
    y = round((notch_y + 10.0) / dbu)
    top.shapes(layer).insert(db.Box(x - round(0.2 / dbu), y, x + round(0.2 / dbu), y + round(0.024 / dbu)))
    layout.write(plant)
    print(f"notch: wrote {plant} with an M4 shape across the notch edge at ({notch_x}, {notch_y + 10.0})")
    sys.exit(0)

# Compare the stream's outline with the DEF's
outline_shapes = db.Region(top.begin_shapes_rec(layout.layer(*OUTLINE_LAYER)))
difference = (outline_shapes ^ die).area() * dbu * dbu
verdict("outline", outline_shapes.count() > 0 and difference == 0,
        f"outline layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]} differs from the DEF's L by {difference:.4f} um2")

# Measure every metal and cut layer against the notch
# A band of the layer's spacing inside the L along the notch edges may hold only the pins' own shapes.
for name, number in {**METALS, **CUTS}.items():
    band = notch.sized(round(SPACING_UM[name] / dbu)) & die
    shapes = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    shapes.merge()
    pins = db.Region(top.shapes(layout.layer(number, PIN_DATATYPE)))
    pins.merge()
    outside = shapes - die
    near = (shapes & band) - pins
    pairs = (shapes - pins).separation_check(notch, round(0.2 / dbu))
    closest = min((pair.distance() * dbu for pair in pairs.each()), default=None)
    verdict(f"{name} outside", outside.is_empty(),
            f"{outside.area() * dbu * dbu:.4f} um2 of {name} outside the L" +
            (f", first at {outside.bbox().to_dtype(dbu)}" if not outside.is_empty() else ""))
    verdict(f"{name} band", near.is_empty(),
            f"{near.count()} {name} shapes other than pins within {SPACING_UM[name]} um of the notch, " +
            (f"the nearest {closest:.3f} um from it" if closest is not None else "none within 0.2 um") +
            (f", first at {near.bbox().to_dtype(dbu)}" if not near.is_empty() else ""))

    # Check each pin shape lies in the L, and each signal pin touches its edge
    # The supply pins are the M9 straps over the core.
    if name in METALS:
        supply = name in ("M8", "M9")
        edges = die.edges()
        misplaced = []
        for polygon in pins.each():
            box = polygon.bbox()
            inside = (db.Region(box) - die).is_empty()
            touching = not (db.Region(box).edges() & edges).is_empty()
            if not (inside and (touching or supply)):
                misplaced.append(str(box.to_dtype(dbu)))
        on_notch = (pins & band).count()
        verdict(f"{name} pins", not misplaced,
                f"{pins.count()} pin shapes, {on_notch} on the notch edges, {len(misplaced)} outside the L or off its edge" +
                (f": {', '.join(misplaced[:3])}" if misplaced else ""))

print(f"{len(failures)} failed", flush=True)
sys.exit(1 if failures else 0)
