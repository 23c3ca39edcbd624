# Lovell-PCC detailed routing

set stage_input 7_global_route
set clock_tree_built 1
source flow/load.tcl

proc route_in_detail {} {
    global build signal_layers
    detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
}

# Route in detail
route_in_detail

if {$post_route_hold_margin eq ""} {
    save_stage 8_detailed_route extracted
} else {
    # Repair hold again on the extracted wires
    # Hold is repaired to hold_margin on wires estimated from the global routes, and the short shift and
    # capture paths into gated registers then read up to 6 ps worse once routed and extracted. The routed
    # layout is saved, its parasitics read at both corners, and hold repaired to post_route_hold_margin.
    # Only the new buffers are placed: every other cell is locked, and only the nets whose pins changed lose
    # their wires before the router routes them again.
    save_stage 8_0_routed extracted
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

    global_route -start_incremental
    repair_timing -hold -hold_margin $post_route_hold_margin

    set added {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts [format "post-route hold repair: %d buffers added, %d nets routed again" [llength $added] [dict size $touched]]
    global_route -end_incremental
    route_in_detail
    save_stage 8_detailed_route extracted
}
