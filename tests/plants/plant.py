#!/usr/bin/env python3
"""Copy the RTL with one planted fault of the clock gating."""

import argparse
import pathlib
import shutil
import sys

# Each fault: the file, the text it replaces and the replacement
FAULTS = {
    # The engine gate closes as soon as its terms fall
    "no_hold": ("rtl/pcc.sv",
                "localparam logic [3:0] ENGINE_HOLD = 4'd8;",
                "localparam logic [3:0] ENGINE_HOLD = 4'd0;"),
    # The engine gate takes no edge while the core reset is asserted
    "no_reset_term": ("rtl/pcc.sv",
                      "assign engine_wake = ~core_rst_n | ",
                      "assign engine_wake = "),
    # The ingress beat register is left out of the engine gate's enable
    "no_beat_term": ("rtl/pcc_ingress.sv",
                     "assign ingress_empty = ~beat_valid & (occupied == 5'd0);",
                     "assign ingress_empty = (occupied == 5'd0);"),
    # The DROPPED gate opens only on a count step
    "dropped_no_reset": ("rtl/pcc_ingress.sv",
                         ".enable     (dropped_step | ~core_rst_n),",
                         ".enable     (dropped_step),"),
    # One pixel-buffer SRAM is clocked only in its write cycles
    "sram_write_only": ("rtl/pcc_pixel_buffer.sv",
                        ".enable (bank_read[bank] | bank_write[bank]),",
                        ".enable (bank_write[bank]),"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()

    # Copy the RTL and change the one line
    name, old, new = FAULTS[arguments.fault]
    shutil.rmtree(arguments.folder / "rtl", ignore_errors=True)
    shutil.copytree("rtl", arguments.folder / "rtl")
    target = arguments.folder / name
    text = target.read_text()
    if text.count(old) != 1:
        sys.exit(f"plant {arguments.fault}: '{old}' found {text.count(old)} times in {name}")
    target.write_text(text.replace(old, new))
    print(f"plant {arguments.fault}: {name} changed in {arguments.folder}")


if __name__ == "__main__":
    main()
