#!/usr/bin/env python3
"""Copy the RTL with one planted fault of the clock gating or of the wide color cache."""

import argparse
import pathlib
import shutil
import sys

# Each fault: the file, the text it replaces and the replacement, or a list of such edits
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
    # The other half-word comes from the macro's read register as it stands at the write
    "stale_half_word": ("rtl/pcc_escape_coder.sv",
                        "assign write_other = table_other[write_counter];",
                        "assign write_other = read_data[write_index[1]][(!write_index[0])*32 +: 32];"),
    # The other half-word is always the one read at the escape's own lookup
    "own_lookup_half": ("rtl/pcc_escape_coder.sv",
                        "assign other_half = (merge_select != '0) ? cache_entry(merge_color) : sibling_data;",
                        "assign other_half = sibling_data;"),
    # The own entry goes to the half of the sibling index
    "wrong_half_select": ("rtl/pcc_escape_coder.sv",
                          "end else if (write_index[0]) begin",
                          "end else if (!write_index[0]) begin"),
    # Reads, the write and the hit decision all take the macro by index bit 0, so bit 1 is lost and
    # indices 4a and 4a + 2 share an entry
    "macro_wrong_bit": [("rtl/pcc_escape_coder.sv",
                         "assign bank_data = read_data[decide_bank[1]]",
                         "assign bank_data = read_data[decide_bank[0]]"),
                        ("rtl/pcc_escape_coder.sv",
                         "assign sibling_data = read_data[decide_bank[1]]",
                         "assign sibling_data = read_data[decide_bank[0]]"),
                        ("rtl/pcc_escape_coder.sv",
                         "assign macro_read = lookup_valid && index[1] == m[0];",
                         "assign macro_read = lookup_valid && index[0] == m[0];"),
                        ("rtl/pcc_escape_coder.sv",
                         "&& write_index[1] == m[0];",
                         "&& write_index[0] == m[0];")],
    # The write alone takes the macro by index bit 0
    "macro_write_bit": ("rtl/pcc_escape_coder.sv",
                        "&& write_index[1] == m[0];",
                        "&& write_index[0] == m[0];"),
    # The merge takes the latest earlier escape at the sibling index, hits too. It changes no outcome: a
    # hit's color is the one that the sibling entry holds at that point of the block, which is the latest
    # earlier miss at that index or, where there is none, the half-word that the own lookup read, so the
    # merge writes the same entry either way.
    "merge_from_hit": ("rtl/pcc_escape_coder.sv",
                       "if (j < int'(decide_slot) && table_miss[j] && table_index[j] == sibling_index) begin",
                       "if (j < int'(decide_slot) && table_index[j] == sibling_index) begin"),
    # The read register of a cache macro takes the macro's pins in the read cycle itself, a read too early
    "sram_same_cycle_read": ("rtl/pcc_sram_256x64.sv",
                             ".enable     (read_issued),",
                             ".enable     (enable & ~write),"),
    # A cache macro is clocked only in its write cycles
    "sram_gate_write_only": ("rtl/pcc_sram_256x64.sv",
                             ".enable     (enable),",
                             ".enable     (enable & write),"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()

    # Copy the RTL and change the lines
    edits = FAULTS[arguments.fault]
    if isinstance(edits, tuple):
        edits = [edits]
    shutil.rmtree(arguments.folder / "rtl", ignore_errors=True)
    shutil.copytree("rtl", arguments.folder / "rtl")
    for name, old, new in edits:
        target = arguments.folder / name
        text = target.read_text()
        if text.count(old) != 1:
            sys.exit(f"plant {arguments.fault}: '{old}' found {text.count(old)} times in {name}")
        target.write_text(text.replace(old, new))
    names = sorted({name for name, _, _ in edits})
    print(f"plant {arguments.fault}: {', '.join(names)} changed in {arguments.folder}")


if __name__ == "__main__":
    main()
