#!/usr/bin/env python3
# Idle activity of the final netlist

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(([^;]*)\)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
RECORD = re.compile(r"^\s*\((\S+)\s+\(T0\s+\d+\)\s*\(T1\s+(\d+)\)\s*\(TX\s+\d+\)\s*\(TC\s+(\d+)\)\s*\)")
CONSTANT = re.compile(r"^\d*'[bB][01]$")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
LABEL = "idle-activity"


def stop(message):
    print(f"FAIL {LABEL}: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"idle-activity: {message}", flush=True)


def net_name(text):
    # Drop the escape of an escaped identifier, as the activity file drops its own
    return text[1:].strip() if text.startswith("\\") else text.strip()


def block_of(name):
    parts = name.split(".")
    block = ".".join(parts[:min(2, len(parts) - 1)])
    return block or "top"


def read_liberty(paths, wanted):
    """Kind and pins of each wanted cell: flop, gate or logic, with each pin's direction and role."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kind = "flop"
            else:
                kind = "logic"
            pins = {}
            marks = list(PIN.finditer(body))
            for number, mark in enumerate(marks):
                chunk = body[mark.end():marks[number + 1].start() if number + 1 < len(marks) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
                pins[mark.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "clock": bool(re.search(r"\b(clock|clock_gate_clock_pin)\s*:\s*true", chunk)),
                    "enable": bool(re.search(r"\bclock_gate_enable_pin\s*:\s*true", chunk)),
                }
            cells[name] = {"kind": kind, "pins": pins}
    return cells


def read_netlist(path):
    """Text of the netlist and its instances, each with cell, connections and span."""
    progress(f"reading {path}")
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"cannot read the netlist: {error}")
    instances = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        pins = {pin: value for pin, value in CONNECTION.findall(match.group(3))}
        instances[net_name(match.group(2))] = {"cell": cell, "pins": pins, "span": match.span()}
    if not instances:
        stop(f"{path} has no instances")
    return text, instances


def load(arguments):
    text, instances = read_netlist(arguments.netlist)
    wanted = {instance["cell"] for instance in instances.values()}
    progress(f"{len(instances)} instances of {len(wanted)} cells, reading {len(arguments.liberty)} libraries")
    cells = read_liberty(arguments.liberty, wanted)
    unknown = sorted(wanted - set(cells))
    if unknown:
        stop(f"{len(unknown)} cells of the netlist are in no library read: {', '.join(unknown[:5])}")
    return text, instances, cells


def macros_of(instances):
    return sorted(name for name, instance in instances.items() if instance["cell"].startswith("fakeram"))


def clock_pin(cell):
    clocks = [pin for pin, role in cell["pins"].items() if role["clock"] and role["direction"] == "input"]
    return clocks[0] if len(clocks) == 1 else None


def find_gate(net, drivers, instances, cells):
    """The clock gate whose output reaches net through buffers and inverters, or the reason there is none."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in drivers:
            return None, f"its clock reaches net {net}, which no cell drives, through buffers and inverters alone"
        name, _ = drivers[net]
        instance = instances[name]
        cell = cells[instance["cell"]]
        if cell["kind"] == "gate":
            return name, None
        inputs = [pin for pin, role in cell["pins"].items() if role["direction"] == "input"]
        outputs = [pin for pin, role in cell["pins"].items() if role["direction"] == "output"]
        if cell["kind"] != "logic" or len(inputs) != 1 or len(outputs) != 1 or inputs[0] not in instance["pins"]:
            return None, f"net {net} is driven by {name} ({instance['cell']}), not a buffer, inverter or clock gate"
        net = net_name(instance["pins"][inputs[0]])
    return None, f"net {net} lies on a loop"


def read_activity(path, scope, clock):
    """Toggle count of each net directly under scope, checked against the window beside the file."""
    activity = Path(path)
    if not activity.is_file() or activity.stat().st_size == 0:
        stop(f"activity file {path} is missing or empty")
    window = activity.parent / "window.txt"
    if not window.is_file():
        stop(f"window file {window} is missing")
    try:
        figures = dict(line.split(None, 1) for line in window.read_text().splitlines() if line.strip())
        width_ps = int(figures["width_ps"])
        cycles = int(figures["cycles"])
        period_ps = int(figures["period_ps"])
    except (KeyError, ValueError):
        stop(f"{window} does not give width_ps, cycles and period_ps")
    if width_ps <= 0 or cycles <= 0 or period_ps <= 0:
        stop(f"{window} gives an empty window")

    text = activity.read_text()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
    if not timescale or not duration:
        stop(f"{path} has no TIMESCALE or DURATION")
    duration_ps = int(duration.group(1)) * int(timescale.group(1)) * UNITS_PS[timescale.group(2)]
    if abs(duration_ps - width_ps) >= 1:
        stop(f"{path} covers {duration_ps:.0f} ps, the window in {window} is {width_ps} ps")
    if text.count("(") != text.count(")"):
        stop(f"{path} is cut short")

    # Keep the records of the scope's own nets
    # The macro instances below it hold the same wires under their pin names.
    unit_ps = int(timescale.group(1)) * UNITS_PS[timescale.group(2)]
    path_now, blocks, toggles, high_ps = [], [], {}, {}
    for line in text.splitlines():
        opened = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
        if opened:
            blocks.append("INSTANCE")
            path_now.append(opened.group(1).replace("\\", ""))
        elif re.match(r"\s*\(NET\s*$", line):
            blocks.append("NET")
        elif re.match(r"\s*\)\s*$", line):
            if blocks and blocks.pop() == "INSTANCE":
                path_now.pop()
        elif path_now == scope and blocks and blocks[-1] == "NET":
            record = RECORD.match(line)
            if record:
                name = record.group(1).replace("\\", "")
                high_ps[name] = int(record.group(2)) * unit_ps
                toggles[name] = int(record.group(3))
    if not toggles:
        stop(f"{path} has no nets under {'/'.join(scope)}")
    progress(f"read {path}: {len(toggles)} nets over {width_ps / 1000:.1f} ns ({cycles} cycles of {period_ps} ps)")

    # Check that the clock ran through the window
    expected = 2 * width_ps // period_ps
    if clock not in toggles:
        stop(f"{path} has no record of clock port {clock}")
    if abs(toggles[clock] - expected) > 2:
        stop(f"clock port {clock} toggled {toggles[clock]} times in the window, not {expected}")
    progress(f"clock port {clock} toggled {toggles[clock]} times")
    return toggles, high_ps, period_ps


def check(arguments):
    _, instances, cells = load(arguments)
    toggles, _, _ = read_activity(arguments.activity, arguments.scope.split("/"), arguments.clock)
    failures = []

    # Measure the clock pin of every SRAM
    macros = macros_of(instances)
    progress(f"{len(macros)} SRAM macros")
    held = 0
    for name in macros:
        net = net_name(instances[name]["pins"].get("clk", ""))
        if not net:
            failures.append(f"sram {name}: clk pin is not connected")
        elif CONSTANT.match(net):
            failures.append(f"sram {name}: clk pin is tied to {net}")
        elif net not in toggles:
            failures.append(f"sram {name}: clk net {net} has no record in the activity file")
        else:
            count = toggles[net]
            progress(f"sram {name} clk net {net}: {count} toggles")
            if count:
                failures.append(f"sram {name}: clk net {net} toggled {count} times")
            else:
                held += 1
    if len(macros) != arguments.macros:
        failures.append(f"found {len(macros)} SRAM macros, not {arguments.macros}")

    # Count each SRAM's clock pulses against its access cycles in a window with traffic
    # At idle the engine gate stops every SRAM gate's clock too, so a gate held open shows only here.
    if arguments.access_activity:
        busy_toggles, busy_high, period_ps = read_activity(arguments.access_activity, arguments.scope.split("/"),
                                                           arguments.clock)
        for name in macros:
            clock_net = net_name(instances[name]["pins"].get("clk", ""))
            enable_net = net_name(instances[name]["pins"].get("ce_in", ""))
            if clock_net not in busy_toggles or enable_net not in busy_high:
                failures.append(f"sram {name}: clk or ce_in net has no record in {arguments.access_activity}")
                continue
            pulses = busy_toggles[clock_net] // 2
            access = round(busy_high[enable_net] / period_ps)
            progress(f"sram {name} with traffic: {pulses} clock pulses in {access} access cycles")
            if pulses > access + 1:
                failures.append(f"sram {name}: clk net {clock_net} pulsed {pulses} times in {access} access cycles")

    # Sort the flops by the activity of their clock pins
    flops, spares, free_running, unclassified = 0, [], [], []
    for name in sorted(instances):
        instance = instances[name]
        cell = cells[instance["cell"]]
        if cell["kind"] != "flop":
            continue
        pin = clock_pin(cell)
        net = net_name(instance["pins"].get(pin, "")) if pin else ""
        if name.startswith("spare_"):
            spares.append((name, toggles.get(net, 0)))
            continue
        if not net:
            unclassified.append(f"{name} ({instance['cell']}): no clock pin or no net on it")
            continue
        if CONSTANT.match(net):
            count = 0
        elif net in toggles:
            count = toggles[net]
        else:
            unclassified.append(f"{name}: clock net {net} has no record in the activity file")
            continue
        flops += 1
        if count:
            free_running.append((name, instance["cell"], net, count))
    for line in unclassified[:10]:
        print(f"FAIL idle-activity flop {line}", flush=True)
    if unclassified:
        failures.append(f"{len(unclassified)} flops could not be classified")

    # Report the free-running flops by block
    by_block = Counter(block_of(name) for name, *_ in free_running)
    progress(f"free-running flops by block ({len(by_block)} blocks):")
    for block, count in sorted(by_block.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {block:<40} {count:6d}", flush=True)
    still = flops - len(free_running)
    share = still / flops if flops else 0.0
    progress(f"{len(free_running)} of {flops} flops have a toggling clock, {still} ({share:.1%}) held still")
    spare_toggled = sum(1 for _, count in spares if count)
    progress(f"{len(spares)} spare flops listed apart, {spare_toggled} of them with a toggling clock")

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with report.open("w") as handle:
        handle.write(f"# Generated by scripts/idle_activity.py from {arguments.netlist} and {arguments.activity}\n")
        handle.write("# block instance cell clock_net toggles\n")
        for name, cell_name, net, count in free_running:
            handle.write(f"{block_of(name)} {name} {cell_name} {net} {count}\n")
    progress(f"wrote {report}")

    # Give the verdict
    for failure in failures:
        print(f"FAIL idle-activity {failure}", flush=True)
    if failures:
        print(f"FAIL idle-activity: {held} of {len(macros)} SRAM clock pins held still in the idle window", flush=True)
        return 1
    print(f"PASS idle-activity: all {len(macros)} SRAM clock pins held still in the idle window", flush=True)
    return 0


def plant(arguments):
    text, instances, cells = load(arguments)

    # Find the driver of every net
    drivers = {}
    for name, instance in instances.items():
        for pin, value in instance["pins"].items():
            role = cells[instance["cell"]]["pins"].get(pin)
            if role and role["direction"] == "output" and value:
                drivers[net_name(value)] = (name, pin)

    # Take the first SRAM whose clock comes from a gate
    macros = macros_of(instances)
    for name in macros:
        net = net_name(instances[name]["pins"].get("clk", ""))
        gate, reason = find_gate(net, drivers, instances, cells) if net else (None, "clk pin is not connected")
        if gate:
            break
        progress(f"sram {name}: no clock gate, {reason}")
    else:
        stop(f"no SRAM clock gate in {arguments.netlist}: none of its {len(macros)} SRAM clock pins is gated")

    # Tie the gate's enable high in a copy
    instance = instances[gate]
    enables = [pin for pin, role in cells[instance["cell"]]["pins"].items() if role["enable"]]
    if len(enables) != 1 or enables[0] not in instance["pins"]:
        stop(f"clock gate {gate} ({instance['cell']}) has no connected enable pin")
    start, end = instance["span"]
    body, count = re.subn(r"\." + enables[0] + r"\s*\([^()]*\)", f".{enables[0]}(1'b1)", text[start:end])
    if count != 1:
        stop(f"found {count} connections of {enables[0]} on {gate}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:start] + body + text[end:])
    Path(arguments.out).with_suffix(".planted").write_text(f"{name}\n")
    progress(f"tied {enables[0]} of clock gate {gate} high, in front of sram {name}; wrote {arguments.out}")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", action="append", required=True, help="one library, given once a file")
commands = parser.add_subparsers(dest="command", required=True)
checking = commands.add_parser("check", help="measure the idle window's SRAM clocks and flop clocks")
checking.add_argument("--activity", required=True, help="activity file, with window.txt beside it")
checking.add_argument("--scope", default="pcc_tb/dut")
checking.add_argument("--clock", default="clk", help="clock port that must run through the window")
checking.add_argument("--macros", type=int, default=10)
checking.add_argument("--report", required=True, help="list of the flops with a toggling clock")
checking.add_argument("--access-activity", help="activity file of a window with traffic, with window.txt beside it")
planting = commands.add_parser("plant", help="copy the netlist with one SRAM clock gate always enabled")
planting.add_argument("--out", required=True)
arguments = parser.parse_args()
if arguments.command == "plant":
    LABEL = "idle-activity-fault"
sys.exit(check(arguments) if arguments.command == "check" else plant(arguments))
