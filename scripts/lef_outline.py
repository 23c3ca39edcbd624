#!/usr/bin/env python3
"""Outlined abstract for the hand-off"""

import re
import sys


def die_polygon(def_path):
    points = units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if points and units:
                break
    if not points or not units:
        sys.exit(f"lef_outline: no DIEAREA or UNITS in {def_path}")
    return [(x / units, y / units) for x, y in points]


def is_rectangle(points):
    xs = {x for x, _ in points}
    ys = {y for _, y in points}
    if len(xs) != 2 or len(ys) != 2:
        return False
    return len(points) == 2 or (len(points) == 4 and len(set(points)) == 4)


def main(abstract_path, def_path, tech_path, lef_path, tech_copy_path):
    # Read the die outline from the DEF
    points = die_polygon(def_path)
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    rectangle = is_rectangle(points)
    if rectangle:
        if min(x for x, _ in points) != 0 or min(y for _, y in points) != 0:
            sys.exit(f"lef_outline: the rectangle does not start at the origin: {points}")
        pieces = None
        outline = f"     RECT 0 0 {width:g} {height:g} ;\n"
    else:
        inner_x = {x for x, _ in points if 0 < x < width}
        inner_y = {y for _, y in points if 0 < y < height}
        if len(points) != 6 or len(inner_x) != 1 or len(inner_y) != 1:
            sys.exit(f"lef_outline: the die is neither a rectangle nor an L with one notch: {points}")
        notch_x, notch_y = inner_x.pop(), inner_y.pop()
        if (notch_x, notch_y) not in points or (width, height) in points:
            sys.exit(f"lef_outline: the notch is not the north-east corner: {points}")
        pieces = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
        corners = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
        outline = "     POLYGON " + " ".join(f"{x:g} {y:g}" for x, y in corners) + " ;\n"
    full = re.compile(r"^(\s*)RECT\s+0\s+0\s+%g\s+%g\s*;\s*$" % (width, height))

    # Cut each obstruction over the bounding box to the two rectangles of the L
    # The writer blocks the whole bounding box on each layer in use, which would keep a parent out of
    # the notch. Over a rectangle that box is the die, and the obstructions pass through as written.
    covering = 0
    sections = 0
    in_obstructions = False
    lines = [f"# Lovell-PCC abstract, written by flow/views.tcl and scripts/lef_outline.py from {def_path}\n"]
    with open(abstract_path) as handle:
        for line in handle:
            match = full.match(line)
            if match:
                covering += 1
                if pieces:
                    for piece in pieces:
                        lines.append(f"{match.group(1)}RECT " + " ".join(f"{value:g}" for value in piece) + " ;\n")
                    continue
            if line.strip() == "OBS":
                in_obstructions = True
                sections += 1

            # Give the outline on the OVERLAP layer
            # The LEF standard describes a rectilinear block by its obstructions on a layer of TYPE
            # OVERLAP, so the L is drawn there as one polygon, a rectangle as one RECT. It closes the
            # section, because OpenROAD drops the obstructions that follow a layer it does not know: read
            # with the kit's own technology LEF, the abstract then loses only the outline, with a warning.
            if in_obstructions and line.strip() == "END":
                lines.append("    LAYER OVERLAP ;\n")
                lines.append(outline)
                in_obstructions = False
            lines.append(line)
    if covering == 0:
        sys.exit("lef_outline: no obstruction covers the bounding box")
    if sections != 1:
        sys.exit("lef_outline: the abstract needs exactly one OBS section")
    with open(lef_path, "w") as handle:
        handle.writelines(lines)
    if rectangle:
        print(f"lef_outline: {covering} obstructions over the {width:g} x {height:g} um rectangle passed through uncut, "
              "outline on OVERLAP")
    else:
        print(f"lef_outline: {covering} obstructions cut to the L, notch from ({notch_x:g}, {notch_y:g}), outline on OVERLAP")

    # Copy the technology view with its OVERLAP layer in force
    # The kit's technology LEF has the layer commented out. OpenROAD reads a layer only from the
    # technology LEF: from a small LEF read after it the layer is ignored, and read_lef -tech makes a
    # second technology. The parent reads this copy in place of the kit's.
    commented = "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n"
    with open(tech_path) as handle:
        technology = handle.read()
    if technology.count(commented) != 1:
        sys.exit(f"lef_outline: {tech_path} does not hold the commented OVERLAP layer once")
    with open(tech_copy_path, "w") as handle:
        handle.write(f"# {tech_path} with its OVERLAP layer in force, written by scripts/lef_outline.py\n")
        handle.write(technology.replace(commented, "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"))
    print(f"lef_outline: wrote {tech_copy_path}")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: lef_outline.py ABSTRACT.lef FINAL.def TECH.lef OUT.lef OUT_TECH.lef")
    main(*sys.argv[1:])
