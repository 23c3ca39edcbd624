# Lovell-PCC threshold recovery after routing

# Time the routed layout on its extracted wires
# A cell keeps its footprint and pins in every threshold flavour, so a swap needs no new wire.
foreach corner {slow fast} { read_spef -corner $corner $build/$stage_input.spef }
read_constraints
set block [ord::get_db_block]
set setup_start [sta::worst_slack -max -corner slow]
set hold_start [sta::worst_slack -min -corner fast]
set floor [expr {min($setup_start, $vt_recovery_floor)}]
proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
puts [format "Threshold recovery: %d SLVT cells, setup %.1f ps at SS, hold %.1f ps at FF, floor %.1f ps" \
    [slvt_count] $setup_start $hold_start $floor]

# Find the worst setup slack at the outputs of a cell
proc output_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Tell a cell of the clock network by its output net
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Swap SLVT cells to LVT in rounds, from the most slack down
# Each round takes the cells whose outputs keep at least its threshold. Cells of the round whose outputs
# then fall under a guard above the floor go back to SLVT, the guard rising each time, until the worst
# slack holds the floor again.
set db [ord::get_db]
set swapped 0
foreach threshold $vt_recovery_rounds {
    set round {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
        if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [string match ICG* $base]} continue
        if {[clock_cell $inst]} continue
        set target [$db findMaster ${base}_ASAP7_75t_L]
        if {$target eq "NULL"} continue
        if {[output_slack $inst] < $threshold} continue
        lappend round [list $inst $master]
    }
    foreach entry $round { [lindex $entry 0] swapMaster [$db findMaster [regsub {_SL$} [[lindex $entry 1] getName] _L]] }
    set back 0
    set guard $floor
    while {[sta::worst_slack -max -corner slow] < $floor} {
        set guard [expr {$guard + 2.0}]
        set undone 0
        foreach entry $round {
            lassign $entry inst master
            if {[$inst getMaster] eq $master} continue
            if {[output_slack $inst] < $guard} {
                $inst swapMaster $master
                incr undone
            }
        }
        incr back $undone
        if {$guard > $threshold} {
            foreach entry $round { lassign $entry inst master; $inst swapMaster $master }
            set back [llength $round]
            break
        }
    }
    incr swapped [expr {[llength $round] - $back}]
    puts [format "Threshold recovery, round at %.0f ps: %d cells to LVT, %d back to SLVT, setup %.1f ps" \
        $threshold [llength $round] $back [sta::worst_slack -max -corner slow]]
}
puts [format "Threshold recovery: %d cells to LVT, %d SLVT cells left, setup %.1f ps at SS, hold %.1f ps at FF" \
    $swapped [slvt_count] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
