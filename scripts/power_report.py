#!/usr/bin/env python3
# Lovell-PCC power targets

import argparse
import json
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.50
ANNOTATED_LIMIT = 0.95
CLOSURE_LIMIT = 0.001
CLOCK_GROUP_LIMIT = 0.01
SIMULATED = ("user", "saif", "vcd")
SESSION_FILES = ("annotation.rpt", "power.json", "macros.rpt", "breakdown.json")
RUN_FILES = ("bench.log", "bench.status", "window.txt", "activity.saif")
STEPS = ("bench", "window", "analysis")


def milliwatts(values):
    return [1e3 * value for value in values]


def read_session(folder):
    """Gather one analysis session's figures in mW, or the list of what is missing."""
    missing = [name for name in SESSION_FILES if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        return None, missing
    groups = json.loads((folder / "power.json").read_text())
    for group in ("Total", "Macro", "Clock", "Sequential", "Combinational"):
        if group not in groups:
            return None, [f"power.json group {group}"]
    total, macro = groups["Total"], groups["Macro"]
    figures = {kind: 1e3 * (total[kind] - macro[kind]) for kind in ("total", "internal", "switching", "leakage")}
    figures["clock"] = 1e3 * groups["Clock"]["total"]
    figures["sequential"] = 1e3 * groups["Sequential"]["total"]
    figures["combinational"] = 1e3 * groups["Combinational"]["total"]
    figures["macro"] = 1e3 * macro["total"]
    figures["all"] = 1e3 * total["total"]

    # Share of pins whose activity came from the simulation
    counts = {}
    for line in (folder / "annotation.rpt").read_text().splitlines():
        row = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if row:
            counts[row[1]] = int(row[2])
    pins = sum(counts.values())
    if pins == 0:
        return None, ["annotation.rpt counts"]
    figures["annotated"] = sum(counts.get(origin, 0) for origin in SIMULATED) / pins
    figures["pins"] = pins

    # Classes of cells from the clock walk
    breakdown = json.loads((folder / "breakdown.json").read_text())
    for key in ("corner", "classes", "off_corner_cells", "unreached_registers", "spare_registers", "free_running_flops"):
        if key not in breakdown:
            return None, [f"breakdown.json field {key}"]
    for entry in breakdown["classes"]:
        entry["active"] = milliwatts(entry["active"])
        entry["clock_only"] = milliwatts(entry["clock_only"])
    figures["breakdown"] = breakdown
    figures["seconds"] = read_seconds(folder)
    return figures, []


def read_run(folder):
    """Gather one bench run's figures, or the list of what is missing."""
    missing = [name for name in RUN_FILES if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    figures, session_missing = read_session(folder)
    missing += session_missing
    if missing:
        return None, missing

    # Bench verdict on the netlist
    log = (folder / "bench.log").read_text()
    figures["bench"] = "BENCH PASS" in log and "BENCH FAIL" not in log
    figures["bench_line"] = next((line for line in log.splitlines() if line.startswith("BENCH")), "no verdict")
    window = dict(line.split() for line in (folder / "window.txt").read_text().splitlines() if line.strip())
    figures["window_ns"] = int(window["width_ps"]) / 1000
    figures["cycles"] = int(window["cycles"])
    figures["period_ns"] = int(window["period_ps"]) / 1000
    return figures, []


def read_seconds(folder):
    seconds = {}
    for step in STEPS:
        path = folder / f"{step}.seconds"
        if path.is_file():
            seconds[step] = float(path.read_text().split()[0])
    return seconds


def rounded(value):
    """Round every figure of a summary to six places."""
    if isinstance(value, float):
        return round(value, 6)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def select(classes, clock=None, kinds=None, gated=None):
    return [entry for entry in classes
            if (clock is None or entry["clock"] == clock)
            and (kinds is None or entry["kind"] in kinds)
            and (gated is None or entry["gated"] == gated)]


def total(entries, field="active", parts=(0, 1, 2)):
    return sum(entry[field][part] for entry in entries for part in parts)


def count(entries):
    return sum(entry["count"] for entry in entries)


def standard_cells(classes):
    return [entry for entry in classes if entry["kind"] != "sram"]


def clock_trees(classes):
    """Power of each clock tree: buffers and inverters, clock gates, and the register clock pins."""
    trees = {}
    for clock in sorted({entry["clock"] for entry in classes if entry["clock"]}):
        buffers = select(classes, clock, ("buffer", "load"))
        gates = select(classes, clock, ("gate",))
        flops = select(classes, clock, ("flop",))
        srams = select(classes, clock, ("sram",))
        tree = {
            "buffers": {"count": count(buffers), "mW": total(buffers)},
            "gates": {"count": count(gates), "mW": total(gates)},
            "register_clock_pins": {"count": count(flops), "mW": total(flops, "clock_only", (0, 1))},
            "sram_clock_pins_estimate": {"count": count(srams), "mW": total(srams, "clock_only", (0, 1))},
        }
        tree["total_mW"] = sum(tree[part]["mW"] for part in ("buffers", "gates", "register_clock_pins"))
        trees[clock] = tree
    return trees


def idle_floor(classes):
    """Split the standard-cell power of a run into its causes, leakage apart."""
    cells = standard_cells(classes)
    dynamic = (0, 1)
    free_running = select(cells, kinds=("flop",), gated=False)
    parts = {
        "free_running_flops": {"count": count(free_running), "mW": total(free_running, parts=dynamic),
                               "clock_pins_mW": total(free_running, "clock_only", dynamic),
                               "by_clock": {entry["clock"]: {"count": entry["count"],
                                                             "mW": entry["active"][0] + entry["active"][1]}
                                            for entry in free_running}},
        "tree_up_to_the_gates": {"count": count(select(cells, kinds=("buffer", "gate", "load"), gated=False)),
                                 "mW": total(select(cells, kinds=("buffer", "gate", "load"), gated=False), parts=dynamic)},
        "behind_the_gates": {"count": count(select(cells, gated=True)),
                             "mW": total(select(cells, gated=True), parts=dynamic)},
        "logic_and_spares": {"count": count(select(cells, kinds=("logic", "spare"))),
                             "mW": total(select(cells, kinds=("logic", "spare")), parts=dynamic)},
        "leakage": {"count": count(cells), "mW": total(cells, parts=(2,))},
    }
    srams = select(classes, kinds=("sram",))
    parts["sram_views_estimate"] = {"count": count(srams), "mW": total(srams),
                                    "clock_pins_mW": total(srams, "clock_only", dynamic),
                                    "leakage_mW": total(srams, parts=(2,))}
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--partial", default="partial")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--corners", nargs="*", default=["SS", "FF"])
    arguments = parser.parse_args()

    results = []

    def check(passed, name, text):
        results.append({"check": name, "passed": bool(passed), "text": text})
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    # Read the runs at TT and the full-load run at the other corners
    runs = {}
    for run in (arguments.idle, arguments.partial, arguments.full):
        figures, missing = read_run(arguments.folder / run)
        if figures is None:
            check(False, run, f"missing or empty in {arguments.folder / run}: {', '.join(missing)}")
        else:
            runs[run] = figures
    sessions = {("TT", run): figures for run, figures in runs.items()}
    for corner in arguments.corners:
        folder = arguments.folder / f"{arguments.full}_{corner}"
        figures, missing = read_session(folder)
        if figures is None:
            check(False, f"{arguments.full} at {corner}", f"missing or empty in {folder}: {', '.join(missing)}")
        else:
            sessions[(corner, arguments.full)] = figures

    # Print the standard-cell figures of each run
    if runs:
        first = next(iter(runs.values()))
        print(f"Power at TT over {first['cycles']} clk cycles ({first['window_ns']:.1f} ns) of each run, in mW, "
              "standard cells apart from the SRAMs")
        print(f"{'run':10s} {'total':>8s} {'internal':>9s} {'switching':>10s} {'leakage':>8s} {'clock':>8s} "
              f"{'sequential':>11s} {'combinational':>14s} {'macros':>8s} {'annotated':>10s}")
        for run, figures in runs.items():
            print(f"{run:10s} {figures['total']:8.3f} {figures['internal']:9.3f} {figures['switching']:10.3f} "
                  f"{figures['leakage']:8.3f} {figures['clock']:8.3f} {figures['sequential']:11.3f} "
                  f"{figures['combinational']:14.3f} {figures['macro']:8.3f} {100 * figures['annotated']:9.1f}%")

    # Print the clock trees at full load
    full = runs.get(arguments.full)
    trees = clock_trees(full["breakdown"]["classes"]) if full else {}
    if trees:
        print(f"Clock trees of {arguments.full} at TT, in mW (cells in brackets): buffers and gates summed over the "
              "cells of each clock's walk, register clock pins measured with every other net held still")
        print(f"{'clock':8s} {'buffers':>16s} {'gates':>14s} {'register pins':>18s} {'total':>8s} "
              f"{'SRAM pins (estimate)':>22s}")
        for clock, tree in trees.items():
            cells = [tree[part] for part in ("buffers", "gates", "register_clock_pins", "sram_clock_pins_estimate")]
            print(f"{clock:8s} {cells[0]['mW']:8.3f} ({cells[0]['count']:5d}) {cells[1]['mW']:7.3f} ({cells[1]['count']:4d}) "
                  f"{cells[2]['mW']:9.3f} ({cells[2]['count']:6d}) {tree['total_mW']:8.3f} "
                  f"{cells[3]['mW']:13.3f} ({cells[3]['count']:2d})")

    # Print the idle floor
    idle = runs.get(arguments.idle)
    floor = idle_floor(idle["breakdown"]["classes"]) if idle else {}
    if floor:
        print(f"Idle floor at TT, in mW: {idle['total']:.3f} in standard cells")
        rows = (("free_running_flops", "flops on no clock gate, dynamic"),
                ("tree_up_to_the_gates", "clock tree up to the gates, gates included, dynamic"),
                ("behind_the_gates", "clock tree and flops behind the gates, dynamic"),
                ("logic_and_spares", "logic, ties and spare cells, dynamic"),
                ("leakage", "leakage of every standard cell"))
        for key, label in rows:
            print(f"  {label:56s} {floor[key]['mW']:8.3f} ({floor[key]['count']} cells)")
        clocks = ", ".join(f"{part['count']} on {clock} {part['mW']:.3f}"
                           for clock, part in floor["free_running_flops"]["by_clock"].items())
        print(f"  {'free-running flops by clock':56s} {clocks}")
        blocks = idle["breakdown"].get("free_running_flops", {})
        print(f"  {'free-running flops by block':56s} "
              + ", ".join(f"{number} in {block}" for block, number in list(blocks.items())[:4]))
        print(f"  {'clock pins of the free-running flops, in the first line':56s} "
              f"{floor['free_running_flops']['clock_pins_mW']:8.3f}")
        srams = floor["sram_views_estimate"]
        print(f"  SRAM views (estimate), not in the figure above: {srams['mW']:.3f}, of which clock pins "
              f"{srams['clock_pins_mW']:.3f} and leakage {srams['leakage_mW']:.3f}")

    # Print the time of each step
    print("Time of each step, in seconds")
    print(f"{'session':16s} {'bench':>6s} {'window':>7s} {'analysis':>9s}")
    for (corner, run), figures in sessions.items():
        cells = [f"{figures['seconds'][step]:.0f}" if step in figures["seconds"] else "-" for step in STEPS]
        print(f"{run + ' at ' + corner:16s} {cells[0]:>6s} {cells[1]:>7s} {cells[2]:>9s}")

    # Check the window, the bench and the annotation
    if runs:
        widths = [figures["window_ns"] for figures in runs.values()]
        period_ns = max(figures["period_ns"] for figures in runs.values())
        check(max(widths) - min(widths) < period_ns, "window",
              f"{min(widths):.3f} to {max(widths):.3f} ns over the runs (within one clk period)")
    for run, figures in runs.items():
        check(figures["bench"], f"{run} bench", f"on the netlist: {figures['bench_line']}")
    for (corner, run), figures in sessions.items():
        check(figures["annotated"] >= ANNOTATED_LIMIT, f"{run} at {corner} annotation",
              f"{100 * figures['annotated']:.1f}% of {figures['pins']} pins from the simulation "
              f"(at least {100 * ANNOTATED_LIMIT:.0f}%)")

    # Check the libraries, the clock walk and the classes of each session
    for (corner, run), figures in sessions.items():
        breakdown = figures["breakdown"]
        name = f"{run} at {corner}"
        off = breakdown["off_corner_cells"]
        check(breakdown["corner"] == corner and off == 0, f"{name} libraries",
              f"{off} standard cells from libraries of another corner than {breakdown['corner']}"
              + (f" ({', '.join(breakdown['off_corner_types'][:3])})" if off else "")
              + ", SRAM views typical")
        unreached = breakdown["unreached_registers"]
        check(unreached == 0, f"{name} clock walk",
              f"{unreached} registers reached by no clock"
              + (f" ({', '.join(breakdown.get('unreached_examples', [])[:3])})" if unreached else "")
              + f", {breakdown['spare_registers']} spare registers with their clock tied off")
        classes = breakdown["classes"]
        summed = total(classes)
        closure = abs(summed - figures["all"]) / max(figures["all"], 1e-9)
        check(closure <= CLOSURE_LIMIT, f"{name} classes",
              f"{summed:.3f} mW over the classes, {figures['all']:.3f} mW reported: the classes "
              f"{'add up' if closure <= CLOSURE_LIMIT else 'do not add up'} (within {100 * CLOSURE_LIMIT:.1f}%)")
        walked = total(select(classes, kinds=("buffer", "gate")))
        spread = abs(walked - figures["clock"]) / max(figures["clock"], 1e-9)
        check(spread <= CLOCK_GROUP_LIMIT, f"{name} clock network",
              f"{walked:.3f} mW in the walked buffers and gates, {figures['clock']:.3f} mW in the timer's clock group "
              f"(within {100 * CLOCK_GROUP_LIMIT:.0f}%)")

    # Compare with full load
    for run, limit in ((arguments.idle, IDLE_LIMIT), (arguments.partial, PARTIAL_LIMIT)):
        if run not in runs or full is None or full["total"] <= 0:
            check(False, f"{run}/{arguments.full}", "no ratio, a run is missing")
            continue
        ratio = runs[run]["total"] / full["total"]
        check(ratio <= limit, f"{run}/{arguments.full}", f"{runs[run]['total']:.3f} / {full['total']:.3f} mW = "
              f"{100 * ratio:.1f}% of standard cells (at most {100 * limit:.0f}%)")

    # Write the summary
    first = next(iter(sessions.values()), None)
    summary = {
        "generated_by": "scripts/power_report.py",
        "folder": str(arguments.folder),
        "netlist": first["breakdown"].get("netlist") if first else None,
        "parasitics": first["breakdown"].get("parasitics") if first else None,
        "constraints": first["breakdown"].get("constraints") if first else None,
        "units": "mW",
        "window": ({"cycles": full["cycles"], "ns": full["window_ns"], "period_ns": full["period_ns"]}
                   if full else None),
        "notes": [
            "SRAM views are typical-only abstracts of the kit: their figures are estimates and are read at every corner",
            "Every corner uses the activity of the simulation and the one set of extracted parasitics",
            "Clock trees: buffers, inverters and clock gates found by a walk from each clock source, as in the timer's "
            "clock group; register clock pins from a second analysis with every net outside the clock trees held still",
            "The nets of the input ports, clock ports among them, are left out by the timer",
        ],
        "sessions": [
            {
                "run": run,
                "corner": corner,
                "standard_cells": {key: figures[key] for key in ("total", "internal", "switching", "leakage",
                                                                  "clock", "sequential", "combinational")},
                "sram_views_estimate": figures["macro"],
                "total": figures["all"],
                "annotated": figures["annotated"],
                "clock_trees": clock_trees(figures["breakdown"]["classes"]),
                "seconds": figures["seconds"],
            }
            for (corner, run), figures in sessions.items()
        ],
        "ratios": ({run: runs[run]["total"] / full["total"] for run in (arguments.idle, arguments.partial)
                    if run in runs} if full and full["total"] > 0 else {}),
        "limits": {arguments.idle: IDLE_LIMIT, arguments.partial: PARTIAL_LIMIT},
        "idle_floor": floor,
        "idle_free_running_flops_by_block": idle["breakdown"]["free_running_flops"] if idle else {},
        "checks": results,
    }
    summary["passed"] = bool(results) and all(result["passed"] for result in results)
    (arguments.folder / "summary.json").write_text(json.dumps(rounded(summary), indent=2) + "\n")

    # Print the short table
    print(f"Summary in mW (SRAM views are typical-only estimates at every corner), in {arguments.folder / 'summary.json'}")
    print(f"{'run':10s} {'corner':>6s} {'standard cells':>15s} {'SRAM views':>11s} {'total':>9s}")
    for (corner, run), figures in sessions.items():
        print(f"{run:10s} {corner:>6s} {figures['total']:15.3f} {figures['macro']:11.3f} {figures['all']:9.3f}")
    for clock, tree in trees.items():
        print(f"clock tree {clock} at full load, TT: {tree['total_mW']:.3f}")
    if floor:
        print(f"idle floor, TT: {floor['free_running_flops']['count']} free-running flops "
              f"{floor['free_running_flops']['mW']:.3f}, tree up to the gates {floor['tree_up_to_the_gates']['mW']:.3f}, "
              f"leakage {floor['leakage']['mW']:.3f}, rest "
              f"{floor['behind_the_gates']['mW'] + floor['logic_and_spares']['mW']:.3f}")

    passed = sum(result["passed"] for result in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if summary["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
