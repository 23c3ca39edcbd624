# Lovell-PCC global placement

set stage_input 1_floorplan
source flow/load.tcl

# Place for timing at both corners
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains by location
source flow/scan_stitch.tcl

save_stage 2_global_place
