# Lovell-PCC session set-up

source flow/settings.tcl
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
read_sdc $::env(SDC)

# Set wire values for estimates
source $platform/setRC.tcl
foreach {layer resistance} $mesh_resistance { set_layer_rc -layer $layer -resistance $resistance }
if {[info exists stage_input]} { set_routing_layers -signal $signal_layers -clock $clock_layers }
set_dont_use $::env(DONT_USE)

# Write the stage's database, its DEF and a short timing report
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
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

# Count cells, their area and their threshold flavours
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set flavours {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    set text [format "cells %d, area %.1f um2" $cells $area]
    dict for {flavour count} $flavours {
        append text [format ", %s %.1f%%" [dict get {R RVT L LVT SL SLVT} $flavour] [expr {100.0 * $count / $cells}]]
    }
    return $text
}
