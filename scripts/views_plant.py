#!/usr/bin/env python3
"""Planted faults for the hand-off read-backs"""

import re
import sys


# Distance in um beyond a rectangular die at which its faults are planted
OUTSIDE = 2.0


def die(def_path):
    """Width, height and notch corner of the die, the notch None for a rectangle"""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                points = [(int(x) / 1000, int(y) / 1000) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                width = max(x for x, _ in points)
                height = max(y for _, y in points)
                inner_x = [x for x, _ in points if 0 < x < width]
                inner_y = [y for _, y in points if 0 < y < height]
                if len(points) in (2, 4) and not inner_x and not inner_y:
                    return width, height, None
                if not inner_x or not inner_y:
                    sys.exit(f"views_plant: the die is neither an L nor a rectangle: {points}")
                return width, height, (min(inner_x), min(inner_y))
    sys.exit(f"views_plant: no DIEAREA in {def_path}")


def fault_spot(def_path):
    """Centre of an L's notch, or a point east of a rectangular die, and the words for it"""
    width, height, notch = die(def_path)
    if notch is None:
        return width + OUTSIDE, height / 2, "outside the die"
    notch_x, notch_y = notch
    return (notch_x + width) / 2, (notch_y + height) / 2, "in the notch"


def lef_pin(lef_path, def_path, output):
    """Move the first signal pin's shape into the notch, or outside a rectangular die"""
    x, y, where = fault_spot(def_path)
    with open(lef_path) as handle:
        lines = handle.readlines()
    pin = None
    for number, line in enumerate(lines):
        match = re.match(r"^\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        if pin and "USE SIGNAL" in line:
            for inner in range(number, len(lines)):
                rect = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", lines[inner])
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
                    lines[inner] = f"{rect.group(1)}RECT {x:.3f} {y:.3f} {x + x1 - x0:.3f} {y + y1 - y0:.3f} ;\n"
                    with open(output, "w") as handle:
                        handle.writelines(lines)
                    print(f"views_plant: moved pin {pin} to ({x:.3f}, {y:.3f}) {where}, wrote {output}")
                    return
    sys.exit(f"views_plant: no signal pin shape in {lef_path}")


def lef_obstruction(lef_path, def_path, output):
    """Stretch the first obstruction east beyond the die"""
    width, _, _ = die(def_path)
    with open(lef_path) as handle:
        lines = handle.readlines()
    layer = None
    in_obstructions = False
    for number, line in enumerate(lines):
        if line.strip() == "OBS":
            in_obstructions = True
            continue
        if not in_obstructions:
            continue
        match = re.match(r"^\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        rect = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect and layer != "OVERLAP":
            x0, y0, _, y1 = rect.groups()[1:]
            x1 = width + OUTSIDE
            lines[number] = f"{rect.group(1)}RECT {x0} {y0} {x1:.3f} {y1} ;\n"
            with open(output, "w") as handle:
                handle.writelines(lines)
            print(f"views_plant: obstruction on {layer} stretched to x {x1:.3f}, {OUTSIDE:g} um beyond the die, wrote {output}")
            return
    sys.exit(f"views_plant: no obstruction in {lef_path}")


def sdc_delay(sdc_path, port, change, output):
    """Change the -max delay of one port"""
    with open(sdc_path) as handle:
        lines = handle.readlines()
    pattern = re.compile(r"^(set_(?:input|output)_delay .*-max )(-?[0-9.]+)( \[get_ports \{?" + re.escape(port) + r"\}?\]\s*)$")
    found = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        sys.exit(f"views_plant: {len(found)} -max delays of {port} alone in {sdc_path}")
    match = pattern.match(lines[found[0]])
    figure = float(match.group(2)) + float(change)
    lines[found[0]] = f"{match.group(1)}{figure:.3f}{match.group(3)}"
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"views_plant: {port} -max {match.group(2)} made {figure:.3f}, wrote {output}")


def liberty_check(lib_path, pin, timing_type, output):
    """Drop one timing group of one pin"""
    with open(lib_path) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"views_plant: no pin {pin} in {lib_path}")
    kind = text.find(f"timing_type : {timing_type};", start)
    group = text.rfind("timing()", start, kind)
    if kind < 0 or group < 0:
        sys.exit(f"views_plant: no {timing_type} group on {pin}")
    depth = 0
    end = text.index("{", group)
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    with open(output, "w") as handle:
        handle.write(text[:group] + text[end:])
    print(f"views_plant: dropped the {timing_type} group of {pin}, wrote {output}")


def netlist(netlist_path, spef_path, netlist_output, spef_output):
    """Drop one spare cell from the netlist and one loaded net from the SPEF"""
    with open(netlist_path) as handle:
        text = handle.read()
    match = re.search(r"\n \w+ (spare_\w+) \([^;]*;\n", text)
    if not match:
        sys.exit(f"views_plant: no spare cell in {netlist_path}")
    with open(netlist_output, "w") as handle:
        handle.write(text[:match.start() + 1] + text[match.end():])
    print(f"views_plant: dropped spare cell {match.group(1)}, wrote {netlist_output}")

    with open(spef_path) as handle:
        lines = handle.readlines()
    for start, line in enumerate(lines):
        if not line.startswith("*D_NET"):
            continue
        end = next(number for number in range(start, len(lines)) if lines[number].startswith("*END"))
        if any(re.match(r"^\*I \S+ I\b", entry) for entry in lines[start:end]):
            break
    else:
        sys.exit(f"views_plant: no loaded net in {spef_path}")
    with open(spef_output, "w") as handle:
        handle.writelines(lines[:start] + lines[end + 1:])
    print(f"views_plant: dropped {line.split()[1]} from the SPEF, wrote {spef_output}")


def gds(source, def_path, output):
    """Put a metal shape into the notch, or outside a rectangular die"""
    import klayout.db as db
    x, y, where = fault_spot(def_path)
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    top.shapes(layout.layer(19, 0)).insert(db.DBox(x, y, x + 1, y + 0.018))
    layout.write(output)
    print(f"views_plant: M1 shape at ({x:.3f}, {y:.3f}) {where}, wrote {output}")


if __name__ == "__main__":
    faults = {"lef-pin": lef_pin, "lef-obstruction": lef_obstruction, "sdc-delay": sdc_delay, "liberty-check": liberty_check,
              "netlist": netlist, "gds": gds}
    if len(sys.argv) < 2 or sys.argv[1] not in faults:
        sys.exit(f"usage: views_plant.py {'|'.join(faults)} ARGUMENTS")
    faults[sys.argv[1]](*sys.argv[2:])
