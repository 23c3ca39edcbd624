#!/usr/bin/env python3
"""Compare the footprint of two abstracts: outline, pins, pin order and pin shapes."""

import argparse
import re
import sys


def read_abstract(path):
    """Size, outline polygon and each pin's direction, use and shapes, in file order."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL lef-footprint: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    outline = re.search(r"LAYER\s+OVERLAP\s*;\s*POLYGON\s+([^;]+);", body)
    if not size or not outline:
        sys.exit(f"FAIL lef-footprint: {path} has no SIZE or no OVERLAP polygon")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", block)
        use = re.search(r"USE\s+(\S+)\s*;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, words[0], tuple(float(value) for value in words[1:-1])))
        pins.append((name, direction.group(1) if direction else None, use.group(1) if use else None, tuple(shapes)))
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "outline": tuple(float(value) for value in outline.group(1).split()), "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract of the released layout")
    parser.add_argument("abstract", help="abstract to compare with it")
    arguments = parser.parse_args()
    reference = read_abstract(arguments.reference)
    abstract = read_abstract(arguments.abstract)
    print(f"lef-footprint: {arguments.abstract} against {arguments.reference}", flush=True)

    # Compare outline, pins and their order, then each pin's shapes
    failures = []
    for key in ("name", "size", "outline"):
        if reference[key] != abstract[key]:
            failures.append(f"{key} {abstract[key]} differs from {reference[key]}")
    names = [pin[0] for pin in reference["pins"]]
    other_names = [pin[0] for pin in abstract["pins"]]
    if set(names) != set(other_names):
        failures.append(f"pins differ: {sorted(set(names) ^ set(other_names))[:5]}")
    elif names != other_names:
        failures.append("pin order differs")
    shapes = {pin[0]: pin[1:] for pin in abstract["pins"]}
    moved = [pin[0] for pin in reference["pins"] if pin[0] in shapes and shapes[pin[0]] != pin[1:]]
    if moved:
        failures.append(f"{len(moved)} pins differ in direction, use or shapes: {', '.join(moved[:5])}")
    figure = (f"{len(names)} pins, size {abstract['size'][0]} x {abstract['size'][1]} um, "
              f"outline of {len(abstract['outline']) // 2} points")
    for failure in failures:
        print(f"FAIL lef-footprint: {failure}", flush=True)
    if failures:
        sys.exit(1)
    print(f"PASS lef-footprint: outline, pins, pin order and pin shapes equal ({figure})", flush=True)


if __name__ == "__main__":
    main()
