#!/usr/bin/env python3
"""Steps of a first-beat counterexample"""

import argparse
import sys


def read_steps(path):
    """Values of every named signal at each solver step, one step every ten time units."""
    codes = {}
    scope = []
    steps = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] in "b":
                for name in codes.get(words[1], []):
                    values[name] = int(words[0][1:].replace("x", "0").replace("z", "0"), 2)
            elif words[0][0] in "01xz":
                for name in codes.get(words[0][1:], []):
                    values[name] = 1 if words[0][0] == "1" else 0
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--rows", type=int, default=8)
    arguments = parser.parse_args()
    steps = read_steps(arguments.vcd)
    if not steps:
        sys.exit("first_beat_trace: no steps in the trace")

    def bit(step, name, index=0):
        return (steps[step].get(name, 0) >> index) & 1

    def field(step, name, width, index):
        return (steps[step].get(name, 0) >> (index * width)) & ((1 << width) - 1)

    # Find the failing first beat
    failing = None
    for step in range(len(steps)):
        if bit(step, "arrive_first") and bit(step, "reset_done"):
            chain = bit(step, "stage_chain", 2)
            flags = field(step, "palette_valid", 8, chain)
            if flags != steps[step].get("pass_entries", 0):
                failing = step
                break
    if failing is None:
        sys.exit("first_beat_trace: no first beat in the trace has flags that differ from its entries")

    # Print the steps before it
    print(f"{'step':>4} {'phase':>5} {'slot':>4} {'waiting':>7} {'arrive':>6} {'seed':>4} {'append':>6} {'drop':>4}"
          f" {'colors':>6} {'flags A':>8} {'flags B':>8} {'entries':>8}")
    for step in range(max(1, failing - arguments.rows + 1), failing + 1):
        def beat(stage):
            if not bit(step, "stage_valid", stage):
                return "-"
            first = "first" if bit(step, "stage_first", stage) else "beat"
            return f"{'AB'[bit(step, 'stage_chain', stage)]} {first}"

        def event(valid, chain):
            return "AB"[bit(step, chain)] if bit(step, valid) else "-"

        print(f"{step:>4} {steps[step].get('phase', 0):>5} {'AB'[bit(step, 'slot_chain')]:>4} {beat(1):>7}"
              f" {beat(2):>6} {event('seed_load', 'seed_chain'):>4} {event('append', 'append_chain'):>6}"
              f" {event('live_update', 'update_chain'):>4} {event('update', 'update_chain'):>6}"
              f" {field(step, 'palette_valid', 8, 0):08b} {field(step, 'palette_valid', 8, 1):08b}"
              f" {steps[step].get('pass_entries', 0):08b}")

    # Name the flag write
    chain = bit(failing, "stage_chain", 2)
    before = failing - 1
    writes = []
    for signal, label in (("seeding", "a seed load"), ("appending", "an append"), ("dropping", "a drop")):
        if bit(before, f"central.g_chain<{chain}>.{signal}"):
            writes.append(label)
    print(f"step {failing}: the arrive stage holds the first beat of chain {'AB'[chain]}; its flags"
          f" {field(failing, 'palette_valid', 8, chain):08b} differ from the entries"
          f" {steps[failing].get('pass_entries', 0):08b} registered at step {before}, after"
          f" {' and '.join(writes) if writes else 'no write that the trace names'} on that edge")


if __name__ == "__main__":
    main()
