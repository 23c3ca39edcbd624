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
SIMULATED = ("user", "saif", "vcd")
FILES = ("bench.log", "bench.status", "window.txt", "activity.saif", "annotation.rpt", "power.json", "macros.rpt")


def read_run(folder):
    """Gather one run's figures in mW, or the list of what is missing."""
    missing = [name for name in FILES if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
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

    # Bench verdict on the netlist
    log = (folder / "bench.log").read_text()
    figures["bench"] = "BENCH PASS" in log and "BENCH FAIL" not in log
    figures["bench_line"] = next((line for line in log.splitlines() if line.startswith("BENCH")), "no verdict")
    window = dict(line.split() for line in (folder / "window.txt").read_text().splitlines() if line.strip())
    figures["window_ns"] = int(window["width_ps"]) / 1000
    figures["cycles"] = int(window["cycles"])
    figures["period_ns"] = int(window["period_ps"]) / 1000
    return figures, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--partial", default="partial")
    parser.add_argument("--full", default="workload")
    arguments = parser.parse_args()

    results = []

    def check(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    # Read the runs
    runs = {}
    for run in (arguments.idle, arguments.partial, arguments.full):
        figures, missing = read_run(arguments.folder / run)
        if figures is None:
            check(False, f"{run}: missing or empty in {arguments.folder / run}: {', '.join(missing)}")
        else:
            runs[run] = figures

    # Print the figures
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
        widths = [figures["window_ns"] for figures in runs.values()]
        period_ns = max(figures["period_ns"] for figures in runs.values())
        check(max(widths) - min(widths) < period_ns,
              f"window: {min(widths):.3f} to {max(widths):.3f} ns over the runs (within one clk period)")

    # Check the bench and the annotation of each run
    for run, figures in runs.items():
        check(figures["bench"], f"{run} bench on the netlist: {figures['bench_line']}")
        check(figures["annotated"] >= ANNOTATED_LIMIT,
              f"{run} annotation: {100 * figures['annotated']:.1f}% of {figures['pins']} pins from the simulation "
              f"(at least {100 * ANNOTATED_LIMIT:.0f}%)")

    # Compare with full load
    full = runs.get(arguments.full)
    for run, limit in ((arguments.idle, IDLE_LIMIT), (arguments.partial, PARTIAL_LIMIT)):
        if run not in runs or full is None or full["total"] <= 0:
            check(False, f"{run}/{arguments.full}: no ratio, a run is missing")
            continue
        ratio = runs[run]["total"] / full["total"]
        check(ratio <= limit, f"{run}/{arguments.full}: {runs[run]['total']:.3f} / {full['total']:.3f} mW = "
                              f"{100 * ratio:.1f}% (at most {100 * limit:.0f}%)")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
