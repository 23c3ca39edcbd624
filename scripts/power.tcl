# Lovell-PCC power of one bench run

set output $::env(POWER_OUT)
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

# Read the typical corner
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
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $records $name]} {
        incr missing
        continue
    }
    lassign [dict get $records $name] high toggles
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    set_power_activity -pins $pins -density [expr {$toggles * $per_unit}] -duty [expr {double($high) / $duration}]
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
