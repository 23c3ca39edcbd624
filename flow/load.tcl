# Lovell-PCC session set-up

# The block's settings, or a derivative's file of its own (FLOW_SETTINGS)
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set stage_start [clock milliseconds]
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $threads

# Read both corners
# Setup is repaired at SS and hold at FF. The SRAM views are typical only and serve both corners.
define_corners slow fast
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
foreach file $::env(MACRO_LIBS) {
    read_liberty -corner slow $file
    read_liberty -corner fast $file
}

# Read the physical views
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }

# Read the design of the previous stage, or the netlist
if {[info exists stage_input]} {
    read_db $build/$stage_input.odb
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

# Read the level's own settings of the layout tool, where it has any
if {[info exists layout_hook]} { source $layout_hook }

# Set wire values for estimates
# Behind the tree, clock wires are estimated on the layer that carries the tree.
source $platform/setRC.tcl
foreach {layer resistance} $mesh_resistance { set_layer_rc -layer $layer -resistance $resistance }
if {[info exists stage_input]} { set_routing_layers -signal $signal_layers -clock $clock_layers }
set_dont_use $::env(LAYOUT_DONT_USE)
if {![info exists clock_tree_built]} { set clock_tree_built 0 }
if {$clock_tree_built} { set_wire_rc -clock -layer $clock_estimate_layer }

# Read the constraints
# Behind the tree the SDC counts port delays from the mean clock arrival at the registers, so a stage
# reads it again once its wires are estimated. The functional constraints hold scan_en at 0. Left free
# here, the shift paths from QN to SI are timed too, so that hold repair covers them, and the enable's
# own net gets its buffer tree.
# With the enable free, scan_in also reaches the first flop of each chain, and its hold is repaired
# against the functional clock.
proc read_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}
read_constraints

# Measure between the centres of two boxes, in database units
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc box_distance {a b} {
    lassign [box_centre $a] ax ay
    lassign [box_centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Write the stage's database, its DEF and a short timing report
# Extraction drops the router's patches, so a routed stage is written before it is extracted.
proc save_stage {name {parasitics estimated}} {
    global build platform
    write_db $build/$name.odb
    write_def $build/$name.def
    if {$parasitics eq "extracted"} {
        if {[info exists ::cut_resistance]} {
            dict for {layer ohms} $::cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
        }
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/$name.spef
        foreach corner {slow fast} { read_spef -corner $corner $build/$name.spef }
    }
    report_stage $name
}

# Report runtime, cells and the slack of both corners
proc report_stage {name} {
    global build stage_start
    set report [open $build/$name.rpt w]
    puts $report [format "runtime %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
    puts $report [cell_summary]
    foreach corner {slow fast} {
        foreach {side label} {max setup min hold} {
            set worst [sta::worst_slack -$side -corner $corner]
            set total [sta::total_negative_slack -$side -corner $corner]
            puts $report [format "%s %s wns %.1f ps tns %.1f ps" $corner $label $worst $total]
        }
    }
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $build/$name.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build/$name.rpt
    puts [read [open $build/$name.rpt]]
}

# Count cells, their area, their threshold flavours and the utilization of the L-shaped core
# Fillers are left out. Utilization counts cells, taps and macros, as the floorplan was sized. The spare
# cells are counted in, and their own count and area follow, so that each figure is known without them.
proc cell_summary {} {
    global core_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set used 0.0
    set spares 0
    set spare_area 0.0
    set flavours {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set used [expr {$used + $cell_area}]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
        }
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + $cell_area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    # The outline's corners come as a list of pairs here, or as a vector of points in OpenROAD.
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength [lindex $points 0]] == 2} {
        set corners $points
    } else {
        set corners {}
        for {set i 0} {$i < [$points size]} {incr i} { lappend corners [list [[$points get $i] getX] [[$points get $i] getY]] }
    }
    set notch_x $width
    set notch_y $height
    foreach corner $corners {
        lassign [lmap value $corner { expr {$value / double($dbu)} }] x y
        if {$x > 0 && $x < $width} { set notch_x $x }
        if {$y > 0 && $y < $height} { set notch_y $y }
    }
    set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - ($width - $notch_x) * ($height - $notch_y)}]
    set text [format "cells %d, area %.1f um2, utilization %.1f%%" $cells $area [expr {100.0 * $used / $core}]]
    dict for {flavour count} $flavours {
        append text [format ", %s %.1f%%" [dict get {R RVT L LVT SL SLVT} $flavour] [expr {100.0 * $count / $cells}]]
    }
    append text [format "\nspares %d cells, %.1f um2; without them cells %d, area %.1f um2, utilization %.1f%%" \
        $spares $spare_area [expr {$cells - $spares}] [expr {$area - $spare_area}] [expr {100.0 * ($used - $spare_area) / $core}]]
    return $text
}
