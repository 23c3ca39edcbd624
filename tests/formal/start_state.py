#!/usr/bin/env python3
"""Register pairs of two copies in a proof harness"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Yosys JSON of the harness")
    parser.add_argument("top")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("start", help="assumptions that both copies start equal")
    parser.add_argument("--equality", help="assertions that both copies stay equal")
    parser.add_argument("--except", dest="exceptions", action="append", default=[],
                        help="leave registers that start with this name out of the assertions")
    arguments = parser.parse_args()
    first, second = arguments.first, arguments.second
    module = json.load(open(arguments.design))["modules"][arguments.top]

    # Name the bits that have a public net, under every alias
    aliases = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                aliases.setdefault(bit, set()).add((name, len(net["bits"])))

    # Collect the state of each copy: flip-flops by a net that is exactly their output, memories by word
    # The latches belong to clock gates, which the proof turns into flip-flop enables.
    # A register seen from both copies belongs to the harness and is left alone. Both copies have the
    # same nets, so the first name in order is the same in each.
    state = {first: set(), second: set()}
    unnamed = []
    shared = 0
    latches = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "$dlatch":
            latches += 1
        elif cell["type"] == "$dff":
            output_bits = cell["connections"]["Q"]
            names = set.intersection(*(aliases.get(bit, set()) for bit in output_bits))
            copies = {name.split(".", 1)[0] for name, _ in names} & set(state)
            if len(copies) != 1:
                shared += 1
                continue
            copy = copies.pop()
            exact = sorted(name for name, width in names
                           if width == len(output_bits) and name.startswith(copy + "."))
            if not exact:
                unnamed.append(cell_name)
                continue
            state[copy].add(exact[0].split(".", 1)[1])
        elif cell["type"] == "$mem_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            size = int(cell["parameters"]["SIZE"], 2)
            offset = int(cell["parameters"]["OFFSET"], 2)
            copy = memory.split(".", 1)[0]
            if copy in state:
                for word in range(offset, offset + size):
                    state[copy].add(f"{memory.split('.', 1)[1]}[{word}]")
        elif cell["type"].startswith("$") and ("ff" in cell["type"] or "latch" in cell["type"]):
            sys.exit(f"start_state: cell {cell_name} of type {cell['type']} is not handled")

    # Pair the registers that both copies hold
    # A register that the fault leaves without readers is gone from that copy, so it starts free.
    paired = state[first] & state[second]
    if unnamed:
        sys.exit(f"start_state: {len(unnamed)} registers have no net of their own, first {unnamed[0]}")
    if not paired:
        sys.exit(f"start_state: no registers found under both {first} and {second}")
    for copy, other in ((first, second), (second, first)):
        alone = sorted(state[copy] - state[other])
        if alone:
            print(f"start_state: {len(alone)} registers only in {copy}: {', '.join(alone)}")

    # Write one assumption for each register, and one assertion for each that is not left out
    with open(arguments.start, "w") as stream:
        for name in sorted(paired):
            stream.write(f"      assume ({second}.{name} == {first}.{name});\n")
    if arguments.equality:
        asserted = [name for name in sorted(paired)
                    if not any(name.startswith(prefix) for prefix in arguments.exceptions)]
        with open(arguments.equality, "w") as stream:
            for name in asserted:
                stream.write(f"    assert ({second}.{name} == {first}.{name});\n")
        print(f"start_state: {arguments.equality}: {len(asserted)} registers asserted equal")
    print(f"start_state: {arguments.start}: {len(paired)} registers paired, {shared} of the harness left free, "
          f"{latches} clock-gate latches left out")


if __name__ == "__main__":
    main()
