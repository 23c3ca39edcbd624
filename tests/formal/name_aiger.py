#!/usr/bin/env python3
"""AIGER symbols for the sequential proofs"""

import os
import re
import sys

USAGE = "usage: name_aiger.py NETLIST.aig NETLIST.vmap OUTPUT.aig [--complement REGISTER=PARTNER].."


def read_number(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        if byte < 0x80:
            return value, position
        shift += 7


def write_number(value):
    encoded = bytearray()
    while value >= 0x80:
        encoded.append((value & 0x7F) | 0x80)
        value >>= 7
    encoded.append(value)
    return bytes(encoded)


def read_aiger(path):
    data = open(path, "rb").read()
    position = data.index(b"\n") + 1
    fields = data[:position].split()
    if fields[0] != b"aig" or len(fields) != 6:
        sys.exit(f"name_aiger: {path}: expected a plain binary AIGER header, found {data[:position]!r}")
    _, inputs, latches, outputs, gates = (int(field) for field in fields[1:])

    # Read the latch and output lines, then the delta-coded gates
    lines = []
    for _ in range(latches + outputs):
        end = data.index(b"\n", position)
        lines.append([int(field) for field in data[position:end].split()])
        position = end + 1
    pairs = []
    for index in range(gates):
        left = 2 * (inputs + latches + index + 1)
        delta0, position = read_number(data, position)
        delta1, position = read_number(data, position)
        pairs.append((left - delta0, left - delta0 - delta1))
    return {"inputs": inputs, "latches": latches, "outputs": outputs,
            "latch_lines": lines[:latches], "output_lines": lines[latches:], "gates": pairs}


def invert_input(aiger, index):
    variable = index + 1

    def flip(literal):
        return literal ^ 1 if literal >> 1 == variable else literal

    aiger["latch_lines"] = [[flip(line[0])] + line[1:] for line in aiger["latch_lines"]]
    aiger["output_lines"] = [[flip(line[0])] for line in aiger["output_lines"]]
    aiger["gates"] = [tuple(sorted((flip(a), flip(b)), reverse=True)) for a, b in aiger["gates"]]


def write_aiger(aiger, path, symbols):
    inputs, latches, gates = aiger["inputs"], aiger["latches"], aiger["gates"]
    with open(path, "wb") as stream:
        stream.write(f"aig {inputs + latches + len(gates)} {inputs} {latches} {aiger['outputs']} "
                     f"{len(gates)}\n".encode())
        for line in aiger["latch_lines"] + aiger["output_lines"]:
            stream.write((" ".join(str(field) for field in line) + "\n").encode())
        for index, (right0, right1) in enumerate(gates):
            left = 2 * (inputs + latches + index + 1)
            stream.write(write_number(left - right0) + write_number(right0 - right1))
        stream.write(symbols.encode())
        stream.write(b"c\nNamed by tests/formal/name_aiger.py\n")


def register_name(name):
    # Drop the parts that clk2fflogic numbers afresh in each run
    name = re.sub(r"^\$auto\$clk2fflogic\.cc:\d+:sample_data\$", "", name)
    name = re.sub(r"#sampled\$\d+$", "", name)
    return name.lstrip("\\")


def main():
    arguments = sys.argv[1:]
    complements = {}
    while "--complement" in arguments:
        at = arguments.index("--complement")
        register, _, partner = arguments[at + 1].partition("=")
        complements[register] = partner
        del arguments[at:at + 2]
    if len(arguments) != 3:
        sys.exit(USAGE)
    netlist, map_file, output = arguments
    aiger = read_aiger(netlist)

    # Name every input and output
    # Yosys names only the ports. It orders the start inputs of write_aiger -zinit by its cells, which
    # differ between two copies of a design, and the checker pairs inputs by name, so each start input
    # is named after its register. A complemented register takes the name of its partner.
    names = {}
    inverted = []
    for line in open(map_file):
        fields = line.split(maxsplit=3)
        if not fields or fields[0] not in ("input", "init", "output"):
            continue
        kind, index, bit, name = fields[0], int(fields[1]), int(fields[2]), fields[3].strip()
        if kind == "init":
            name = register_name(name)
            if name in complements:
                name = complements.pop(name)
                inverted.append(index)
            name = "start:" + name
        key = ("o" if kind == "output" else "i") + str(index)
        names[key] = f"{name}[{bit}]"

    # Check that every symbol has one name of its own
    if complements:
        sys.exit(f"name_aiger: no register {', '.join(complements)} in {map_file}")
    for prefix, count in (("i", aiger["inputs"]), ("o", aiger["outputs"])):
        missing = [f"{prefix}{index}" for index in range(count) if f"{prefix}{index}" not in names]
        if missing:
            sys.exit(f"name_aiger: {len(missing)} of {count} {prefix} symbols have no name in {map_file}")
    taken = {}
    for key, name in names.items():
        if name in taken:
            sys.exit(f"name_aiger: {key} and {taken[name]} would both be {name}")
        taken[name] = key

    # Invert the start inputs of complemented registers
    for index in inverted:
        invert_input(aiger, index)
        print(f"name_aiger: {names['i' + str(index)]} enters inverted")

    # Write the netlist with its symbol table, and the table alone beside it
    order = sorted(names, key=lambda key: (key[0], int(key[1:])))
    symbols = "".join(f"{key} {names[key]}\n" for key in order)
    write_aiger(aiger, output, symbols)
    with open(os.path.splitext(output)[0] + ".symbols", "w") as stream:
        stream.write(symbols)
    starts = sum(1 for name in names.values() if name.startswith("start:"))
    print(f"name_aiger: {output}: {aiger['inputs']} inputs, {starts} of them start values, "
          f"{aiger['outputs']} outputs")


if __name__ == "__main__":
    main()
