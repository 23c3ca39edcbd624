# Lovell-PCC clock tree

set stage_input 4_repair_timing
source flow/load.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is close to the resistance of M2, while the tree runs on M5 and above.
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAM clock pins off the tree
# Left on, they would share one macro branch with its own balance, apart from the registers that they
# talk to. They are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
}

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew

# Hang each SRAM clock pin on the register tree, through a buffer of its own
# The buffer sits at the SRAM pin and is driven by the net that drives the nearest ungated leaf buffer,
# so the SRAM is clocked as the registers of that leaf. Hung on the leaf net itself, with 35 to 57 um
# of wire, an SRAM came 50 ps late and slowed the leaf's edge to 140 ps at SS.
proc gated {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {[regexp {^(BUF|INV)} $master]} { return [gated [[[$iterm getInst] findITerm A] getNet]] }
    }
    return 0
}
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
    if {$driver eq "" || !$sinks || ![regexp {^BUF} [[$driver getMaster] getName]] || [gated $net]} continue
    lappend leaves [list $driver [[root_net $net] getName]]
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0
foreach {pin old_net} $sram_clock_pins {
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
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [box_centre $box] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %-44s from %-24s beside %s, %.1f um away" [[$pin getInst] getName] [$feed getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect

# Legalize the tree cells
detailed_placement
check_placement

save_stage 5_clock_tree
