# Lovell-PCC layout settings of the area recovery (release 6.0)
# The block's settings hold, but for the outline, the pins and the post-route hold judgement below.

source flow/settings.tcl

# Outline
# The L is set once at the die-area goal, before the first full pass: release 2.0's height, and the width at
# which the L core holds the target cell area with the macros at core_utilization (design plan, Area recovery, Outline). The
# notch stays a third of the width and half of the height, so its west edge moves to 140.4 um.
set die_size {210.6 211.68}

# Pins
# Each pin keeps the layer, shape and edge that it has in release 2.0's abstract. The pins on the two notch
# edges move west with the inner corner, those on the notch's south edge by whole M5 tracks, so that every
# syntax pin stays within syntax_corner_reach of the corner.
set pin_abstract views_r2/pcc.lef
set pin_abstract_notch {147.96 105.84}
set pin_track_step 0.048

# Post-route hold repair
# The routed layout is judged as sign-off judges it (flow/hold_terms.tcl): the fast corner alone, every mode,
# constraints read on wires extracted by sign-off's extractor, and vias with the resistance that the platform
# gives its wire estimates (ohms).
set hold_modes {constraints/func_a6.sdc constraints/shift.sdc constraints/capture.sdc}
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Scan
# Hold waits for the clock tree. The chains are stitched by place after global placement, and again after
# the tree in leaf order, so that a link joins two flops of one leaf wherever it can and needs no buffer.
set placement_hold 0
set scan_leaf_order 1

# Placement
# The placer's repair passes at an early overflow buffered for wires that legal placement does not keep: at
# the first pass 365 um2 of buffers, 3.3% of the cells. They stay out of the netlist, and the repair stages
# after placement buffer for the legal placement.
set keep_resize_below 0

# Slack beyond the target goes to area and leakage, by a setting of the layout tool's own
set layout_hook tools/layout_a6.tcl

# Threshold recovery after routing
# Routed cells whose outputs keep the round's setup slack at SS (ps) go from SLVT to LVT, and any that take the
# worst slack under vt_recovery_floor go back. The idle bar leaves about 25 uW of leakage for SLVT cells.
set vt_recovery_rounds {60 40 30 20 15}
set vt_recovery_floor 5
