#!/usr/bin/env python3
"""Copy the RTL with one planted fault of the clock gating, the wide color cache or the lanes' area recovery."""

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
    # The isolation stays open, so every unit sees the held pixel. The distances are loaded only when the
    # unit's entry is in the pass, so this changes the power alone.
    "a6_open_isolation": ("rtl/pcc_distance_unit.sv",
                          "assign operand = pixel & {PIXEL_BITS{operand_live}};",
                          "assign operand = pixel & {PIXEL_BITS{1'b1}};"),
    # Each unit's isolation is opened by the enable of the next entry
    "a6_isolation_next_entry": ("rtl/pcc_lane.sv",
                                ".operand_live   (operand_live[e]),",
                                ".operand_live   (operand_live[(e + 1) % ENTRIES]),"),
    # The isolation follows the operand enable of the current cycle, a cycle late for the distance
    "a6_live_unregistered": ("rtl/pcc_lane.sv",
                             ".operand_live   (operand_live[e]),",
                             ".operand_live   (operand_enable[e]),"),
    # The sharing lanes keep copies, and the first lane of each group reads its own outputs in a loop
    "a6_copy_parity": ("rtl/pcc_engine.sv",
                       ".OWN_COPY(l % COPY_LANES == 0),",
                       ".OWN_COPY(l % COPY_LANES != 0),"),
    # Each sharing lane reads the copies of the lane above it, which the top lane does not have
    "a6_shared_from_next": ("rtl/pcc_engine.sv",
                            ".shared_copy    (lane_copy[l - l % COPY_LANES]),",
                            ".shared_copy    (lane_copy[l + 1]),"),
    # A sharing lane's unit reads the group's copy of the next entry
    "a6_shared_next_entry": ("rtl/pcc_lane.sv",
                             ".entry          (OWN_COPY ? palette[e] : shared_copy[e]),",
                             ".entry          (OWN_COPY ? palette[e] : shared_copy[(e + 1) % ENTRIES]),"),
    # A first beat's distance enables follow the palette of the chain now waiting, not the pass's entries
    "a6_distance_from_source": ("rtl/pcc_scheduler.sv",
                                "(arrive.first ? pass_entries : entry_active);",
                                "(arrive.first ? valid_source : entry_active);"),
    # The distance adder drops the carry out of component 0
    "a6_distance_carry": ("rtl/pcc_distance_unit.sv",
                          "assign partial_carry = {majority[D-2:0], carry_0[W]};",
                          "assign partial_carry = {majority[D-2:0], 1'b0};"),
    # The argmin gives a tie to the higher entry
    "a6_argmin_ties": ("rtl/pcc_argmin.sv",
                       "beats[i][j] = ~entry_valid[j] | (distance[i] <= distance[j]);",
                       "beats[i][j] = ~entry_valid[j] | (distance[i] < distance[j]);"),
    # The palette drops a refinement's empty entries with the new colors, three cycles late
    "first_beat_drop_with_colors": ("rtl/pcc_palette.sv",
                                    "assign dropping = live_update & (update_chain == 1'(k));",
                                    "assign dropping = update & (update_chain == 1'(k));"),
    # The seed palette lands while the seed pass's first beat waits, two cycles late
    "first_beat_seed_two_late": ("rtl/pcc_scheduler.sv",
                                 "assign seed_load = block_start;",
                                 "assign seed_load = waiting.valid & waiting.first & (waiting.kind == KIND_SEED);"),
    # A refinement's drop reaches the palette one cycle late
    "first_beat_drop_one_late": ("rtl/pcc_scheduler.sv",
                                 "assign live_update = divide_stage[0];",
                                 "assign live_update = divide_stage[1];"),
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
