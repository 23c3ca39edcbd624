# Lovell-PCC scan chains in clock-leaf order

source flow/scan_procs.tcl

# Group each clock's scan flops by the leaf net at their clock pins
# The spare flops have their clock pins tied and join no chain.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid_size 1024
set span [expr {max([$die dx], [$die dy]) / double($grid_size - 1)}]
proc curve_index {x y} {
    global die span grid_size
    hilbert_index $grid_size [expr {int(($x - [$die xMin]) / $span)}] [expr {int(($y - [$die yMin]) / $span)}]
}
array unset clock_of_net
array unset flops_of_leaf
set leaves_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set clock [clock_port $leaf]
    if {![dict exists $scan_chains $clock]} { error "scan flop [$inst getName] is clocked by '$clock'" }
    if {![info exists flops_of_leaf($leaf)]} { dict lappend leaves_of $clock $leaf }
    lappend flops_of_leaf($leaf) [list [curve_index {*}[box_centre [$inst getBBox]]] $inst]
}

# Order the leaves along the curve by their flops' mean place, and each leaf's flops along it
proc leaf_order {leaf} {
    global flops_of_leaf
    set x 0.0
    set y 0.0
    foreach entry $flops_of_leaf($leaf) {
        lassign [box_centre [[lindex $entry 1] getBBox]] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    set count [llength $flops_of_leaf($leaf)]
    curve_index [expr {$x / $count}] [expr {$y / $count}]
}

# Find the net that feeds a chain from its scan_in port, past the port's input buffer
proc chain_input_net {port} {
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Find the pin that takes a chain's last QN: the output buffer's input, or the scan_out port
proc chain_output_pin {port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $port
}

# Rewire the chains, cut evenly from each clock's leaf order
set chain 0
set report [open $build/scan_chains.txt w]
dict for {clock count} $scan_chains {
    set ordered {}
    foreach leaf [lmap entry [lsort -integer -index 0 [lmap leaf [dict get $leaves_of $clock] { list [leaf_order $leaf] $leaf }]] { lindex $entry 1 }] {
        lappend ordered {*}[lmap entry [lsort -integer -index 0 $flops_of_leaf($leaf)] { lindex $entry 1 }]
    }
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set flops [lrange $ordered $first $last]
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        set pin [[lindex [$input getBPins] 0] getBBox]
        if {[box_distance [[lindex $flops end] getBBox] $pin] < [box_distance [[lindex $flops 0] getBBox] $pin]} {
            set flops [lreverse $flops]
        }

        set previous [chain_input_net $input]
        set leaves 0
        set leaf ""
        foreach flop $flops {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            set flop_leaf [[$flop findITerm CLK] getNet]
            if {$flop_leaf ne $leaf} { incr leaves }
            set leaf $flop_leaf
        }
        set tail [chain_output_pin $output]
        $tail disconnect
        $tail connect $previous

        puts $report "chain $chain clock $clock length [llength $flops] leaves $leaves"
        foreach flop $flops { puts $report "  [$flop getName]" }
        puts [format "Scan chain %2d on %-7s %5d flops over %4d leaves" $chain $clock [llength $flops] $leaves]
        incr chain
    }
}
close $report

# Remove the buffers that fed only the old links
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
}
puts "Scan restitch: $removed buffers left without loads removed"
