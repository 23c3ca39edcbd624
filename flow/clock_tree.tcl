# Lovell-PCC clock tree

set stage_input 4_repair_timing
source flow/load.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is close to the resistance of M2, while the tree runs on M5 and above.
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAM clock gates off the tree
# Left on, each gate would be a branch of one sink, balanced apart from the registers that its macro
# talks to. The gates are hung on the register tree once it is built.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {[regexp {^(BUF|INV)} $master]} { return [clock_driver [[$inst findITerm A] getNet]] }
    }
    return ""
}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    set gate [clock_driver [$pin getNet]]
    if {$gate eq ""} { error "no clock gate drives the clock pin of [$inst getName]" }
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates $pin $gate [$gate_clock getNet]
    $gate_clock disconnect
}

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew

# Hang each SRAM clock gate on the register tree, in the place of a leaf buffer
# The gate sits at the SRAM pin and is driven by the net that drives the nearest leaf buffer of its own
# clock, so the SRAM is clocked as the registers of that leaf. It is sized to drive the pin's 25 fF
# alone: the smallest gate gave about 200 ps of transition there.
proc root_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} { return [root_net [[[$iterm getInst] findITerm A] getNet]] }
    }
    return $net
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver eq "" || !$sinks || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lappend leaves [list $driver [[root_net $net] getName]]
}
set dbu [$block getDbUnitsPerMicron]
set sram_gate_master [[ord::get_db] findMaster $sram_clock_gate]
foreach {pin gate old_net} $sram_gates {
    set root [[root_net $old_net] getName]
    set box [$pin getBBox]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf driver leaf_root
        if {$leaf_root ne $root} continue
        set distance [box_distance [$driver getBBox] $box]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of $root for [[$pin getInst] getName]" }
    set feed [[$best findITerm A] getNet]
    [$gate findITerm CLK] connect $feed
    $gate swapMaster $sram_gate_master
    lassign [box_centre $box] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "SRAM clock gate %-44s from %-24s beside %s, %.1f um away" [$gate getName] [$feed getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Legalize the tree cells
detailed_placement
check_placement

# Restitch the scan chains in leaf order
if {[info exists scan_leaf_order] && $scan_leaf_order} {
    source flow/scan_restitch.tcl
}

save_stage 5_clock_tree
