#!/usr/bin/env python3
# Netlist copy for equivalence

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# The kit's integrated clock gates
CLOCK_GATE = re.compile(r"ICG")

# Suffix that synthesis gives a register's flip-flop, as in engine_hold[0]$_SDFFE_PP0P_
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Each family with its dual, whose cells have the same pins
DUALS = [("NAND", "NOR"), ("AND", "OR"), ("XNOR", "XOR"), ("AOI", "OAI"), ("AO", "OA")]


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def module_header(text):
    start = re.search(r"\bmodule\s+\w+\s*\(", text)
    if start is None:
        fail("no module header")
    return start.end(), text.index(");", start.end())


def drop_output(text, port):
    # Cut the port from the header
    open_at, close_at = module_header(text)
    names = [name.strip() for name in text[open_at:close_at].split(",")]
    if port not in names:
        fail(f"no port {port} in the header")
    names.remove(port)
    text = text[:open_at] + ",\n    ".join(names) + text[close_at:]

    # Keep the nets that drove it as a plain wire
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port}")
    print(f"netlist_copy: output {port} taken off")
    return text


def instance_matches(text):
    # Yield each instance as a match: cell, name and connections
    body_at = module_header(text)[1]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(([^;]*)\)\s*;", re.M)
    for match in pattern.finditer(text, body_at):
        if match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            yield match


def connections(match):
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))


def instances(text):
    # Yield cell, name, connections and the span of the cell name
    for match in instance_matches(text):
        yield match.group(1), match.group(2), connections(match), match.span(1)


def swap_behind(text, port):
    # Find the first logic gate behind the port, through buffers and inverters
    driver_of = {}
    for cell, name, pins, span in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = (cell, name, pins, span)
    net = port
    while True:
        if net not in driver_of:
            fail(f"net {net} behind {port} has no cell driving it")
        cell, name, pins, span = driver_of[net]
        if not re.match(r"(BUF|INV|HB)", cell):
            break
        net = pins["A"]

    # Give it the function of its dual
    for first, second in DUALS:
        for old, new in ((first, second), (second, first)):
            if cell.startswith(old) and cell[len(old)].isdigit():
                swapped = new + cell[len(old):]
                print(f"netlist_copy: instance {name} behind {port} changed from {cell} to {swapped}")
                return text[:span[0]] + swapped + text[span[1]:]
    fail(f"cell {cell} of {name} behind {port} has no dual")


def drop_idle_gates(text):
    # Find the clock gates whose gated clock goes nowhere, as the spare gates do
    idle = []
    for match in instance_matches(text):
        pins = connections(match)
        if CLOCK_GATE.match(match.group(1)) and not any(net for pin, net in pins.items() if pin in OUTPUT_PINS):
            idle.append(match)
    if not idle:
        return text

    # Cut them with their lines
    pieces = []
    last = 0
    for match in idle:
        start = text.rindex("\n", 0, match.start(1)) + 1
        end = match.end() + 1 if text[match.end():match.end() + 1] == "\n" else match.end()
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    print(f"netlist_copy: {len(idle)} clock gates that clock nothing taken off, "
          f"from {idle[0].group(2)} to {idle[-1].group(2)}")
    return "".join(pieces)


def invert_before(text, register):
    # Find the flip-flop that holds the register, and the first logic gate behind its data pin
    driver_of = {}
    flop = None
    for match in instance_matches(text):
        pins = connections(match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = match
        name = match.group(2).lstrip("\\").strip()
        if "D" in pins and CELL_SUFFIX.sub("", name) == register:
            if flop is not None:
                fail(f"register {register} is held by {flop.group(2)} and {match.group(2)}")
            flop = match
    if flop is None:
        fail(f"no flip-flop holds register {register}")
    net = connections(flop)["D"]
    while True:
        if net not in driver_of:
            fail(f"net {net} before register {register} has no cell driving it")
        gate = driver_of[net]
        if not re.match(r"(BUF|INV|HB)", gate.group(1)):
            break
        net = connections(gate)["A"]
    if "CLK" in connections(gate):
        fail(f"register {register} loads straight from {gate.group(2)}, with no logic gate between")

    # Take the first input, by pin name, that no tie cell holds
    pins = connections(gate)
    inputs = [pin for pin in sorted(pins) if pin not in OUTPUT_PINS and pins[pin]
              and not re.fullmatch(r"\d+'[bh][01]", pins[pin])
              and not (pins[pin] in driver_of and driver_of[pins[pin]].group(1).startswith("TIE"))]
    if not inputs:
        fail(f"gate {gate.group(2)} before register {register} has no input to invert")
    pin = inputs[0]

    # Put the netlist's most used inverter into that input
    counts = {}
    for match in instance_matches(text):
        if match.group(1).startswith("INV"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        fail("the netlist has no inverter to plant")
    inverter = max(sorted(counts), key=counts.get)
    if re.search(r"\bplanted_(inverter|net)\b", text):
        fail("the netlist already holds planted_inverter or planted_net")
    line_at = text.rindex("\n", 0, gate.start(1)) + 1
    rewired, count = re.subn(r"(\.%s\s*\(\s*)%s(\s*\))" % (pin, re.escape(pins[pin])), r"\1planted_net\2",
                             text[line_at:gate.end()])
    if count != 1:
        fail(f"input {pin} of gate {gate.group(2)} is not connected once")

    # An escaped name ends at a blank
    source = pins[pin] + (" " if pins[pin].startswith("\\") else "")
    planted = f" {inverter} planted_inverter (.A({source}),\n    .Y(planted_net));\n"
    text = text[:line_at] + planted + rewired + text[gate.end():]
    header_end = module_header(text)[1] + 2
    text = text[:header_end] + "\n  wire planted_net;" + text[header_end:]
    print(f"netlist_copy: instance {gate.group(2)} ({gate.group(1)}) before register {register}: "
          f"input {pin} ({pins[pin]}) inverted by planted_inverter ({inverter})")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--swap-behind", metavar="PORT",
                    help="plant a fault in the first logic gate that drives PORT")
parser.add_argument("--drop-idle-gates", action="store_true",
                    help="take off the clock gates whose gated clock drives nothing")
parser.add_argument("--invert-before", metavar="REGISTER",
                    help="plant a fault: invert an input of the first logic gate before the register's data pin")
arguments = parser.parse_args()

print(f"netlist_copy: reading {arguments.source}")
with open(arguments.source) as source:
    netlist = source.read()
for port in arguments.drop_output:
    netlist = drop_output(netlist, port)
if arguments.swap_behind:
    netlist = swap_behind(netlist, arguments.swap_behind)
if arguments.drop_idle_gates:
    netlist = drop_idle_gates(netlist)
if arguments.invert_before:
    netlist = invert_before(netlist, arguments.invert_before)
with open(arguments.copy, "w") as copy:
    copy.write(netlist)
print(f"netlist_copy: wrote {arguments.copy}")
