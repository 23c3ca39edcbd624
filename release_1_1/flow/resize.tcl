# Lovell-PCC electrical repair

set stage_input 2_global_place
source flow/load.tcl
estimate_parasitics -placement

# Buffer every port and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
check_placement

save_stage 3_resize
