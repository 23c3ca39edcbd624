# Lovell-PCC clock tree report

set corner $::env(CLOCK_CORNER)
set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach file [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty $file }
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_def $::env(CLOCK_DEF)
puts "Clock report of $::env(CLOCK_DEF) at $corner"

# Read the constraints against the built tree
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them from the placement
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics extracted
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics estimated
}

# Sort the clock pins into registers, clock gates and SRAMs
proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner, parasitics $parasitics, times in ps"
puts $report [format "%-8s %-9s %6s %8s %8s %8s %8s %9s" clock sinks count earliest mean latest skew "max slew"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set gates {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[[sta::sta_to_db_inst $cell] isBlock]} {
            lappend macros $pin
        } elseif {[string match ICG* $master]} {
            lappend gates $pin
        } else {
            lappend registers $pin
        }
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {$name in [lmap each [get_property $pin clocks] { get_name $each }]} { lappend gates $pin }
    }
    set gates [lsort -unique $gates]

    # Measure latency and slew at each kind of sink
    set register_mean 0.0
    foreach {kind pins} [list registers $registers gates $gates sram $macros] {
        if {![llength $pins]} continue
        set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
        set slews [lmap pin $pins { get_property $pin slew_max }]
        lassign [statistics $arrivals] earliest mean latest
        if {$kind eq "registers"} { set register_mean $mean }
        puts $report [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $name $kind [llength $pins] $earliest $mean \
            $latest [expr {$latest - $earliest}] [tcl::mathfunc::max {*}$slews]]
    }

    # List the slowest edges at register clock pins, with their drivers
    set ranked [lsort -real -decreasing -index 0 [lmap pin $registers { list [get_property $pin slew_max] $pin }]]
    foreach entry [lrange $ranked 0 4] {
        lassign $entry slew pin
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        puts $report [format "  slew %6.1f at %-50s from %s" $slew [get_full_name $pin] [get_full_name $driver]]
    }

    # List each SRAM against the registers' mean
    foreach pin $macros {
        puts $report [format "  %-56s %+7.1f" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $register_mean}]]
    }
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
