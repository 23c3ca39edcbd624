# Lovell-PCC hand-off timing view check

set failures 0
proc report {ok text} {
    global failures
    puts "check_liberty: [expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr failures }
}

# Read the layout's signal ports
set source [open $::env(VIEWS_PORTS) r]
set ports [dict create]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line name direction use
    if {$use eq "signal"} { dict set ports $name $direction }
}
close $source

# Read what the functional constraints time at each port
# A reference row ends with the clocks that time the port's setup and hold, or - for a side that
# nothing times.
set expected [dict create]
foreach path $::env(VIEWS_REFERENCES) {
    if {![regexp {func_(\w+)_reference} [file tail $path] -> corner]} { error "no corner in the name $path" }
    set source [open $path r]
    foreach line [split [read $source] "\n"] {
        if {[lindex $line 0] ne "port"} continue
        dict set expected $corner [lindex $line 1] [dict create setup_clock [lindex $line end-1] hold_clock [lindex $line end]]
    }
    close $source
}

# The arcs of the model, per pin: {role related-pin edge}
proc arcs_of {cell} {
    set found [dict create]
    foreach set [$cell timing_arc_sets] {
        set from [$set from]
        set to [$set to]
        if {$to eq "NULL"} continue
        set related [expr {$from eq "NULL" ? "-" : [$from name]}]
        set edge [[lindex [$set timing_arcs] 0] from_edge_name]
        dict lappend found [$to name] [list [$set role] $related $edge]
    }
    return $found
}

foreach file $::env(VIEWS_LIBERTY) {
    read_liberty $file
    set source [open $file r]
    set head [read $source 4096]
    close $source
    if {![regexp {library\s*\(\s*"?(pcc_(\w+?))"?\s*\)} $head -> library corner] || ![dict exists $expected $corner]
        || [set cell [get_lib_cells -quiet $library/pcc]] eq ""} {
        report 0 "$file holds no cell pcc in a library pcc_SS or pcc_FF with a reference"
        continue
    }
    set arcs [arcs_of $cell]

    # Compare the pins with the layout's ports
    set pins [dict create]
    foreach port [get_lib_pins -of_objects $cell] {
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} { lappend bits [$members next] }
            $members finish
        }
        foreach bit $bits { dict set pins [$bit name] [get_property $bit direction] }
    }
    set differ {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} { lappend differ $name }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} { lappend differ $name }
    }
    report [expr {[llength $differ] == 0}] "$library: [dict size $pins] pins match the layout's ports [lrange $differ 0 4]"

    # Check the clock pins
    # Each clock is its own, with its period, pulse width and tree latency.
    set clocks [lsort -unique [concat {*}[lmap {name entry} [dict get $expected $corner] {
        list [dict get $entry setup_clock] [dict get $entry hold_clock]
    }]]]
    set clocks [lsearch -all -inline -not -exact $clocks -]
    foreach clock $clocks {
        set port [$cell find_liberty_port $clock]
        set roles [expr {[dict exists $arcs $clock] ? [lsort -unique [lmap arc [dict get $arcs $clock] { lindex $arc 0 }]] : {}}]
        set want {{max clock tree path} {min clock tree path} period width}
        report [expr {$port ne "NULL" && [get_property [get_lib_pins $library/pcc/$clock] is_clock] && $roles eq $want}] \
            "$library: $clock is a clock pin with [join $roles {, }]"
    }

    # Check every other pin's groups against its clock
    # An input has a setup check where the constraints time its setup, and a hold check where they time
    # its hold, each on the rising edge of its own clock. An output that is timed has clock-to-output
    # arcs from its clock's rising edge. Pins that nothing times have no group.
    set faults 0
    set counts [dict create]
    dict for {name entry} [dict get $expected $corner] {
        set found [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
        set want {}
        set setup_clock [dict get $entry setup_clock]
        set hold_clock [dict get $entry hold_clock]
        if {[dict get $ports $name] eq "input"} {
            if {$setup_clock ne "-"} { lappend want [list setup $setup_clock rise] }
            if {$hold_clock ne "-"} { lappend want [list hold $hold_clock rise] }
        } elseif {$setup_clock ne "-" || $hold_clock ne "-"} {
            lappend want [list {Reg Clk to Q} [expr {$setup_clock ne "-" ? $setup_clock : $hold_clock}] rise]
        }
        set want [lsort -unique $want]
        if {$found ne $want} {
            incr faults
            puts "check_liberty: FAIL $library: $name has {[join $found {, }]} where the constraints ask for {[join $want {, }]}"
        }
        foreach arc $found { dict incr counts [lindex $arc 0] }
    }
    set summary [join [lmap {role count} $counts { format "%d %s" $count $role }] ", "]
    report [expr {$faults == 0}] "$library: [dict size [dict get $expected $corner]] pins carry the groups their constraints ask for ($summary), $faults differ"
}

exit [expr {$failures ? 1 : 0}]
