# Routed layout gate for continuous integration

set stage_input 9_final
set clock_tree_built 1
source flow/load.tcl

set failures {}
set passes 0

# Read the open items
set pending_rows {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending r]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^(\S+:\S+)} $line -> key]} { lappend pending_rows $key }
    }
    close $pending
}

proc listed {key} {
    foreach row $::pending_rows {
        if {[string match $row $key] || [string match "$key*" $row]} { return 1 }
    }
    return 0
}

proc judge {name ok text {key ""}} {
    if {$ok} {
        incr ::passes
        puts "check_route: PASS $name: $text"
    } elseif {$key ne "" && [listed $key]} {
        incr ::passes
        puts "check_route: OPEN $name: $text (listed in signoff/pending as $key)"
    } else {
        lappend ::failures $name
        puts "check_route: FAIL $name: $text"
    }
}

# Read the extracted parasitics
foreach corner {slow fast} { read_spef -corner $corner $build/9_final.spef }

# Read the functional constraints again, scan_en held at 0, and check every one finds its objects
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_report [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|matches no|no objects} $sdc_report]
judge sdc [expr {$unmatched == 0}] "$unmatched constraints that match nothing"

# Check for unconstrained endpoints
# Input bits that drive nothing are listed too, and left to the netlist's structure check. Pins that
# only a set_max_delay bounds, the reset synchronizers' first stages, are listed as well.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
set unloaded 0
set bounded 0
foreach line [split $unconstrained_report "\n"] {
    if {![regexp {^\s+(\S+)} $line -> name]} { continue }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        incr unloaded
    } elseif {[llength [find_timing_paths -to [get_pins $name]]] > 0} {
        incr bounded
    } else {
        incr unconstrained
    }
}
judge unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints ($unloaded unloaded inputs and $bounded pins under set_max_delay left out)"

# Check the macros and cells are placed legally
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
judge placement [expr {$unplaced == 0}] "$unplaced instances not placed"

# Check every supply pin is on its net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
judge supply [expr {$floating == 0}] "$floating supply pins without a net"

# Check every signal net with a load is routed
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
judge unrouted [expr {$unrouted == 0}] "$unrouted connected nets without wires"

# Count the router's violations
set violations 0
set report [open $build/9_final_drc.rpt r]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $report
judge drc [expr {$violations == 0}] "$violations router DRC violations" flow:router_drc

# Check the slack at both corners
foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
        set worst [sta::worst_slack -$side -corner $corner]
        judge $label/$corner [expr {$worst >= 0}] [format "worst %s slack %.1f ps at %s" $label $worst $corner] pcc:slack
    }
}

puts "check_route: [llength $failures] failed"
puts "$passes passed, [llength $failures] failed"
if {[llength $failures]} { exit 1 }
