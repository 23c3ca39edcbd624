# Lovell-PCC global routing

set stage_input 6_clock_repair
set clock_tree_built 1
source flow/load.tcl

# Route globally
foreach {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $build/7_congestion.rpt
estimate_parasitics -global_routing
read_constraints

# Repair setup and hold on the global routes, and route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/7_congestion_repaired.rpt
estimate_parasitics -global_routing

save_stage 7_global_route
