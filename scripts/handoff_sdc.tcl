# Lovell-PCC hand-off constraints

set role $::env(VIEWS_ROLE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tag [expr {$role eq "write" ? "handoff_sdc" : "check_sdc_${mode}_$corner"}]
set start [clock milliseconds]
set failures 0
proc say {text} { puts "$::tag: $text" }
proc report {ok text} {
    global failures
    say "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr failures }
}
proc elapsed {} { format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}] }

# Read the hand-off netlist, the corner's libraries and the wires
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
foreach file [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty $file }
read_verilog $::env(VIEWS_NETLIST)
link_design pcc
read_spef $::env(VIEWS_SPEF)
say "$mode mode at $corner: netlist and wires read ([elapsed])"

# Slack in ps with four decimals, or none where nothing is timed
proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    format %.4f $value
}

# Worst setup and hold slack of the block and of each port other than a clock's
proc measure {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set result [dict create]
    dict set result setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    dict set result hold [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        if {$name in $clock_ports} continue
        set port [get_ports $name]
        dict set result port $name [list [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
    }
    return $result
}

# The clock that times a port's worst path on one side, or - where none does
proc port_clock {port side} {
    set input [expr {[get_property $port direction] eq "input"}]
    set ends [expr {$input ? [find_timing_paths -from $port -path_delay $side -group_path_count 1]
                           : [find_timing_paths -to $port -path_delay $side -group_path_count 1]}]
    set clock -
    set worst Inf
    foreach end $ends {
        set slack [get_property $end slack]
        set found [get_property $end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
        if {$found ne "" && $found ne "NULL" && $slack < $worst} {
            set worst $slack
            set clock [get_name $found]
        }
    }
    return $clock
}

if {$role eq "write"} {
    set project_sdc $::env(VIEWS_PROJECT_SDC)

    # Read the project's constraints on the built tree
    set clock_tree_built 1
    read_sdc $project_sdc
    set_propagated_clock [all_clocks]
    say "read $project_sdc ([elapsed])"

    # Join continued lines
    set source [open $project_sdc r]
    set lines {}
    set pending ""
    foreach line [split [read $source] "\n"] {
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1]
            continue
        }
        lappend lines "$pending$line"
        set pending ""
    }
    close $source

    # Find the reference register of each clock's port budgets
    # at_mean_arrival gave each budget the clock pin of the register nearest the mean arrival as its
    # -reference_pin. The hand-off counts from the edge at the clock port instead, so each figure takes
    # that pin's arrival: the late one for -max and the early one for -min.
    set references [dict create]
    foreach line $lines {
        if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} continue
        set words [set ::$variable]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { error "at_mean_arrival gave $clock no reference pin: is the tree in the layout?" }
        set pin [lindex $words $at+1]
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set early [expr {[get_property $pin arrival_min_rise] - $edge}]
        set late [expr {[get_property $pin arrival_max_rise] - $edge}]
        set mean [mean_clock_arrival $clock]
        dict set references $variable [dict create clock $clock pin [get_full_name $pin] early $early late $late mean $mean]
        say [format "%s: mean arrival at the registers %.3f ps, reference %s, %.3f ps early and %.3f ps late" \
            $clock $mean [get_full_name $pin] $early $late]
    }
    if {![dict size $references]} { error "$project_sdc sets no at_mean_arrival reference" }

    # Rewrite the constraints
    set out {}
    set ports [dict create]
    set count 0
    foreach line $lines {
        # Title
        if {$count == 0 && [string match "#*" $line]} {
            incr count
            if {![regsub {\s*(\([^)]*\))\s*$} $line " at $corner, stand-alone for a parent's timer \\1" heading]} {
                set heading "$line at $corner, stand-alone for a parent's timer"
            }
            lappend out $heading
            lappend out "# Written by scripts/handoff_sdc.tcl from $project_sdc and the hand-off netlist and wires in [file dirname $::env(VIEWS_NETLIST)]."
            continue
        }
        incr count

        # Replace the reference helper and the comment above it
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
            while {[llength $out] && [string match "#*" [lindex $out end]]} { set out [lrange $out 0 end-1] }
            lappend out "# Count the port delays from the clock edge at the clock port"
            lappend out "# The block's own constraints count them from the clock's mean arrival at its registers, through the"
            lappend out "# register nearest that mean. On the final layout at $corner these were:"
            dict for {variable reference} $references {
                dict with reference {
                    lappend out [format "#   %s: mean %.3f ps; %s, %.3f ps early and %.3f ps late" $clock $mean $pin $early $late]
                }
            }
            lappend out "# Each -max figure below adds that register's late arrival to an input's budget, or takes it off an"
            lappend out "# output's, and each -min figure its early arrival. The tree is built, so the clocks are propagated."
            lappend out "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} continue

        # Port delays against a reference
        if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> command variable rest]} {
            if {![dict exists $references $variable]} { error "unknown reference \$$variable in: $line" }
            set reference [dict get $references $variable]
            set flags {}
            set sides {}
            while {[regexp {^(-\w+)\s+(.*)$} $rest -> flag rest]} {
                switch -- $flag {
                    -max - -min { lappend sides [string range $flag 1 end] }
                    -rise - -fall - -add_delay { lappend flags $flag }
                    default { error "$flag is not taken in: $line" }
                }
            }
            if {![regexp {^([-+]?[0-9.]+(?:[eE][-+]?\d+)?)\s+(\S.*)$} $rest -> value objects]} {
                error "no plain delay figure in: $line"
            }
            if {![llength $sides]} { set sides {max min} }
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            foreach side $sides {
                set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
                set figure [format %.3f [expr {$value + $sign * $arrival}]]
                lappend out [join [concat $command -clock [dict get $reference clock] $flags -$side $figure [list $objects]]]
                foreach port [uplevel #0 [list subst $objects]] {
                    dict set ports [get_full_name $port] $side [list [dict get $reference clock] $figure]
                }
            }
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\s} $line]} {
            error "can't make a stand-alone line of: $line"
        }
        foreach variable [dict keys $references] {
            if {[string first "\$$variable" $line] >= 0} { error "\$$variable is used in a form not taken: $line" }
        }
        lappend out $line
    }
    set handoff [open $::env(VIEWS_SDC) w]
    puts $handoff [join $out "\n"]
    close $handoff
    say "wrote $::env(VIEWS_SDC) with delays on [dict size $ports] ports ([elapsed])"

    # Measure the slacks with the project's constraints
    set reference [measure]
    set file [open $::env(VIEWS_REFERENCE) w]
    puts $file "# Lovell-PCC $mode mode at $corner, slacks (ps) with $project_sdc, written by scripts/handoff_sdc.tcl"
    puts $file [list setup [dict get $reference setup]]
    puts $file [list hold [dict get $reference hold]]
    dict for {variable entry} $references { puts $file [list reference {*}$entry] }
    dict for {name slacks} [dict get $reference port] {
        set row [list port $name {*}$slacks]
        foreach side {max min} {
            lappend row {*}[expr {[dict exists $ports $name $side] ? [dict get $ports $name $side] : {- -}}]
        }
        # Clocks of each port's setup and hold, for the timing view's check
        # A side is timed where the port reaches a register or is reached from one, and its slack is
        # finite: a port held by case analysis or left open has a slack figure all the same. A timed side
        # takes the clock of the port's delay, or without one that of its worst path.
        if {$mode eq "func"} {
            set port [get_ports $name]
            set reach [llength [expr {[get_property $port direction] eq "input"
                ? [get_fanout -from $port -endpoints_only -flat] : [get_fanin -to $port -startpoints_only -flat]}]]
            foreach side {max min} slack $slacks {
                if {!$reach || $slack eq "none"} {
                    lappend row -
                } elseif {[dict exists $ports $name $side]} {
                    lappend row [lindex [dict get $ports $name $side] 0]
                } else {
                    lappend row [port_clock $port $side]
                }
            }
        }
        puts $file $row
    }
    close $file
    say "worst setup [dict get $reference setup] ps, hold [dict get $reference hold] ps; wrote $::env(VIEWS_REFERENCE) ([elapsed])"

    # List the timing view's arcs that rest on the SRAM models
    if {$::env(VIEWS_SRAM_ARCS) ne ""} {
        set srams [get_cells * -filter "ref_name =~ fakeram*"]
        set masters [lsort -unique [lmap cell $srams { get_property $cell ref_name }]]
        set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
        set resting {}
        foreach port [all_inputs] {
            if {[llength [find_timing_paths -from $port -to $sram_inputs -path_delay min_max]]} {
                lappend resting "[get_full_name $port] setup and hold checks: its paths end at SRAM pins"
            }
        }
        foreach port [all_outputs] {
            if {[llength [find_timing_paths -from $srams -to $port -path_delay min_max]]} {
                lappend resting "[get_full_name $port] clock-to-output: its paths start at an SRAM"
            }
        }
        set inputs [llength [all_inputs]]
        set outputs [llength [all_outputs]]

        # The minimum_period arc is the period less the worst slack of the clock's internal paths
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set worst ""
            foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
                set start_pin [get_property $end startpoint]
                set end_pin [get_property $end endpoint]
                set clocks [lmap side {startpoint_clock endpoint_clock} { get_property $end $side }]
                if {[lsearch -exact $clocks NULL] >= 0 || [lsearch -exact $clocks ""] >= 0} continue
                if {[lsort -unique [lmap found $clocks { get_name $found }]] ne [list $name]} continue
                if {[get_ports -quiet [get_full_name $start_pin]] ne "" || [get_ports -quiet [get_full_name $end_pin]] ne ""} continue
                set worst $end
                break
            }
            if {$worst eq ""} { error "no internal path of $name among the 200 worst, so its minimum_period is not traced" }
            set start_cell [get_property [get_cells -of_objects [get_property $worst startpoint]] ref_name]
            set end_cell [get_property [get_cells -of_objects [get_property $worst endpoint]] ref_name]
            set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]], slack [format %.3f [get_property $worst slack]] ps"
            if {[string match fakeram* $start_cell] || [string match fakeram* $end_cell]} {
                lappend resting "$name minimum_period: its worst internal path runs $path"
            } else {
                say "$name minimum_period rests on registers: $path"
            }
        }
        set file [open $::env(VIEWS_SRAM_ARCS) w]
        puts $file "# Lovell-PCC timing-view arcs that rest on the SRAM models, written by scripts/handoff_sdc.tcl"
        puts $file "# The SRAMs ([join $masters {, }]) have a typical view"
        puts $file "# only, which both corners use with a 10% derate each way, so an arc listed here is an estimate"
        puts $file "# at SS and at FF. Found with the $mode constraints at $corner by a path search from each of the"
        puts $file "# $inputs inputs and to each of the $outputs outputs. The clock tree arcs hold buffers and wires"
        puts $file "# only, and the pulse-width arcs come from the registers."
        if {[llength $resting]} {
            foreach line $resting { puts $file $line }
        } else {
            puts $file "none: no port path starts or ends at an SRAM, and both minimum_period arcs rest on registers"
        }
        close $file
        say "[llength $resting] arcs rest on the SRAM models; wrote $::env(VIEWS_SRAM_ARCS) ([elapsed])"
    }
    exit 0
}

# Refuse what a stand-alone file must not hold
set source [open $::env(VIEWS_SDC) r]
set text [read $source]
close $source
set found [regexp -all -inline -line {^.*(?:^\s*source\s|at_mean_arrival|mean_clock_arrival|-reference_pin|clock_tree_built).*$} $text]
set found [lsearch -all -inline -not -regexp $found {^\s*#}]
report [expr {[llength $found] == 0}] "[file tail $::env(VIEWS_SDC)] stands alone: [expr {[llength $found] ? [lindex $found 0] : {no helper, no reference pin}}]"

# Read the hand-off constraints in this fresh session
read_sdc $::env(VIEWS_SDC)
set handoff [measure]
say "read [file tail $::env(VIEWS_SDC)] and timed ([elapsed])"

# Compare with the slacks of the project's constraints
# The figures are written to 0.001 ps, so 0.1 ps is left for nothing but the timer's own rounding.
set source [open $::env(VIEWS_REFERENCE) r]
set reference [dict create]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    switch -- [lindex $line 0] {
        setup - hold { dict set reference [lindex $line 0] [lindex $line 1] }
        port { dict set reference port [lindex $line 1] [lrange $line 2 3] }
    }
}
close $source
proc same {a b} {
    if {$a eq "none" || $b eq "none"} { return [expr {$a eq $b}] }
    expr {abs($a - $b) <= 0.1}
}
foreach side {setup hold} {
    set a [dict get $reference $side]
    set b [dict get $handoff $side]
    report [same $a $b] "worst $side slack $b ps against $a ps with the project's constraints"
}
set differ 0
set largest 0.0
set timed 0
dict for {name slacks} [dict get $reference port] {
    if {![dict exists $handoff port $name]} {
        report 0 "port $name is missing from the hand-off timing"
        continue
    }
    set other [dict get $handoff port $name]
    foreach a $slacks b $other side {setup hold} {
        if {$a ne "none"} { incr timed }
        if {![same $a $b]} {
            incr differ
            if {$differ <= 20} { say "FAIL port $name $side slack $b ps against $a ps" }
            if {$differ == 1} { incr failures }
        } elseif {$a ne "none"} {
            set largest [expr {max($largest, abs($a - $b))}]
        }
    }
}
report [expr {$differ == 0 && $timed > 0}] \
    "[dict size [dict get $reference port]] ports, $timed setup and hold slacks: $differ differ, the largest difference of the rest [format %.4f $largest] ps"

exit [expr {$failures ? 1 : 0}]
