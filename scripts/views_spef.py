#!/usr/bin/env python3
"""Hand-off SPEF from the final extraction"""

import re
import sys


def main(final_spef, renamed_list, *outputs):
    with open(renamed_list) as handle:
        renamed = {line.strip() for line in handle if line.strip()}
    with open(final_spef) as handle:
        lines = handle.readlines()

    # Find the name-map entries of the renamed nets
    # Such a name is mapped twice, once for the tie cell and once for its net. The net's entry is the
    # one that a *D_NET statement uses.
    entries = {}
    for number, line in enumerate(lines):
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match and match.group(2) in renamed:
            entries.setdefault(match.group(2), []).append((number, match.group(1)))
        elif line.startswith("*D_NET"):
            break
    nets = {re.match(r"^\*D_NET \*(\d+) ", line).group(1) for line in lines if line.startswith("*D_NET *")}
    changed = 0
    for name in sorted(renamed):
        found = [(number, index) for number, index in entries.get(name, []) if index in nets]
        if len(found) != 1:
            sys.exit(f"views_spef: {name} has {len(found)} net entries in the name map of {final_spef}")
        number, index = found[0]
        lines[number] = f"*{index} {name}_net\n"
        changed += 1

    # Write the same file for each corner
    # The kit has one set of extraction rules, so both corners get the final stage's extraction.
    note = f"// Lovell-PCC wires, written by scripts/views_spef.py from {final_spef}, the same for SS and FF\n"
    for output in outputs:
        with open(output, "w") as handle:
            handle.write(lines[0])
            handle.write(note)
            handle.writelines(lines[1:])
    print(f"views_spef: renamed {changed} spare tie nets, wrote {' '.join(outputs)}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: views_spef.py FINAL.spef RENAMED.txt OUT.spef...")
    main(*sys.argv[1:])
