#!/usr/bin/env python3
# Netlist copy for equivalence

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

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


def instances(text):
    # Yield cell, name, connections and the span of the cell name
    body_at = module_header(text)[1]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(([^;]*)\)\s*;", re.M)
    for match in pattern.finditer(text, body_at):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        yield cell, match.group(2), pins, match.span(1)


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


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--swap-behind", metavar="PORT",
                    help="plant a fault in the first logic gate that drives PORT")
arguments = parser.parse_args()

print(f"netlist_copy: reading {arguments.source}")
with open(arguments.source) as source:
    netlist = source.read()
for port in arguments.drop_output:
    netlist = drop_output(netlist, port)
if arguments.swap_behind:
    netlist = swap_behind(netlist, arguments.swap_behind)
with open(arguments.copy, "w") as copy:
    copy.write(netlist)
print(f"netlist_copy: wrote {arguments.copy}")
