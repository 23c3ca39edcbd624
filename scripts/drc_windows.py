# Windows drawn by sign-off DRC runs
#
# Run in Python with the klayout module, with DRC_RUNS set to the sign-off output folders, separated by spaces.
# Each clip holds the die's outline and the wires that cross its window, so a window is located by the
# centre of its cuts, which the clip cuts at the window's edges, rounded to GRID_UM. V1 serves where the
# window holds cells, and the upper cuts over an SRAM.

import glob
import os
import sys

import klayout.db as db

GRID_UM = 2.0
CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0)]
OUTLINE = (235, 0)

runs = os.environ.get("DRC_RUNS", "").split()
if not runs:
    sys.exit("drc_windows: DRC_RUNS names no run")
seen = {}
for run in runs:
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {run}/drc")
    reports = glob.glob(os.path.join(run, "drc", "window*.lyrdb"))
    places = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        cuts = db.Region()
        for number in CUTS:
            layer = layout.find_layer(*number)
            if layer is not None:
                cuts = db.Region(layout.top_cell().begin_shapes_rec(layer))
            if not cuts.is_empty():
                break
        # A clip with no cut holds a few cells only, and all its shapes but the outline locate it
        if cuts.is_empty():
            for layer in layout.layer_indexes():
                if (layout.get_info(layer).layer, layout.get_info(layer).datatype) != OUTLINE:
                    cuts += db.Region(layout.top_cell().begin_shapes_rec(layer))
        if cuts.is_empty():
            sys.exit(f"drc_windows: {clip} holds no shape to locate it by")
        centre = cuts.bbox().to_dtype(layout.dbu).center()
        places.add((round(centre.x / GRID_UM), round(centre.y / GRID_UM)))
    for place in places:
        seen.setdefault(place, []).append(os.path.basename(run.rstrip("/")))
    print(f"drc_windows: {run}: {len(clips)} clips, {len(reports)} reports, {len(places)} distinct windows")
print(f"drc_windows: {len(seen)} distinct windows over {len(runs)} runs")
