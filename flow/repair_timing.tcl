# Lovell-PCC timing repair

set stage_input 3_resize
source flow/load.tcl
estimate_parasitics -placement

# Repair setup at SS and hold at FF
# A level that restitches its chains after the tree leaves hold until the tree is built.
repair_timing -setup -setup_margin $setup_margin
if {![info exists placement_hold] || $placement_hold} {
    repair_timing -hold -hold_margin $hold_margin
}

# Add the spare cells, now that the chains are stitched
source flow/spares.tcl

# Legalize
detailed_placement
check_placement

save_stage 4_repair_timing
