#!/usr/bin/env python3
# Area breakdown of a flat netlist

import argparse
import bisect
import csv
import re
import sys
import time
from collections import Counter, defaultdict

SCRIPT = "scripts/area_breakdown.py"


class InputError(Exception):
    pass


def progress(message):
    print(f"area_breakdown: {message}", file=sys.stderr, flush=True)


# Cell LEFs
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        skip = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if skip:
                    if key == "END" and (words[1:2] == [skip] or skip == "OBS" and len(words) == 1):
                        skip = None
                    continue
                if macro is None:
                    if key == "MACRO" and len(words) >= 2:
                        macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                    elif key in ("SITE", "PROPERTYDEFINITIONS") or (key == "UNITS" and len(words) == 1):
                        skip = words[1] if key == "SITE" else key
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        macro["pins"][pin] = words[1].lower()
                    elif key == "END" and words[1:2] == [pin]:
                        pin = None
                    continue
                if key == "SIZE":
                    try:
                        macro["size"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable SIZE of {macro['name']}")
                elif key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "PIN":
                    pin = words[1]
                elif key == "OBS":
                    skip = "OBS"
                elif key == "END" and words[1:2] == [macro["name"]]:
                    if macro["size"] is None:
                        raise InputError(f"{path}:{number}: MACRO {macro['name']} has no SIZE")
                    masters[macro["name"]] = macro
                    macro = None
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro['name']} is never closed")
    # Bus pins of a macro are listed bit by bit, so each bit also gives the direction of its bus
    for macro in masters.values():
        for pin, direction in list(macro["pins"].items()):
            base = pin.split("[")[0]
            macro["pins"].setdefault(base, direction)
    return masters


# Netlist tokens and statements
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<punct>[()\[\]{},;:.=])
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.names = []
        self.masters = []
        self.pins = []
        self.ports = {}
        self.vectors = {}
        self.alias = {}
        self.module = None
        self.closed = False

    def read(self):
        text = open(self.path).read()
        self.lines = [0] + [match.end() for match in re.finditer("\n", text)]
        statement = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self.fail(position, f"unreadable text {text[position:position + 20]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            if kind == "name" and value == "endmodule" and not statement:
                self.module_end(match.start())
                continue
            statement.append((kind, value, match.start()))
            if value == ";" and kind == "punct":
                try:
                    self.statement(statement)
                except IndexError:
                    self.fail(statement[0][2], "statement ends too early")
                statement = []
        if position != len(text):
            self.fail(position, f"unreadable text {text[position:position + 20]!r}")
        if statement:
            self.fail(statement[0][2], "statement without its semicolon at the end of the file")
        if self.module is None:
            raise InputError(f"{self.path}: no module")
        if not self.closed:
            raise InputError(f"{self.path}: module {self.module} has no endmodule")

    def line_of(self, offset):
        return bisect.bisect_right(self.lines, offset)

    def fail(self, offset, message):
        raise InputError(f"{self.path}:{self.line_of(offset)}: {message}")

    def module_end(self, offset):
        if self.module is None or self.closed:
            self.fail(offset, "endmodule outside a module")
        self.closed = True

    def statement(self, tokens):
        head = tokens[0][1]
        if tokens[0][0] == "name" and head == "module":
            if self.module is not None:
                self.fail(tokens[0][2], "a second module, while the netlist must be flat")
            if len(tokens) < 3:
                self.fail(tokens[0][2], "module without a name")
            self.module = tokens[1][1]
        elif self.module is None or self.closed:
            self.fail(tokens[0][2], f"statement outside a module: {head}")
        elif tokens[0][0] == "name" and head in ("input", "output", "inout", "wire"):
            self.declaration(tokens)
        elif tokens[0][0] == "name" and head == "assign":
            self.assignment(tokens)
        elif tokens[0][0] in ("name", "escaped") and len(tokens) > 2 and tokens[1][0] in ("name", "escaped") \
                and tokens[2][1] == "(":
            self.instance(tokens)
        else:
            self.fail(tokens[0][2], f"unparsable statement beginning {' '.join(t[1] for t in tokens[:4])}")

    def declaration(self, tokens):
        index = 1
        width = None
        if tokens[index][1] == "[":
            try:
                msb, colon, lsb, close = tokens[index + 1:index + 5]
                if colon[1] != ":" or close[1] != "]":
                    raise ValueError
                width = (int(msb[1]), int(lsb[1]))
            except ValueError:
                self.fail(tokens[index][2], "unreadable range")
            index += 5
        expect_name = True
        for kind, value, offset in tokens[index:]:
            if expect_name:
                if kind not in ("name", "escaped"):
                    self.fail(offset, f"expected a name in the declaration, got {value!r}")
                if width:
                    self.vectors[value] = width
                if tokens[0][1] != "wire":
                    self.ports[value] = tokens[0][1]
            elif value not in (",", ";"):
                self.fail(offset, f"unexpected {value!r} in the declaration")
            expect_name = not expect_name

    def bits(self, tokens, start):
        """Net bits of one expression from tokens[start], with the index after it"""
        kind, value, offset = tokens[start]
        if value == "{" and kind == "punct":
            bits = []
            index = start + 1
            while True:
                part, index = self.bits(tokens, index)
                bits.extend(part)
                separator = tokens[index][1]
                index += 1
                if separator == "}":
                    return bits, index
                if separator != ",":
                    self.fail(tokens[index - 1][2], f"unexpected {separator!r} in a concatenation")
        if kind == "const":
            return [None], start + 1
        if kind not in ("name", "escaped"):
            self.fail(offset, f"unexpected {value!r} in a connection")
        if tokens[start + 1][1] == "[":
            try:
                first = int(tokens[start + 2][1])
                if tokens[start + 3][1] == "]":
                    return [f"{value}[{first}]"], start + 4
                if tokens[start + 3][1] == ":" and tokens[start + 5][1] == "]":
                    last = int(tokens[start + 4][1])
                    step = -1 if first > last else 1
                    return [f"{value}[{bit}]" for bit in range(first, last + step, step)], start + 6
            except (ValueError, IndexError):
                pass
            self.fail(offset, f"unreadable select of {value}")
        if value in self.vectors:
            msb, lsb = self.vectors[value]
            step = -1 if msb > lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], start + 1
        return [value], start + 1

    def assignment(self, tokens):
        left, index = self.bits(tokens, 1)
        if tokens[index][1] != "=":
            self.fail(tokens[index][2], "assign without =")
        right, index = self.bits(tokens, index + 1)
        if tokens[index][1] != ";" or len(left) != len(right):
            self.fail(tokens[0][2], "unreadable assign")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.alias[target] = source

    def instance(self, tokens):
        master, name = tokens[0][1], tokens[1][1]
        connections = []
        index = 3
        closed = tokens[index][1] == ")"
        while not closed:
            if tokens[index][1] != "." or tokens[index + 1][0] != "name" or tokens[index + 2][1] != "(":
                self.fail(tokens[index][2], f"instance {name}: only named connections are read")
            pin = tokens[index + 1][1]
            if tokens[index + 3][1] == ")":
                bits, index = [], index + 4
            else:
                bits, index = self.bits(tokens, index + 3)
                if tokens[index][1] != ")":
                    self.fail(tokens[index][2], f"instance {name}: unreadable connection of pin {pin}")
                index += 1
            connections.append((pin, bits))
            if tokens[index][1] not in (",", ")"):
                self.fail(tokens[index][2], f"instance {name}: unexpected {tokens[index][1]!r}")
            closed = tokens[index][1] == ")"
            index += 1
        if closed and not connections:
            index += 1
        if tokens[index][1] != ";":
            self.fail(tokens[index][2], f"instance {name}: text after the connections")
        self.names.append(name)
        self.masters.append(master)
        self.pins.append(connections)


# Classes by master
CLASSES = ["Scan flops", "Other flops", "Logic", "Buffers", "Inverters", "Clock gates"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def master_class(master, lef):
    if lef["class"].startswith("BLOCK") or master.startswith("fakeram"):
        return "SRAM macros"
    if PHYSICAL.match(master) or lef["class"] in ("CORE WELLTAP", "CORE SPACER") or lef["class"].startswith("ENDCAP"):
        return "Physical cells"
    for prefix, name in (("SDF", "Scan flops"), ("DFF", "Other flops"), ("ASYNC_DFF", "Other flops"),
                         ("DHL", "Other flops"), ("DLL", "Other flops"), ("ICG", "Clock gates"),
                         ("INV", "Inverters"), ("CKINV", "Inverters"), ("BUF", "Buffers"), ("HB", "Buffers")):
        if master.startswith(prefix):
            return name
    return "Logic"


# Families of names that the layout stages give the cells they add
FAMILIES = [
    (re.compile(r"hold\d+$|post_route_hold_\d+$"), "hold"),
    (re.compile(r"rebuffer\d+$"), "timing repair"),
    (re.compile(r"remap\d+$"), "remap"),
    (re.compile(r"load_slew\d+$"), "design repair"),
    (re.compile(r"(input|output)\d+$"), "port"),
    (re.compile(r"clkbuf_\w+$|sram_clock_buffer_\d+$"), "clock tree"),
    (re.compile(r"spare_g\d+_\w+$"), "spare"),
]
UNNAMED = re.compile(r"_\d+_$")
SYNTHESIZED = re.compile(r"_\d+_$|.*[.$\[]")


def family_of(name):
    for pattern, family in FAMILIES:
        if pattern.match(name):
            return family
    if SYNTHESIZED.match(name):
        return "synthesis"
    return "unknown"


# Units by instance path
UNITS = [
    (r"u_engine\.g_lane\[\d+\]\.lane\.g_unit\[", "Distance units", "u_engine.g_lane[*].lane.g_unit[*]"),
    (r"u_engine\.g_lane\[", "Lanes, less their distance units", "u_engine.g_lane[*]"),
    (r"u_engine\.central\.", "Central palette", "u_engine.central"),
    (r"u_engine\.seeder\.", "Seeder", "u_engine.seeder"),
    (r"u_engine\.scheduler\.", "Scheduler", "u_engine.scheduler"),
    (r"u_engine\.g_entry\[\d+\]\.accumulator\.", "Accumulators", "u_engine.g_entry[*].accumulator"),
    (r"u_engine\.g_entry\[\d+\]\.divider\.", "Dividers", "u_engine.g_entry[*].divider"),
    (r"u_engine\.g_entry\[", "Entries, other", "u_engine.g_entry[*]"),
    (r"u_engine\.store\.", "Above-row store", "u_engine.store"),
    (r"u_engine\.escape_selector\.", "Escape selector", "u_engine.escape_selector"),
    (r"u_engine\.", "Engine, other", "u_engine"),
    (r"u_coder\.u_buffer\.", "Result buffer", "u_coder.u_buffer"),
    (r"u_coder\.u_mapper\.u_predictor\.", "Predictor", "u_coder.u_mapper.u_predictor"),
    (r"u_coder\.u_mapper\.", "Palette mapper", "u_coder.u_mapper"),
    (r"u_coder\.u_escape\.", "Escape coder", "u_coder.u_escape"),
    (r"u_coder\.u_sequencer\.u_run_coder\.", "Run coder", "u_coder.u_sequencer.u_run_coder"),
    (r"u_coder\.u_sequencer\.u_escape_emitter\.", "Escape emitter", "u_coder.u_sequencer.u_escape_emitter"),
    (r"u_coder\.u_sequencer\.", "Chunk sequencer", "u_coder.u_sequencer"),
    (r"u_coder\.u_packer\.", "Packer", "u_coder.u_packer"),
    (r"u_coder\.u_fifo\.", "Output FIFO", "u_coder.u_fifo"),
    (r"u_coder\.", "Coder, other", "u_coder"),
    (r"u_pixel_buffer\.", "Pixel buffer", "u_pixel_buffer"),
    (r"u_ingress\.", "Ingress", "u_ingress"),
    (r"u_regfile\.", "Register file", "u_regfile"),
    (r"u_config_core\.", "Configuration core", "u_config_core"),
    (r"u_(core|register)_reset\.", "Reset synchronizers", "u_core_reset, u_register_reset"),
    (r".", "Top level", "pcc"),
]
UNIT_PATTERNS = [(re.compile(pattern), label) for pattern, label, path in UNITS]
UNIT_PATHS = {label: path for pattern, label, path in UNITS}
LAYOUT_UNITS = {"clock tree": "Clock tree", "spare": "Spare cells", "hold": "Hold and repair buffers",
                "timing repair": "Hold and repair buffers", "design repair": "Hold and repair buffers",
                "port": "Port buffers"}
LAYOUT_PATHS = {"Clock tree": "clkbuf_*", "Spare cells": "spare_*",
                "Hold and repair buffers": "hold*, rebuffer*, load_slew*", "Port buffers": "input*, output*",
                "Unassigned logic": "(no register in its cone)", "Unknown names": "(layout, unknown)"}


def unit_of_name(name):
    for pattern, label in UNIT_PATTERNS:
        if pattern.match(name):
            return label


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.count = len(netlist.names)
        self.master = []
        self.kind = []
        self.area = []
        self.family = []
        unknown = Counter()
        for master, name in zip(netlist.masters, netlist.names):
            lef = masters.get(master)
            if lef is None:
                unknown[master] += 1
                self.master.append(None)
                continue
            self.master.append(lef)
            self.kind.append(master_class(master, lef))
            self.area.append(lef["size"])
            self.family.append(family_of(name))
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
            raise InputError(f"{netlist.path}: {sum(unknown.values())} cells of {len(unknown)} masters without a LEF "
                             f"size: {listed}")
        self.connect()

    def connect(self):
        """Driver and loads of every net bit, from the LEF directions"""
        alias = self.netlist.alias

        def root(net):
            seen = 0
            while net in alias:
                net = alias[net]
                seen += 1
                if seen > 1000:
                    raise InputError(f"{self.netlist.path}: assign loop at {net}")
            return net

        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = [[] for _ in range(self.count)]
        self.outputs = [[] for _ in range(self.count)]
        for port, direction in self.netlist.ports.items():
            for bit in self.netlist.bits([("name", port, 0), ("punct", ";", 0)], 0)[0]:
                if direction == "input":
                    self.driver[root(bit)] = (-1, port)
                else:
                    self.loads[root(bit)].append((-1, port))
        for cell in range(self.count):
            pins = self.master[cell]["pins"]
            for pin, bits in self.netlist.pins[cell]:
                direction = pins.get(pin)
                if direction is None:
                    raise InputError(f"{self.netlist.path}: {self.netlist.names[cell]} connects pin {pin}, "
                                     f"which {self.netlist.masters[cell]} does not have")
                for bit in bits:
                    if bit is None:
                        continue
                    net = root(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise InputError(f"{self.netlist.path}: net {net} is driven by {self.netlist.names[cell]} "
                                             f"and by another pin or port")
                        self.driver[net] = (cell, pin)
                        self.outputs[cell].append(net)
                    else:
                        self.loads[net].append((cell, pin))
                        self.inputs[cell].append((pin, net))

    def is_flop(self, cell):
        return cell >= 0 and self.kind[cell] in ("Scan flops", "Other flops")


# By class
def by_class(design):
    rows = {name: [0, 0.0] for name in CLASSES + ["Physical cells", "SRAM macros"]}
    for cell in range(design.count):
        row = rows[design.kind[cell]]
        row[0] += 1
        row[1] += design.area[cell]
    return rows


# By unit
def by_unit(design):
    names = design.netlist.names
    unit = [None] * design.count
    transparent = [False] * design.count
    for cell in range(design.count):
        family = design.family[cell]
        kind = design.kind[cell]
        if kind == "Physical cells":
            continue
        if family in LAYOUT_UNITS:
            unit[cell] = LAYOUT_UNITS[family]
            transparent[cell] = family not in ("clock tree", "spare")
        elif family == "unknown":
            unit[cell] = "Unknown names"
        elif family == "synthesis" and not UNNAMED.match(names[cell]):
            unit[cell] = unit_of_name(names[cell])

    # Give each unnamed cell the unit of the loads it reaches first, through layout buffers, by majority
    named = sum(1 for value in unit if value)
    frontier = [cell for cell in range(design.count) if unit[cell] and unit[cell] in UNIT_PATHS]
    backward = 0
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            stack = [net for pin, net in design.inputs[cell]]
            seen = set()
            while stack:
                net = stack.pop()
                driver = design.driver.get(net, (-1, None))[0]
                if driver < 0 or driver in seen:
                    continue
                seen.add(driver)
                if transparent[driver]:
                    stack.extend(net for pin, net in design.inputs[driver])
                elif unit[driver] is None:
                    votes[driver][unit[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            unit[cell] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
            frontier.append(cell)
        backward += len(frontier)

    # Give what drives no register the unit of its drivers
    forward = 0
    waiting = [cell for cell in range(design.count) if unit[cell] is None and design.kind[cell] != "Physical cells"]
    while waiting:
        progressed = []
        for cell in waiting:
            counter = Counter()
            for pin, net in design.inputs[cell]:
                driver = design.driver.get(net, (-1, None))[0]
                if driver >= 0 and unit[driver] in UNIT_PATHS:
                    counter[unit[driver]] += 1
            if counter:
                progressed.append((cell, max(counter.items(), key=lambda item: (item[1], item[0]))[0]))
        if not progressed:
            break
        for cell, label in progressed:
            unit[cell] = label
        forward += len(progressed)
        waiting = [cell for cell in waiting if unit[cell] is None]
    for cell in waiting:
        unit[cell] = "Unassigned logic"

    rows = defaultdict(lambda: [0, 0, 0.0, 0])
    for cell in range(design.count):
        kind = design.kind[cell]
        if kind == "Physical cells":
            continue
        row = rows[unit[cell]]
        if kind == "SRAM macros":
            row[3] += 1
            continue
        row[0] += 1
        row[1] += design.is_flop(cell)
        row[2] += design.area[cell]
    return rows, {"named": named, "backward": backward, "forward": forward, "left": len(waiting)}


# By cause
def hold_endpoint(design, start):
    """Endpoint kinds that a hold buffer's chain of buffers reaches"""
    kinds = set()
    stack = list(design.outputs[start])
    seen = {start}
    while stack:
        net = stack.pop()
        loads = design.loads.get(net, [])
        if not loads:
            kinds.add("open")
        for cell, pin in loads:
            if cell < 0:
                kinds.add("functional")
            elif design.kind[cell] == "Buffers":
                if cell not in seen:
                    seen.add(cell)
                    stack.extend(design.outputs[cell])
            elif design.kind[cell] == "SRAM macros":
                kinds.add("SRAM input")
            elif design.kind[cell] == "Scan flops" and pin == "SI":
                kinds.add("scan link")
            else:
                kinds.add("functional")
    return kinds


CAUSES = [
    ("hold scan link", "Hold buffers, scan link", "chain ends at a scan flop's SI"),
    ("hold SRAM input", "Hold buffers, SRAM input", "chain ends at an SRAM pin"),
    ("hold functional", "Hold buffers, functional", "chain ends at any other pin or a port"),
    ("timing buffers", "Timing repair buffers", "rebuffer*"),
    ("timing inverters", "Timing repair inverters", "rebuffer*"),
    ("remap", "Timing repair, remapped logic", "remap*"),
    ("design repair", "Design repair buffers", "load_slew*"),
    ("port", "Port buffers", "input*, output*"),
    ("clock buffers", "Clock tree buffers", "clkbuf_*"),
    ("clock inverters", "Clock tree inverters", "clkbuf_*"),
    ("spare", "Spare cells", "spare_*"),
    ("unclassified", "Unclassified", "cause not told"),
]
FLOP_INVERTERS = [
    ("all", "Inverters on flop outputs", "input is a flop's QN"),
    ("layout", "of which added by the layout", "rebuffer*, remap*"),
    ("alone", "of which their flop's only load", "QN has no other load"),
    ("functional", "of which its only load but the scan link", "other loads are SI pins or their hold buffers"),
]


def by_cause(design):
    rows = {key: [0, 0.0] for key, label, rule in CAUSES}
    reasons = Counter()

    def add(key, cell):
        rows[key][0] += 1
        rows[key][1] += design.area[cell]

    for cell in range(design.count):
        family = design.family[cell]
        kind = design.kind[cell]
        if family == "hold":
            kinds = hold_endpoint(design, cell)
            if len(kinds) == 1 and "open" not in kinds:
                add("hold " + kinds.pop(), cell)
            else:
                add("unclassified", cell)
                reasons["hold buffer reaching " + (", ".join(sorted(kinds)) or "nothing")] += 1
        elif family == "timing repair":
            add("timing inverters" if kind == "Inverters" else "timing buffers", cell)
        elif family == "clock tree":
            add("clock inverters" if kind == "Inverters" else "clock buffers", cell)
        elif family in ("remap", "design repair", "port", "spare"):
            add(family, cell)
        elif family == "unknown":
            add("unclassified", cell)
            reasons[f"unknown name {design.netlist.names[cell]}"] += 1
    return rows, reasons


def flop_inverters(design):
    rows = {key: [0, 0.0] for key, label, rule in FLOP_INVERTERS}

    def add(key, cell):
        rows[key][0] += 1
        rows[key][1] += design.area[cell]

    def scan_link(cell, pin):
        if cell < 0:
            return False
        if design.kind[cell] == "Scan flops":
            return pin == "SI"
        return design.family[cell] == "hold" and hold_endpoint(design, cell) == {"scan link"}

    for cell in range(design.count):
        if design.kind[cell] != "Inverters" or not design.inputs[cell]:
            continue
        net = design.inputs[cell][0][1]
        driver, pin = design.driver.get(net, (-1, None))
        if not design.is_flop(driver) or pin != "QN":
            continue
        add("all", cell)
        if design.family[cell] != "synthesis":
            add("layout", cell)
        loads = design.loads[net]
        if len(loads) == 1:
            add("alone", cell)
        if sum(1 for load, load_pin in loads if not scan_link(load, load_pin)) == 1:
            add("functional", cell)
    return rows


# Physical cells of the DEF
def def_components(path):
    counts = Counter()
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    raise InputError(f"{path}: unreadable component line {line.strip()!r}")
                counts[words[2]] += 1
    raise InputError(f"{path}: no complete COMPONENTS section")


def def_physical(path, design, masters, classes):
    """Taps, fillers and decaps of the DEF, after its other cells are matched with the netlist's"""
    components = def_components(path)
    missing = [master for master in components if master not in masters]
    if missing:
        raise InputError(f"{path}: masters without a LEF size: {', '.join(missing[:5])}")
    rows = {}
    others = 0
    for master, count in components.items():
        if master_class(master, masters[master]) != "Physical cells":
            others += count
            continue
        kind = PHYSICAL.match(master).group(1) if PHYSICAL.match(master) else "other physical"
        row = rows.setdefault(kind, [0, 0.0])
        row[0] += count
        row[1] += count * masters[master]["size"]
    listed = design.count - classes["Physical cells"][0]
    if others != listed:
        raise InputError(f"{path} holds {others} cells besides the physical ones and {design.netlist.path} "
                         f"{listed}, so they are not the same layout")
    progress(f"read {sum(components.values())} components of the DEF, {sum(components.values()) - others} physical")
    return rows


# Tables
def number(value, digits=0):
    return f"{value:,.{digits}f}"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" if value != "" else "     -" for value in row[1:])
    return lines + [""]


PHYSICAL_LABELS = {"TAPCELL": "Tap cells of the DEF", "FILLER": "Fillers of the DEF", "DECAP": "Decaps of the DEF",
                   "other physical": "Other physical cells of the DEF"}


def write_outputs(arguments, design, results, runtime):
    classes = results["classes"]
    standard_cells = sum(classes[name][0] for name in CLASSES)
    standard_area = sum(classes[name][1] for name in CLASSES)

    def share(area):
        return f"{100.0 * area / standard_area:.1f}" if standard_area else "0.0"

    records = []
    title = f"Cell area of {arguments.name}"
    source = arguments.netlist + (f" and {arguments.def_file}" if arguments.def_file else "")
    text = [title, "=" * len(title), "",
            f"These tables were generated by {SCRIPT} from {source}. Each cell's area is its LEF SIZE, width by "
            f"height in um2. Shares are of the standard-cell area.", ""]

    # Class rows
    rows = []
    for name in CLASSES:
        count, area = classes[name]
        rows.append([name, number(count), number(area, 1), share(area)])
        records.append(["class", name, count, "", f"{area:.3f}", share(area)])
    rows.append(["**Standard cells**", f"**{number(standard_cells)}**", f"**{number(standard_area, 1)}**", "**100.0**"])
    records.append(["class", "Standard cells", standard_cells, "", f"{standard_area:.3f}", "100.0"])
    apart = [("Physical cells, left out", classes["Physical cells"]), ("SRAM macros, apart", classes["SRAM macros"])]
    apart += [(PHYSICAL_LABELS[kind] + ", left out", row) for kind, row in sorted(results["physical"].items())]
    for label, (count, area) in apart:
        rows.append([label, number(count), number(area, 1), ""])
        records.append(["class", label, count, "", f"{area:.3f}", ""])
    text += ["By class", "--------", ""]
    text += list_table("Cells by class", ["Class", "Cells", "um2", "Share %"], rows, [40, 20, 20, 20])
    text += ["Scan flops are SDF cells and other flops the unscanned DFF cells of the synchronizers. Buffers are BUF "
             "and HB cells, inverters INV and CKINVDC cells, and clock gates ICG cells. Tie cells count as logic. "
             "Taps, fillers and decaps are not standard-cell area. A netlist written without them lists none, so "
             "they are counted from the DEF where one is given.", ""]

    # Unit rows
    units, notes = results["units"]
    order = [label for pattern, label, path in UNITS] + list(LAYOUT_PATHS)
    rows = []
    for label in order:
        if label not in units:
            continue
        cells, flops, area, macros = units[label]
        path = UNIT_PATHS.get(label) or LAYOUT_PATHS[label]
        rows.append([label, f"``{path}``", number(cells), number(flops), number(area, 1), share(area),
                     number(macros) if macros else ""])
        records.append(["unit", label, cells, flops, f"{area:.3f}", share(area)])
    text += ["By unit", "-------", ""]
    text += list_table("Standard cells by unit", ["Unit", "Instances", "Cells", "Flops", "um2", "Share %", "SRAMs"],
                       rows, [22, 30, 10, 10, 10, 9, 9])
    text += [f"Of the {number(design.count)} instances, {number(notes['named'])} are placed by their names. "
             f"Each of the {number(notes['backward'])} unnamed cells that reach a register or macro takes the unit "
             f"of the loads it reaches first, by majority, looking through hold, repair and port buffers. "
             f"{number(notes['forward'])} that reach none take the unit of their drivers, which leaves "
             f"{number(notes['left'])} without a unit. Remapped logic is placed with its unit.", ""]

    # Cause rows
    causes, reasons = results["causes"]
    rows = []
    for key, label, rule in CAUSES:
        count, area = causes[key]
        rows.append([label, rule, number(count), number(area, 1), share(area)])
        records.append(["cause", label, count, "", f"{area:.3f}", share(area)])
    text += ["By cause", "--------", ""]
    text += list_table("Cells added by the layout", ["Cause", "Rule", "Cells", "um2", "Share %"], rows,
                       [30, 34, 12, 12, 12])
    text += ["The layout's cells are told by the names that each stage gives them, so a synthesis netlist has "
             "none. A hold buffer's chain is followed through every buffer to the pins it ends at, and a buffer "
             "whose chain ends at pins of more than one kind is left unclassified.", ""]
    if reasons:
        text += ["Unclassified cells:", ""]
        text += [f"* {reason}: {count}" for reason, count in reasons.most_common(20)] + [""]

    # Flop-output inverter rows
    rows = []
    for key, label, rule in FLOP_INVERTERS:
        count, area = results["flop inverters"][key]
        rows.append([label, rule, number(count), number(area, 1), share(area)])
        records.append(["flop inverters", label, count, "", f"{area:.3f}", share(area)])
    text += list_table("Inverters on flop outputs", ["Inverters", "Rule", "Cells", "um2", "Share %"], rows,
                       [30, 34, 12, 12, 12])
    text += ["The flops have only a QN output, so synthesis inverts each flop whose true output is used. These "
             "inverters overlap the classes above: those that the layout added are also counted by their cause.",
             "", f"The script read {number(design.count)} instances in {runtime:.1f} s.", ""]

    with open(arguments.out, "w") as out:
        out.write("\n".join(text))
    with open(arguments.csv, "w", newline="") as out:
        out.write(f"# generated by {SCRIPT} from {source}\n")
        writer = csv.writer(out)
        writer.writerow(["table", "group", "cells", "flops", "area_um2", "share_pct"])
        writer.writerows(records)


def main():
    parser = argparse.ArgumentParser(description="Cell area of a flat netlist by class, unit and cause")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--name", required=True, help="label of the netlist in the title")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--csv", help="CSV beside them (default: the tables' name with .csv)")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, for its taps and fillers")
    arguments = parser.parse_args()
    if not arguments.csv:
        arguments.csv = re.sub(r"\.rst$", "", arguments.out) + ".csv"
    started = time.time()
    try:
        masters = read_lefs(arguments.lef)
        progress(f"read {len(masters)} masters from {len(arguments.lef)} LEF files")
        netlist = Netlist(arguments.netlist)
        netlist.read()
        progress(f"read {len(netlist.names)} instances of module {netlist.module} from {arguments.netlist}")
        design = Design(netlist, masters)
        results = {"classes": by_class(design)}
        results["units"] = by_unit(design)
        notes = results["units"][1]
        progress(f"units: {notes['named']} by name, {notes['backward']} by their loads, "
                 f"{notes['forward']} by their drivers, {notes['left']} unassigned")
        results["causes"] = by_cause(design)
        results["flop inverters"] = flop_inverters(design)
        results["physical"] = {}
        if arguments.def_file:
            results["physical"] = def_physical(arguments.def_file, design, masters, results["classes"])
        write_outputs(arguments, design, results, time.time() - started)
    except (InputError, OSError) as error:
        sys.exit(f"area_breakdown: FAIL {error}")
    progress(f"wrote {arguments.out} and {arguments.csv} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
