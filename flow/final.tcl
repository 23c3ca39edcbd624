# Lovell-PCC final layout

set stage_input 8_detailed_route
set clock_tree_built 1
source flow/load.tcl

# Swap cells with slack in hand from SLVT to LVT
if {[info exists vt_recovery_rounds]} { source flow/vt_recover.tcl }

# Fill the rows
# Filler cells carry only the rails, so they go in after routing without disturbing a wire. Decap cells
# have metal of their own and are left out.
filler_placement $fill_cells
global_connect
check_placement

# Check the routing
drt::check_drc -output_file $build/9_final_drc.rpt
check_antennas -report_file $build/9_final_antennas.rpt

# Write the netlist with the physical cells left out
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/9_final.v

save_stage 9_final extracted
