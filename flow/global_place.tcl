# Lovell-PCC global placement

set stage_input 1_floorplan
source flow/load.tcl

# Place for timing at both corners
# A level may keep the placer's own buffering out of the netlist (keep_resize_below 0), so that the repair
# stages buffer for the legal placement alone.
set place_options {}
if {[info exists keep_resize_below]} { lappend place_options -keep_resize_below_overflow $keep_resize_below }
global_placement -timing_driven -density $place_density -random_seed $place_seed {*}$place_options

# Stitch the scan chains by location
source flow/scan_stitch.tcl

save_stage 2_global_place
