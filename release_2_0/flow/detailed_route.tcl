# Lovell-PCC detailed routing

set stage_input 7_global_route
set clock_tree_built 1
source flow/load.tcl

# Route in detail
detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

save_stage 8_detailed_route extracted
