#!/usr/bin/env python3
"""Source line of an AIGER bad-state property written by SymbiYosys"""

import json
import sys

USAGE = "usage: name_property.py MODEL_FOLDER INDEX"


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    folder, index = sys.argv[1], int(sys.argv[2])

    # Find the property's cell by its witness name
    properties = json.load(open(f"{folder}/design_aiger.ywa"))["asserts"]
    if index >= len(properties):
        sys.exit(f"name_property: property {index} of {len(properties)}")
    name = ".".join(part.lstrip("\\") for part in properties[index])

    # Print the file and first line of the cell's source
    for module in json.load(open(f"{folder}/design.json"))["modules"]:
        for sort in module["cell_sorts"]:
            for cell in sort["cells"]:
                if cell["name"] == name:
                    source = cell["attributes"]["src"].split("|")[0]
                    file, place = source.rsplit(":", 1)
                    print(f"{file}:{place.split('.')[0]}")
                    return
    sys.exit(f"name_property: no cell {name} in {folder}/design.json")


if __name__ == "__main__":
    main()
