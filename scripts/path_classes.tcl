# Lovell-PCC setup paths of the core clock by class
#
# Reads one layout (DEF, with SPEF where it is routed) at one corner in func mode and sorts every timed
# endpoint of a setup check into the classes of the release 3.0 plan. For each class it reports the
# endpoint count, the worst slack, the endpoints below zero and below -30 ps, the area of the class's logic
# and its worst path (start, end, slack, stage of the refinement loop).
#
# The area of a class is that of its endpoint registers and of the combinational cells in their fan-in
# cones up to the launching registers; cones of two classes may share cells, which count in both.
# A path belongs to the first class whose rule it matches, in the order below. Ports and crossings are told
# by the start and end; every other class by the endpoint's register or pin.

set corner $::env(PATHS_CORNER)
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
foreach file [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty $file }
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_def $::env(PATHS_DEF)
set propagated [expr {$::env(PATHS_CLOCKS) eq "propagated"}]
set clock_tree_built $propagated
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set parasitics extracted
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$propagated} { set_wire_rc -clock -layer M5 }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_sdc $::env(PATHS_SDC)
if {$propagated} { set_propagated_clock [all_clocks] }

# Classes: name, loop stage, rule
# A rule is a list of {kind pattern}: end matches the endpoint's register or pin name, from the start's.
set classes {
    {ports "" {{from_port *} {to_port *}}}
    {crossings "" {{crossing *}}}
    {clock_gate_enables "" {{end */ENA}}}
    {sram_inputs "" {{end_macro *}}}
    {pixel_buffer_read "" {{end u_pixel_buffer.g_bank*.u_sram.rdata*} {end u_engine.g_lane*.lane.pixel_operand*}
        {end u_engine.g_lane*.lane.g_unit*.unit.operand*}}}
    {distance "t to t+1" {{end u_engine.g_lane*.lane.g_unit*.unit.distance*}}}
    {argmin "t+1 to t+2" {{end u_engine.g_lane*.lane.nearest*} {end u_engine.g_lane*.lane.distant*}}}
    {sums_and_counts "t+2 to t+4" {{end u_engine.g_entry*.accumulator.*}}}
    {divider "t+4 to t+8" {{end u_engine.g_entry*.divider.*} {end u_engine.central.*}}}
    {palette_broadcast "t+8 to t+9" {{end u_engine.g_lane*.lane.g_unit*.unit.entry_copy*}}}
    {other "" {{end *}}}
}

# SRAM classes of the memory derivative, ahead of the other SRAM inputs
# The above-row macro's inputs carry both its read issue and its write; its read registers launch the seed.
set wide_memories [llength [lsearch -all -inline [lmap inst [[odb::get_block] getInsts] { [$inst getMaster] getName }] fakeram7_256x256]]
if {$wide_memories} {
    set position [lsearch -index 0 $classes sram_inputs]
    set classes [linsert $classes $position \
        {above_row_write "" {{end *store.store.u_macro/*}}} \
        {above_row_read "" {{from *store.store.rdata*}}} \
        {cache_write_data "" {{end *g_macro*.u_cache.u_macro/wd_in*}}} \
        {cache_read_to_hit "" {{from *g_macro*.u_cache.rdata*}}}]
}

proc class_of {path_end classes} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [$start is_top_level_port]
    set end_port [$end is_top_level_port]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock in {"" NULL} ? "" : [get_full_name $start_clock]}]
    set end_clock [expr {$end_clock in {"" NULL} ? "" : [get_full_name $end_clock]}]
    set end_macro 0
    if {!$end_port} {
        set end_macro [string match fakeram* [get_property [get_cells -of_objects $end] ref_name]]
    }
    foreach class $classes {
        lassign $class name stage rules
        foreach rule $rules {
            lassign $rule kind pattern
            switch $kind {
                from_port { if {$start_port} { return $name } }
                to_port { if {$end_port} { return $name } }
                crossing { if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return $name } }
                end_macro { if {$end_macro} { return $name } }
                end { if {[string match $pattern $end_name]} { return $name } }
                from { if {[string match $pattern $start_name]} { return $name } }
            }
        }
    }
    return other
}

# Every endpoint of a setup check, its worst path
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
puts "path classes: [llength $ends] endpoints from $::env(PATHS_DEF) at $corner, $parasitics, clocks $::env(PATHS_CLOCKS)"

set stats {}
foreach class $classes {
    set name [lindex $class 0]
    dict set stats $name {count 0 negative 0 below30 0 worst "" path "" pins {}}
}
foreach path_end $ends {
    set name [class_of $path_end $classes]
    set slack [get_property $path_end slack]
    set entry [dict get $stats $name]
    dict incr entry count
    if {$slack < 0} { dict incr entry negative }
    if {$slack < -30} { dict incr entry below30 }
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry path [list [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    set end [get_property $path_end endpoint]
    if {![$end is_top_level_port]} { dict lappend entry pins $end }
    dict set stats $name $entry
}

# Area of the endpoint registers of a class and of the combinational cones behind their pins
# The cones are walked in the database from each endpoint pin's net to its driver, through every cell
# that is neither a register, a clock gate nor a macro, and stop at ports.
proc is_sequential {master} {
    regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [$master getName]
}
proc cell_area {master} { expr {[$master getWidth] * [$master getHeight] / 1.0e6} }
proc class_area {pins} {
    set block [odb::get_block]
    set seen {}
    set area 0.0
    set nets {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![dict exists $seen [$inst getName]]} {
            dict set seen [$inst getName] 1
            if {![$master isBlock]} { set area [expr {$area + [cell_area $master]}] }
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[is_sequential $master] || [$master isBlock]} continue
            set area [expr {$area + [cell_area $master]}]
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set next [$input getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return $area
}

set report [open $::env(PATHS_REPORT) w]
puts $report "# Generated by scripts/path_classes.tcl from $::env(PATHS_DEF) at $corner, func mode, $parasitics, clocks $::env(PATHS_CLOCKS); times in ps, areas in um2"
puts $report [format "%-20s %-11s %6s %6s %6s %9s %9s  %s" class stage ends "<0" "<-30" worst area "worst path (start -> end)"]
foreach class $classes {
    lassign $class name stage
    set entry [dict get $stats $name]
    if {[dict get $entry count] == 0} {
        puts $report [format "%-20s %-11s %6d %6s %6s %9s %9s  %s" $name [expr {$stage eq "" ? "-" : $stage}] 0 - - - - "no endpoint"]
        continue
    }
    set pins [dict get $entry pins]
    set area [class_area $pins]
    lassign [dict get $entry path] start end
    puts $report [format "%-20s %-11s %6d %6d %6d %9.1f %9.1f  %s -> %s" $name [expr {$stage eq "" ? "-" : $stage}] \
        [dict get $entry count] [dict get $entry negative] [dict get $entry below30] [dict get $entry worst] $area $start $end]
}
close $report
puts [read [open $::env(PATHS_REPORT)]]
