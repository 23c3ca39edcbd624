# Windows drawn by sign-off DRC runs
#
# Run in Python with the klayout module:
#   drc_windows.py --die W H [--columns 23 --rows 22] [--targets BOXES] [--report FILE] RUN...
# Sign-off cuts the die into a grid of windows and checks a draw of them, each as a clip with a halo. A clip
# keeps long wires whole, but only the cuts inside it, so a window is located by the centre of the box of
# all its cuts, which the power grid's vias spread over SRAMs too, or by its few shapes where it holds no
# cut. Targets are boxes in um (name, layer, x0, y0, x1, y1 a line), such as the changed shapes of a metal
# revision; each window they touch must be among those drawn.

import argparse
import glob
import os
import sys

import klayout.db as db

CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)]
OUTLINE = (235, 0)
HALO_UM = 1.5


def locate(clip, pitch_x, pitch_y):
    """The window of a clip by its cuts, or the candidates that its few shapes allow"""
    layout = db.Layout()
    layout.read(clip)
    cuts = db.Region()
    for number in CUTS:
        layer = layout.find_layer(*number)
        if layer is not None:
            cuts += db.Region(layout.top_cell().begin_shapes_rec(layer))
    if not cuts.is_empty():
        centre = cuts.bbox().to_dtype(layout.dbu).center()
        return "cuts", [(int(centre.x // pitch_x), int(centre.y // pitch_y))]

    # A clip with no cut holds a few cells at the edge of an SRAM or of the notch, which may lie in the
    # halo, so each window whose box with the halo holds them is a candidate
    shapes = db.Region()
    for layer in layout.layer_indexes():
        if (layout.get_info(layer).layer, layout.get_info(layer).datatype) != OUTLINE:
            shapes += db.Region(layout.top_cell().begin_shapes_rec(layer))
    if shapes.is_empty():
        return "shapes", []
    box = shapes.bbox().to_dtype(layout.dbu)
    if box.width() > pitch_x or box.height() > pitch_y:
        return "shapes", []
    columns = range(int((box.left - HALO_UM) // pitch_x), int((box.right + HALO_UM) // pitch_x) + 1)
    rows = range(int((box.bottom - HALO_UM) // pitch_y), int((box.top + HALO_UM) // pitch_y) + 1)
    return "shapes", [(column, row) for column in columns for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--columns", type=int, default=23)
    parser.add_argument("--rows", type=int, default=22)
    parser.add_argument("--targets")
    parser.add_argument("--report")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("X", "Y"),
                        help="corner of the notch at the die's north-east: windows wholly in it are counted apart")
    args = parser.parse_args()
    pitch_x = args.die[0] / args.columns
    pitch_y = args.die[1] / args.rows

    # Windows of each run
    drawn = {}
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            sys.exit(f"drc_windows: no window clips in {run}/drc")
        reports = glob.glob(os.path.join(run, "drc", "window*.lyrdb"))
        if len(reports) != len(clips):
            sys.exit(f"drc_windows: {run} has {len(clips)} clips but {len(reports)} reports")
        places = set()
        undecided = []
        for clip in clips:
            kind, candidates = locate(clip, pitch_x, pitch_y)
            if not candidates:
                sys.exit(f"drc_windows: {clip} holds nothing to locate it by")
            if kind == "cuts":
                if candidates[0] in places:
                    sys.exit(f"drc_windows: {clip} falls in window {candidates[0]}, which another clip holds")
                places.add(candidates[0])
            else:
                undecided.append((clip, candidates))

        # A clip located by a few shapes takes the one candidate that no other clip of the run holds. Where
        # two are free, or none, it is left out, so that the windows counted as drawn never include a guess.
        unlocated = []
        for clip, candidates in undecided:
            free = [place for place in candidates if place not in places]
            if len(free) == 1:
                places.add(free[0])
            elif free:
                unlocated.append(f"{os.path.basename(clip)} (one of " + " ".join(f"{c},{r}" for c, r in free) + ")")
            else:
                # Its one candidate is held by a clip located by its cuts, so its shapes reach past its own
                # window, and it is left out rather than placed
                unlocated.append(f"{os.path.basename(clip)} (held: " + " ".join(f"{c},{r}" for c, r in candidates) + ")")
        if len(places) + len(unlocated) != len(clips):
            sys.exit(f"drc_windows: {run}: {len(clips)} clips fall in {len(places)} windows")
        drawn[run] = places
        print(f"drc_windows: {run}: {len(clips)} windows, {len(places)} located"
              + (f", not counted: {', '.join(unlocated)}" if unlocated else ""))

    # Union, and the windows never drawn
    union = set().union(*drawn.values())
    every = {(column, row) for column in range(args.columns) for row in range(args.rows)}
    missing = sorted(every - union)
    lines = [f"windows {args.columns} x {args.rows} of {pitch_x:.3f} x {pitch_y:.3f} um",
             f"drawn {len(union)} of {len(every)} over {len(drawn)} runs, {len(missing)} never drawn"]
    for run, places in drawn.items():
        lines.append(f"run {os.path.basename(run.rstrip('/'))}: " + " ".join(f"{c},{r}" for c, r in sorted(places)))

    # Windows that the targets touch
    status = 0
    if args.targets:
        touched = set()
        with open(args.targets) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 6:
                    sys.exit(f"drc_windows: unread target line: {line.strip()}")
                x0, y0, x1, y1 = map(float, words[2:])
                for column in range(int(x0 // pitch_x), int(x1 // pitch_x) + 1):
                    for row in range(int(y0 // pitch_y), int(y1 // pitch_y) + 1):
                        touched.add((column, row))
        unchecked = sorted(touched - union)
        lines.append(f"targets touch {len(touched)} windows: " + " ".join(f"{c},{r}" for c, r in sorted(touched)))
        lines.append(f"targets drawn {len(touched) - len(unchecked)} of {len(touched)}; not yet: "
                     + (" ".join(f"{c},{r}" for c, r in unchecked) or "none"))
        status = 1 if unchecked else 0
    if args.notch:
        outside = [(c, r) for c, r in missing if c * pitch_x >= args.notch[0] and r * pitch_y >= args.notch[1] - 1e-6]
        lines.append(f"never drawn wholly in the notch, outside the L: {len(outside)}")
        lines.append("never drawn in the L: " + (" ".join(f"{c},{r}" for c, r in missing if (c, r) not in outside) or "none"))
    lines.append("never drawn: " + (" ".join(f"{c},{r}" for c, r in missing) or "none"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
