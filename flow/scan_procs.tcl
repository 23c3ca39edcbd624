# Lovell-PCC scan chain procedures

# Find the clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
    set port ""
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { set port [$term getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set port [clock_port [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# Order points along a Hilbert curve on a grid of size by size
proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
