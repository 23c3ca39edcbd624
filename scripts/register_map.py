#!/usr/bin/env python3
"""Register map between a word-level reference and a gate netlist"""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Suffix that synthesis gives a register's flip-flop, as in engine_hold[0]$_SDFFE_PP0P_
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout|reg)\s+(?:signed\s+)?(?:\[(-?\d+):(-?\d+)\]\s*)?"
                         r"(\\\S+|[A-Za-z_][\w$.]*)\s*;", re.M)
WORD_REGISTER = re.compile(r"\\\$\w*dff\w*\s+#\((.*?)\)\s+(\\\S+|[\w$.]+)\s*\((.*?)\);", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(", re.M)


def fail(message):
    sys.exit(f"register_map: FAIL {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_state_polarity(paths):
    """Cells with a flip-flop, each with 'same' or 'complement' for what its state holds of D"""
    polarity = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            in_ff = False
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, in_ff = match.group(1), False
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    in_ff = True
                    continue
                match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
                if cell and in_ff and match:
                    polarity[cell] = judge_next_state(cell, match.group(1))
                    in_ff = False
    return polarity


def judge_next_state(cell, expression):
    # Evaluate with D alone free: scan enables, scan data, sets and clears are held at 0
    text = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", text)) - {"not", "and", "or"}
    if "D" not in names:
        fail(f"cell {cell}: next_state '{expression}' does not read D")
    values = []
    for data in (False, True):
        scope = {name: False for name in names}
        scope["D"] = data
        try:
            values.append(bool(eval(text, {"__builtins__": {}}, scope)))
        except SyntaxError:
            fail(f"cell {cell}: next_state '{expression}' is not read")
    if values == [False, True]:
        return "same"
    if values == [True, False]:
        return "complement"
    fail(f"cell {cell}: next_state '{expression}' holds neither D nor its complement")


def bit_names(expression, ranges):
    """Source bit names of a Q connection, lowest bit first"""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        names = []
        for part in reversed(parts):
            names.extend(bit_names(part, ranges))
        return names
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$.]*)\s*(?:\[(-?\d+)(?::(-?\d+))?\])?", expression)
    if not match:
        fail(f"reference register output '{expression}' is not a name, a bit or a slice")
    name = plain(match.group(1))
    if match.group(2) is not None:
        high = int(match.group(2))
        low = high if match.group(3) is None else int(match.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    declared = ranges.get(name)
    if declared is None:
        return [name]
    high, low = declared
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_reference(path):
    """Each register bit of the reference by its source name, as the reference's cell and bit"""
    text = Path(path).read_text()
    ranges = {}
    for match in DECLARATION.finditer(text):
        if match.group(1) is not None:
            ranges[plain(match.group(3))] = (int(match.group(1)), int(match.group(2)))
    registers = {}
    for match in WORD_REGISTER.finditer(text):
        width = re.search(r"\.WIDTH\(\d+'d(\d+)\)", match.group(1))
        output = re.search(r"\.Q\((.*)\)\s*$", match.group(3).strip(), re.S)
        if not width or not output:
            fail(f"reference register {plain(match.group(2))} has no width or no Q")
        names = bit_names(output.group(1), ranges)
        if len(names) != int(width.group(1)):
            fail(f"reference register {plain(match.group(2))}: {len(names)} bits on Q, width {width.group(1)}")
        for bit, name in enumerate(names):
            registers[name] = f"{plain(match.group(2))}[{bit}]"
    return registers


def read_netlist(path, polarity):
    """Flip-flops of the netlist, each as instance name, cell and source name"""
    text = Path(path).read_text()
    flops = []
    for match in INSTANCE.finditer(text):
        cell, instance = match.group(1), plain(match.group(2).strip())
        if cell in polarity:
            flops.append((instance, cell, CELL_SUFFIX.sub("", instance)))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="word-level reference, as the RTL reads")
    parser.add_argument("netlist", help="gate netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of the netlist's cells")
    parser.add_argument("--map", required=True, help="map to write")
    args = parser.parse_args()

    # Read the libraries, the reference and the netlist
    print(f"register_map: reading {len(args.liberty)} libraries")
    polarity = read_state_polarity(args.liberty)
    print(f"register_map: {len(polarity)} flip-flop cells in the libraries")
    print(f"register_map: reading {args.reference}")
    reference = read_reference(args.reference)
    print(f"register_map: {len(reference)} register bits in the reference")
    print(f"register_map: reading {args.netlist}")
    flops = read_netlist(args.netlist, polarity)
    print(f"register_map: {len(flops)} flip-flops in the netlist")

    # Pair each flip-flop with the reference bit of its source name
    pairs = []
    netlist_only = []
    taken = {}
    for instance, cell, source in flops:
        bit = reference.get(source)
        if bit is None:
            netlist_only.append(instance)
            continue
        if bit in taken:
            fail(f"{instance} and {taken[bit]} both stand for {source}; copies do not pair one to one")
        taken[bit] = instance
        pairs.append((bit, instance, polarity[cell], source))
    reference_only = sorted(source for source, bit in reference.items() if bit not in taken)
    if not pairs:
        fail("no flip-flop of the netlist has a register of the reference by name")

    # Write the pairs, then what stays alone on either side
    with open(args.map, "w") as stream:
        stream.write("# reference register\tnetlist register\tpolarity\tsource\n")
        for pair in pairs:
            stream.write("\t".join(pair) + "\n")
        for source in reference_only:
            stream.write(f"# reference only\t{reference[source]}\t-\t{source}\n")
        for instance in netlist_only:
            stream.write(f"# netlist only\t-\t{instance}\t-\n")
    kinds = sorted({pair[2] for pair in pairs})
    print(f"register_map: {len(pairs)} pairs ({', '.join(kinds)}), {len(reference_only)} reference bits without a "
          f"flip-flop, {len(netlist_only)} flip-flops without a reference bit")
    suffixed = [instance for instance in netlist_only if CELL_SUFFIX.search(instance)]
    if suffixed:
        print(f"register_map: {len(suffixed)} flip-flops named for a register that the reference lacks, "
              f"such as {suffixed[0]}")
    print(f"register_map: wrote {args.map}")


if __name__ == "__main__":
    main()
