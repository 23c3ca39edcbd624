#!/usr/bin/env python3
"""L-shaped obstructions for the abstract"""

import re
import sys

# Read the die outline from the DEF
# The abstract writer covers the whole bounding box on every layer, which would block the notch for the
# parent. Each such rectangle is replaced by the two rectangles of the L.
def die_polygon(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
    return [(x / units, y / units) for x, y in points]


def main(lef_path, def_path):
    points = die_polygon(def_path)
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner_x = [x for x, _ in points if 0 < x < width]
    inner_y = [y for _, y in points if 0 < y < height]
    if len(points) != 6 or len(set(inner_x)) != 1 or len(set(inner_y)) != 1:
        sys.exit(f"lef_outline: the die is not an L with one notch: {points}")
    notch_x, notch_y = inner_x[0], inner_y[0]
    full = re.compile(r"^(\s*)RECT\s+0\s+0\s+%g\s+%g\s*;\s*$" % (width, height))

    # Replace the full rectangles
    replaced = 0
    lines = []
    with open(lef_path) as handle:
        for line in handle:
            match = full.match(line)
            if match:
                indent = match.group(1)
                lines.append(f"{indent}RECT 0 0 {width:g} {notch_y:g} ;\n")
                lines.append(f"{indent}RECT 0 {notch_y:g} {notch_x:g} {height:g} ;\n")
                replaced += 1
            else:
                lines.append(line)
    if replaced == 0:
        sys.exit("lef_outline: no obstruction covers the bounding box")
    with open(lef_path, "w") as handle:
        handle.writelines(lines)
    print(f"lef_outline: {replaced} obstructions cut to the L, notch from ({notch_x:g}, {notch_y:g})")


if __name__ == "__main__":
    main(*sys.argv[1:])
