#!/usr/bin/env python3
"""Lovell-PCC layout difference between a base DEF and a changed one"""

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {}


def read_tech_vias(lef):
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d+", words[1]):
                VIA_LAYERS[name] = words[1]
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None


def sections(path):
    """Components, nets and special nets of a DEF, each net as a set of shapes"""
    components = {}
    nets = {}
    special = {}
    section = None
    current = None
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("VIAS "):
                section = "vias"
                continue
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("SPECIALNETS "):
                section = "special"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                if section in ("nets", "special") and current is not None:
                    (nets if section == "nets" else special)[current] = " ".join(text)
                section = None
                current = None
                continue
            if section == "vias" and stripped.startswith("- "):
                words = stripped.split()
                match = re.search(r"\+ LAYERS \S+ (\S+) \S+", stripped) or re.search(r"\+ RECT (V\d+)", stripped)
                if match:
                    VIA_LAYERS[words[1]] = match.group(1)
            elif section == "components":
                if stripped.startswith("- "):
                    current = stripped
                else:
                    current += " " + stripped
                if current.endswith(";"):
                    words = current.split()
                    components[words[1]] = " ".join(words[2:])
                    current = None
            elif section in ("nets", "special"):
                if stripped.startswith("- "):
                    if current is not None:
                        (nets if section == "nets" else special)[current] = " ".join(text)
                    current = stripped.split()[1]
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
    return components, nets, special


def shapes(text):
    """Wire segments, vias and patches of one net, each tagged with its layer"""
    items = set()
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", text)[1:]
    for part in routing:
        part = part.split(" + ")[0].replace(";", " ").strip()
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(([^)]*)\)", part)
        tail = re.sub(r"\([^)]*\)", " ", part).split()[1:]
        via = next((word for word in tail if word in VIA_LAYERS), None)
        rect = "RECT" in tail
        items.add((layer, part))
        if via:
            items.add((VIA_LAYERS[via], part))
        elif not points and not rect:
            raise ValueError("unread routing: " + part)
    return items


def shape_box(part):
    """Box of a segment, via or patch, in database units; * repeats the coordinate before it"""
    xs, ys = [], []
    for point in re.findall(r"\(([^)]*)\)", part.split("RECT")[0]):
        words = point.split()
        if len(words) < 2 or re.fullmatch(r"-?\d+", words[0]) is None and words[0] != "*":
            continue
        x = xs[-1] if words[0] == "*" else int(words[0])
        y = ys[-1] if words[1] == "*" else int(words[1])
        xs.append(x)
        ys.append(y)
    return min(xs), min(ys), max(xs), max(ys)


def pins(text):
    head = text.split("+")[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--boxes", help="file for the box of each changed shape, in um")
    args = parser.parse_args()

    read_tech_vias(args.tech_lef)
    print(f"eco_diff: reading {args.base}")
    base_components, base_nets, base_special = sections(args.base)
    print(f"eco_diff: reading {args.changed}")
    changed_components, changed_nets, changed_special = sections(args.changed)
    if not base_components or not base_nets or not changed_components or not changed_nets:
        print("FAIL eco_diff: a DEF has no components or no nets")
        return 1

    # Cells: every master and place kept
    moved = sorted(name for name in base_components if changed_components.get(name) != base_components[name])
    added = sorted(set(changed_components) - set(base_components))

    # Nets: pins and wires by layer
    rerouted = []
    repinned = []
    layers = defaultdict(int)
    boxes = []
    for name in sorted(set(base_nets) | set(changed_nets)):
        before = base_nets.get(name, "")
        after = changed_nets.get(name, "")
        if before == after:
            continue
        if pins(before) != pins(after):
            repinned.append(name)
        difference = shapes(before) ^ shapes(after)
        if difference:
            rerouted.append(name)
            for layer, part in difference:
                layers[layer] += 1
                boxes.append((name, layer, shape_box(part)))
    special_changed = sorted(name for name in set(base_special) | set(changed_special)
                             if base_special.get(name) != changed_special.get(name))

    with open(args.report, "w") as report:
        report.write(f"cells changed or moved: {len(moved)}\n")
        for name in moved:
            report.write(f"  {name}: {base_components.get(name)} -> {changed_components.get(name)}\n")
        report.write(f"cells added: {len(added)}\n")
        for name in added:
            report.write(f"  {name}\n")
        report.write(f"special nets changed: {len(special_changed)} {' '.join(special_changed)}\n")
        report.write(f"nets with other pins: {len(repinned)}\n")
        for name in repinned:
            report.write(f"  {name}\n")
        report.write(f"nets rerouted: {len(rerouted)}\n")
        for name in rerouted:
            report.write(f"  {name}\n")
        report.write("shapes changed by layer: " +
                     ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items(), key=lambda item: (item[0][0], int(item[0][1:]) if item[0][1:].isdigit() else 0))) + "\n")
    if args.boxes:
        with open(args.boxes, "w") as stream:
            for name, layer, (x0, y0, x1, y1) in boxes:
                stream.write(f"{name} {layer} {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
