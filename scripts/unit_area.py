#!/usr/bin/env python3
"""Cells and area by unit of two trial netlists"""
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s+\(")
USAGE = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+([A-Za-z0-9_]+)\s*$")
ENGINE = [("g_lane[", "u_engine lanes"), ("g_entry[", "u_engine accumulators"), ("central", "u_engine central palette"),
          ("seeder", "u_engine seeder"), ("store", "u_engine above-row store"), ("scheduler", "u_engine scheduler")]


def master_areas(path):
    """Area of one cell of each master, from the top module's section of the usage report"""
    areas = {}
    top = False
    for line in open(path):
        if line.startswith("=== "):
            top = line.strip() in ("=== pcc ===",)
            continue
        match = USAGE.match(line)
        if match:
            count, area, master = int(match.group(1)), float(match.group(2)), match.group(3)
            if count:
                areas.setdefault(master, area / count)
    if not areas:
        raise SystemExit(f"unit_area: no cell areas in {path}")
    return areas


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0] == "u_engine":
        for prefix, unit in ENGINE:
            if parts[1].startswith(prefix):
                return unit
        return "u_engine other"
    return parts[0]


def count(netlist, areas):
    cells = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(float)
    unknown = set()
    for line in open(netlist):
        match = CELL.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name = match.group(1), match.group(2)
        if "_ASAP7_75t_" not in master and not master.startswith("fakeram"):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        if master.startswith("fakeram"):
            macros[unit_of(name)] += areas[master]
            continue
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += areas[master]
    if unknown:
        raise SystemExit(f"unit_area: no area for {sorted(unknown)[:5]} in {netlist}")
    if not cells:
        raise SystemExit(f"unit_area: no cells read from {netlist}")
    return cells, area, macros


def main():
    # Each netlist names its cells by module path, and its usage report gives the area of each master
    if len(sys.argv) != 8:
        raise SystemExit("usage: unit_area.py REPORT LABEL_A NETLIST_A USAGE_A LABEL_B NETLIST_B USAGE_B")
    report = sys.argv[1]
    runs = []
    for label, netlist, usage in (sys.argv[2:5], sys.argv[5:8]):
        runs.append((label, *count(netlist, master_areas(usage))))
    (la, ca, aa, ma), (lb, cb, ab, mb) = runs
    units = sorted(set(ca) | set(cb), key=lambda u: -aa.get(u, 0.0))
    lines = [f"{'unit':28s} {'cells ' + la:>12s} {'um2 ' + la:>11s} {'cells ' + lb:>12s} {'um2 ' + lb:>11s} {'um2 change':>11s}"]
    for unit in units:
        lines.append(f"{unit:28s} {ca.get(unit, 0):12d} {aa.get(unit, 0.0):11.1f} {cb.get(unit, 0):12d} {ab.get(unit, 0.0):11.1f} "
                     f"{ab.get(unit, 0.0) - aa.get(unit, 0.0):+11.1f}")
    lines.append(f"{'standard cells':28s} {sum(ca.values()):12d} {sum(aa.values()):11.1f} {sum(cb.values()):12d} {sum(ab.values()):11.1f} "
                 f"{sum(ab.values()) - sum(aa.values()):+11.1f}")
    lines.append(f"{'macros (Liberty area)':28s} {'':12s} {sum(ma.values()):11.1f} {'':12s} {sum(mb.values()):11.1f}")
    text = "\n".join(lines) + "\n"
    open(report, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
