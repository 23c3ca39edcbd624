# Lovell-PCC metal revision: final layout

set stage_input eco_2_route
set clock_tree_built 1
source flow/load.tcl

# Fill the rows again
# The change takes no cell and frees none, so the fill stays as it is unless a gap has opened.
set before [llength [[ord::get_db_block] getInsts]]
filler_placement $fill_cells
global_connect
check_placement
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] fill cells added"

# Check the routing
drt::check_drc -output_file $build/9_final_drc.rpt
check_antennas -report_file $build/9_final_antennas.rpt

# Write the netlist with the physical cells left out
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/9_final.v

save_stage 9_final extracted
