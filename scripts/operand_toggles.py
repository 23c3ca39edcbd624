#!/usr/bin/env python3
# Distance unit input toggles

import argparse
import re
import sys
from pathlib import Path

LANES = 8
ENTRIES = 8
PIXEL_BITS = 30

UNIT_LINE = re.compile(
    r"^TOGGLES \S*g_lane\[(\d+)\]\.lane\.g_unit\[(\d+)\]\.unit\.operand_monitor (\w+) from_ns ([\d.]+) "
    r"cycles (\d+) operand (\d+) entry_copy (\d+) open (\d+) distance_enable (\d+)$")
CUT_LINE = re.compile(r"^TOGGLES \S+ window cut short", re.M)


class RunError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise RunError(f"{path} is missing")
    return path.read_text(errors="replace")


def marker(text, name, path):
    values = re.findall(rf"^FIGURE {name} ([\d.]+)$", text, re.M)
    if len(values) != 1:
        raise RunError(f"{path} has {len(values)} {name} lines, not one")
    return values[0]


def verdict(folder, step):
    text = read_text(folder / f"{step}.log")
    status = read_text(folder / f"{step}.exit").strip()
    if status != "0":
        raise RunError(f"{folder / step}.log ended with exit {status}")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL|%Error|Assertion failed", text):
        raise RunError(f"{folder / step}.log has no clean BENCH PASS")
    return text


def read_run(folder, run, form, cycles):
    bench = verdict(folder, "bench")
    window = verdict(folder, "window")

    # The second run must repeat the first one's timing
    start = marker(bench, f"{run}_start_ns", folder / "bench.log")
    if marker(window, f"{run}_start_ns", folder / "window.log") != start:
        raise RunError(f"{folder}/window.log starts the {run} stretch at another time than bench.log")
    if CUT_LINE.search(window):
        raise RunError(f"{folder}/window.log: the run ended inside the window")

    units = {}
    for line in window.splitlines():
        if not line.startswith("TOGGLES "):
            continue
        match = UNIT_LINE.match(line)
        if not match:
            raise RunError(f"{folder}/window.log: unreadable line '{line}'")
        lane, entry = int(match[1]), int(match[2])
        if match[3] != form:
            raise RunError(f"{folder}/window.log: unit {lane}.{entry} is the {match[3]} form, not {form}")
        if match[4] != start:
            raise RunError(f"{folder}/window.log: unit {lane}.{entry} counted from {match[4]} ns, not {start}")
        if int(match[5]) != cycles:
            raise RunError(f"{folder}/window.log: unit {lane}.{entry} counted {match[5]} cycles, not {cycles}")
        if (lane, entry) in units:
            raise RunError(f"{folder}/window.log: unit {lane}.{entry} reported twice")
        units[(lane, entry)] = {
            "operand": int(match[6]) / (PIXEL_BITS * cycles),
            "entry_copy": int(match[7]) / (PIXEL_BITS * cycles),
            "open": int(match[8]),
            "used": int(match[9]) > 0,
        }

    expected = {(lane, entry) for lane in range(LANES) for entry in range(ENTRIES)}
    if set(units) != expected:
        raise RunError(f"{folder}/window.log reports {len(units)} units, not the {len(expected)} expected")
    return float(start), units


def mean(values):
    return sum(values) / len(values) if values else None


def rate(value):
    return "-" if value is None else f"{value:.6f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--build", nargs=4, action="append", required=True, metavar=("NAME", "FORM", "FOLDER", "TITLE"),
                        help="a build, the unit form its monitor must report, its runs' folder and its title")
    parser.add_argument("--judge", action="append", default=[], help="a build whose unused units must hold")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--units", type=Path, required=True)
    arguments = parser.parse_args()

    names = [build[0] for build in arguments.build]
    missing = [name for name in arguments.judge if name not in names]
    if not arguments.judge or missing:
        sys.exit(f"FAIL operand toggles: nothing to judge ({' '.join(missing) or 'no --judge'})")

    # Read every run of every build
    results = {}
    failures = []
    for name, form, folder, title in arguments.build:
        for run in arguments.runs:
            print(f"toggles: reading {name} {run}")
            try:
                results[(name, run)] = read_run(Path(folder) / run, run, form, arguments.cycles)
            except RunError as error:
                failures.append(f"FAIL operand toggles {name} {run}: {error}")

    # Summary by build and run
    titles = {name: title for name, _, _, title in arguments.build}
    header = ("Build", "Run", "Start (ns)", "Used", "Unused", "Operand, unused", "Operand, used",
              "Entry copy, unused", "Entry copy, used")
    rows = []
    for name in names:
        for run in arguments.runs:
            if (name, run) not in results:
                rows.append((titles[name], run, "-", "-", "-", "not measured", "-", "-", "-"))
                continue
            start, units = results[(name, run)]
            used = [unit for unit in units.values() if unit["used"]]
            unused = [unit for unit in units.values() if not unit["used"]]
            rows.append((titles[name], run, f"{start:.1f}", str(len(used)), str(len(unused)),
                         rate(mean([unit["operand"] for unit in unused])),
                         rate(mean([unit["operand"] for unit in used])),
                         rate(mean([unit["entry_copy"] for unit in unused])),
                         rate(mean([unit["entry_copy"] for unit in used]))))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = [" | ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    table.insert(1, "-+-".join("-" * width for width in widths))

    # Judge the unused units of each judged build
    verdicts = []
    for name in arguments.judge:
        for run in arguments.runs:
            if (name, run) not in results:
                continue
            _, units = results[(name, run)]
            unused = {key: unit for key, unit in units.items() if not unit["used"]}
            toggling = {key: unit for key, unit in unused.items() if unit["operand"] > 0}
            if not unused:
                failures.append(f"FAIL operand toggles {name} {run}: every unit was used, so none can be judged")
            elif toggling:
                (lane, entry), worst = max(toggling.items(), key=lambda item: item[1]["operand"])
                failures.append(f"FAIL operand toggles {name} {run}: {len(toggling)} of {len(unused)} unused units toggle "
                                f"their operand, up to {worst['operand']:.6f} a bit a cycle (lane {lane}, entry {entry})")
            else:
                verdicts.append(f"PASS operand toggles {name} {run}: {len(unused)} unused units hold their operand")

    # One row a unit, each run's use and rates side by side
    keys = [(name, run) for name in names for run in arguments.runs if (name, run) in results]
    unit_header = ["Lane", "Entry"] + [f"{name} {run}" for name, run in keys]
    unit_rows = []
    for lane in range(LANES):
        for entry in range(ENTRIES):
            cells = [str(lane), str(entry)]
            for key in keys:
                unit = results[key][1][(lane, entry)]
                cells.append(f"{'used' if unit['used'] else 'unused'} {unit['operand']:.6f} {unit['entry_copy']:.6f}")
            unit_rows.append(cells)
    unit_widths = [max(len(row[column]) for row in unit_rows + [unit_header]) for column in range(len(unit_header))]
    unit_table = ["  ".join(cell.ljust(width) for cell, width in zip(row, unit_widths)).rstrip()
                  for row in [unit_header] + unit_rows]

    # Write both tables and the verdicts
    outcome = verdicts + failures
    summary = [f"Toggle rate of the distance units' inputs over {arguments.cycles} core clock cycles from each run's "
               f"start marker, in changes a bit a cycle, averaged over the units of each group. A unit counts as used "
               f"where its distance enable was high in the window.", ""] + table + [""] + outcome
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(summary) + "\n")
    arguments.units.write_text("Use, operand rate and entry copy rate of every unit\n\n" + "\n".join(unit_table) + "\n")
    print("\n".join(table))
    print("\n".join(outcome))
    print(f"{len(verdicts)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
