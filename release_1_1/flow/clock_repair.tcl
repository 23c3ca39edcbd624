# Lovell-PCC timing repair behind the clock tree

set stage_input 5_clock_tree
set clock_tree_built 1
source flow/load.tcl
estimate_parasitics -placement
read_constraints

# Repair setup at SS and hold at FF
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement

save_stage 6_clock_repair
