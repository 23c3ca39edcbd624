# Lovell-PCC metal revision: netlist change and routing of the changed nets

set stage_input 0_base
set clock_tree_built 1
source flow/load.tcl

# Edit the netlist in a session whose changed nets the global router updates at its end
global_route -start_incremental
source flow/eco_netlist.tcl
if {[info exists ::env(ECO_PLANT)]} { source $::env(ECO_PLANT) }
write_db $build/eco_1_netlist.odb
write_def $build/eco_1_netlist.def

# Route the changed nets on the lower layers
# Nets that kept their wires keep them, and the router joins the new pins to what is there. Every other
# net is held as fixed metal, so that the router cannot move it to make way, but for those near a spare
# taken here that have no wire above the change's layers: they may make way for its pins.
set_routing_layers -signal $eco_layers
global_route -end_incremental
set free_margin [expr {round($eco_free_margin * $dbu)}]
set regions {}
foreach line $spare_report {
    set box [[$block findInst [lindex $line 5]] getBBox]
    lappend regions [list [expr {[$box xMin] - $free_margin}] [expr {[$box yMin] - $free_margin}] \
        [expr {[$box xMax] + $free_margin}] [expr {[$box yMax] + $free_margin}]]
}
lassign [split $eco_layers -] low_layer high_layer
set high_level [[[$block getTech] findLayer $high_layer] getRoutingLevel]
proc overlaps {box region} {
    lassign $region x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Tell whether a wire lies near a spare taken, and on the change's layers alone
proc may_make_way {wire} {
    set bounds [$wire getBBox]
    set near 0
    foreach region $::regions {
        if {[overlaps $bounds $region]} { set near 1 }
    }
    if {!$near} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $::high_level} { return 0 }
    }
    return 1
}
set held_nets {}
set free_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed_nets [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [may_make_way $wire]} {
        lappend free_nets [$net getName]
        continue
    }
    $net setSpecial
    lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held, [llength $free_nets] may make way: [join $free_nets]"
detailed_route -output_drc $build/eco_2_route_drc.rpt
foreach net $held_nets { $net clearSpecial }
set_routing_layers -signal $signal_layers
write_db $build/eco_2_route.odb
write_def $build/eco_2_route.def
