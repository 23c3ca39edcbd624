# Lovell-PCC power of one bench run

set output $::env(POWER_OUT)
set corner $::env(POWER_CORNER)
file mkdir $output

# Check the activity file
# Its duration must be the window that the run reached, so that a file cut short or left over from
# another window is refused here rather than scaled into a figure.
set activity $::env(POWER_ACTIVITY)
if {![file exists $activity] || [file size $activity] == 0} { error "activity file $activity is missing or empty" }
set channel [open $activity]
set text [read $channel]
close $channel
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)} $text -> multiplier unit]} { error "$activity has no TIMESCALE" }
if {![regexp {\(DURATION\s+(\d+)\s*\)} $text -> duration]} { error "$activity has no DURATION" }
set unit_seconds [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
set window_seconds [expr {$duration * $unit_seconds}]
set expected_seconds [expr {$::env(POWER_WINDOW_PS) * 1e-12}]
if {abs($window_seconds - $expected_seconds) > 1e-12} {
    error [format "%s covers %.1f ns, the window is %.1f ns" $activity [expr {$window_seconds * 1e9}] [expr {$expected_seconds * 1e9}]]
}
set opened [regexp -all {\(} $text]
set closed [regexp -all {\)} $text]
if {$opened != $closed} { error "$activity is cut short ($opened brackets opened, $closed closed)" }
puts [format "Activity of %.1f ns from %s" [expr {$window_seconds * 1e9}] $activity]

# Collect the records of the top's nets
# The simulator writes one record a net. Those inside the macro records are the same wires under the
# macros' pin names, and are skipped.
set scope [split $::env(POWER_SCOPE) /]
set path {}
set blocks {}
set records [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> instance]} {
        lappend blocks INSTANCE
        lappend path $instance
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
        lappend blocks NET
    } elseif {[regexp {^\s*\)\s*$} $line]} {
        if {[lindex $blocks end] eq "INSTANCE"} { set path [lrange $path 0 end-1] }
        set blocks [lrange $blocks 0 end-1]
    } elseif {$path eq $scope && [lindex $blocks end] eq "NET"
              && [regexp {^\s*\((\S+)\s+\(T0\s+\d+\)\s*\(T1\s+(\d+)\)\s*\(TX\s+\d+\)\s*\(TC\s+(\d+)\)\)} $line -> name high toggles]} {
        dict set records [string map {\\ ""} $name] [list $high $toggles]
    }
}
if {[dict size $records] == 0} { error "$activity has no nets under $::env(POWER_SCOPE)" }
unset text

# Read the corner's libraries
foreach file $::env(POWER_LIBS) { read_liberty $file }
read_verilog $::env(POWER_NETLIST)
link_design pcc
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Check that each clock ran at its constrained period through the window
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set expected [expr {2.0 * $window_seconds / [sta::time_ui_sta [get_property $clock period]]}]
    if {![dict exists $records $port]} { error "$activity has no record of clock port $port" }
    set toggles [lindex [dict get $records $port] 1]
    puts [format "Clock %s: %d toggles, %.0f expected" [get_name $clock] $toggles $expected]
    if {abs($toggles - $expected) > 0.01 * $expected} { error "clock $port toggled $toggles times, not $expected" }
}

# Read the ports and macro pins
read_saif -scope $::env(POWER_SCOPE) $activity

# Give each net's activity to its pins
# The file lists nets of the flat netlist and read_saif matches pins only, so every pin on a net takes
# that net's toggle density and duty here.
set per_unit [expr {[sta::time_ui_sta 1.0] / $window_seconds}]
set applied 0
set missing 0
set duties [dict create]
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $records $name]} {
        incr missing
        continue
    }
    lassign [dict get $records $name] high toggles
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    set duty [expr {double($high) / $duration}]
    set_power_activity -pins $pins -density [expr {$toggles * $per_unit}] -duty $duty
    dict set duties $name [list $net $duty]
    incr applied
}
puts "Applied the activity of $applied nets, $missing nets not in the file"

# Report the groups, each SRAM and the annotation
report_activity_annotation > $output/annotation.rpt
report_parasitic_annotation > $output/parasitics.rpt
report_power -digits 4 > $output/power.rpt
report_power -instances [get_cells -filter "ref_name =~ fakeram*"] > $output/macros.rpt
report_power -digits 6 -format json > $output/power.json
puts "Wrote $output/power.rpt and power.json"

# Find the library of each cell type
# The SRAM views exist at the typical corner only and are read at every corner, so they are left out.
set cells [get_cells *]
set off_corner_of [dict create]
set off_corner {}
set off_corner_count 0
foreach cell $cells {
    set reference [get_property $cell ref_name]
    if {![dict exists $off_corner_of $reference]} {
        set library [get_property [get_lib_cells -of_objects $cell] library]
        set file [file tail [get_property $library filename]]
        set off [expr {![string match fakeram* $reference] && ![string match "*_${corner}_*" $file]}]
        dict set off_corner_of $reference $off
        if {$off} { lappend off_corner "$reference from $file" }
    }
    incr off_corner_count [dict get $off_corner_of $reference]
}
puts "Cells from libraries of another corner than $corner: $off_corner_count"

# Walk each clock from its source
# The walk goes on through every cell output that carries the clock (buffers, inverters and clock gates)
# and stops at the clock pins of flops and SRAMs. Anything past a clock gate counts as gated.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] $pin }
set tree_nets [dict create]
set class_of [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
        foreach net [get_nets -quiet -of_objects $source] { lappend queue [list $net 0] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gated
        set net_name [get_full_name $net]
        if {[dict exists $tree_nets $net_name]} continue
        dict set tree_nets $net_name $clock_name
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            set cell_name [get_full_name $cell]
            set reference [get_property $cell ref_name]
            set is_gate [string match ICG* $reference]
            if {!$is_gate && [dict exists $clock_pins [get_full_name $pin]]} {
                set kind [expr {[string match fakeram* $reference] ? "sram" : "flop"}]
                dict set class_of $cell_name [list $clock_name $kind $gated]
                continue
            }
            set drivers {}
            foreach driver [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $driver]} { lappend drivers $driver }
            }
            if {![llength $drivers]} {
                dict set class_of $cell_name [list $clock_name load $gated]
                continue
            }
            dict set class_of $cell_name [list $clock_name [expr {$is_gate ? "gate" : "buffer"}] $gated]
            foreach driver $drivers {
                foreach next [get_nets -quiet -of_objects $driver] { lappend queue [list $next [expr {$gated || $is_gate}]] }
            }
        }
    }
}
puts "Clock trees: [dict size $tree_nets] nets, [dict size $class_of] cells on them"

# Find the registers that no clock reaches
# Spare flops have their clock tied low until an ECO takes them into use.
set spares 0
set unreached {}
dict for {pin_name pin} $clock_pins {
    set cell_name [get_full_name [$pin instance]]
    if {[dict exists $class_of $cell_name]} continue
    if {[string match spare_* $cell_name]} {
        incr spares
    } else {
        lappend unreached $cell_name
    }
}
puts "Registers reached by no clock: [llength $unreached], spare registers: $spares"

# Count the free-running flops by block
set free_running [dict create]
dict for {cell_name class} $class_of {
    lassign $class clock_name kind gated
    if {$kind ne "flop" || $gated} continue
    set parts [split $cell_name .]
    set block [join [lrange $parts 0 [expr {min(2, [llength $parts] - 1) - 1}]] .]
    dict incr free_running "$clock_name [expr {$block eq "" ? "top" : $block}]"
}

# Sort the cells into classes
set members [dict create]
foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {[dict exists $class_of $cell_name]} {
        dict lappend members [dict get $class_of $cell_name] $cell
    } else {
        dict lappend members [list {} [expr {[string match spare_* $cell_name] ? "spare" : "logic"}] 0] $cell
    }
}

# Add up the power of each class
# Each class is summed from one instance report. After set_power_activity the timer's call for a single
# instance propagates the activities again on every call, which took over ten minutes for this netlist.
proc class_power {cells} {
    with_output_to_variable text { report_power -instances $cells -digits 6 -format json }
    set sums {0.0 0.0 0.0}
    set found 0
    foreach {match internal switching leakage} [regexp -all -inline \
            {"internal":\s*([-0-9.eE+]+),\s*"switching":\s*([-0-9.eE+]+),\s*"leakage":\s*([-0-9.eE+]+)} $text] {
        lassign $sums sum_internal sum_switching sum_leakage
        set sums [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
        incr found
    }
    if {$found != [llength $cells]} { error "the instance report listed $found of [llength $cells] cells" }
    return $sums
}
set active [dict create]
dict for {class cell_list} $members { dict set active $class [class_power $cell_list] }

# Hold every net outside the clock trees still and measure again
# What the registers and SRAMs then draw comes from their clock pins alone. Each held net keeps its
# duty, since the pin energies of some cells depend on the state of their other inputs.
set held 0
dict for {net_name held_net} $duties {
    if {[dict exists $tree_nets $net_name]} continue
    lassign $held_net net duty
    set_power_activity -pins [get_pins -of_objects $net] -density 0 -duty $duty
    incr held
}
report_power -digits 4 > $output/clock_only.rpt
set clock_only [dict create]
dict for {class cell_list} $members { dict set clock_only $class [class_power $cell_list] }
puts "Held $held nets outside the clock trees still"

# Write the classes
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc json_list {items} {
    return "\[[join [lmap item $items {json_string $item}] ", "]\]"
}
set rows {}
dict for {class cell_list} $members {
    lassign $class clock_name kind gated
    lassign [dict get $active $class] internal switching leakage
    set count [llength $cell_list]
    set held_totals [dict get $clock_only $class]
    lappend rows [format {    {"clock": %s, "kind": %s, "gated": %s, "count": %d, "active": [%.6e, %.6e, %.6e], "clock_only": [%.6e, %.6e, %.6e]}} \
        [json_string $clock_name] [json_string $kind] [expr {$gated ? "true" : "false"}] $count \
        $internal $switching $leakage {*}$held_totals]
}
set channel [open $output/breakdown.json w]
puts $channel "{"
puts $channel "  \"generated_by\": \"scripts/power.tcl\","
puts $channel "  \"corner\": [json_string $corner],"
puts $channel "  \"netlist\": [json_string $::env(POWER_NETLIST)],"
puts $channel "  \"parasitics\": [json_string $::env(POWER_SPEF)],"
puts $channel "  \"constraints\": [json_string $::env(POWER_SDC)],"
puts $channel "  \"activity\": [json_string $activity],"
puts $channel "  \"libraries\": [json_list [lmap file $::env(POWER_LIBS) {file tail $file}]],"
puts $channel "  \"off_corner_cells\": $off_corner_count,"
puts $channel "  \"off_corner_types\": [json_list [lrange $off_corner 0 9]],"
puts $channel "  \"register_clock_pins\": [dict size $clock_pins],"
puts $channel "  \"spare_registers\": $spares,"
puts $channel "  \"unreached_registers\": [llength $unreached],"
puts $channel "  \"unreached_examples\": [json_list [lrange $unreached 0 9]],"
puts $channel "  \"held_nets\": $held,"
set groups [lmap {group number} [lsort -stride 2 -index 1 -integer -decreasing $free_running] {
    format "%s: %d" [json_string $group] $number
}]
puts $channel "  \"free_running_flops\": {[join $groups ", "]},"
puts $channel "  \"classes\": \["
puts $channel [join $rows ",\n"]
puts $channel "  \]"
puts $channel "}"
close $channel
puts "Wrote $output/breakdown.json"
