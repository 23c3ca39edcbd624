# Lovell-PCC scan chain stitching

source flow/scan_procs.tcl

# Sort the scan flops by clock and by their place on the curve
set block [ord::get_db_block]
set die [$block getDieArea]
set grid_size 1024
set span [expr {max([$die dx], [$die dy]) / double($grid_size - 1)}]
array unset clock_of_net
set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} { error "scan flop [$inst getName] is clocked by '$clock'" }
    set box [$inst getBBox]
    lassign [box_centre $box] x y
    set x [expr {int(($x - [$die xMin]) / $span)}]
    set y [expr {int(($y - [$die yMin]) / $span)}]
    dict lappend flops_of $clock [list [hilbert_index $grid_size $x $y] $inst]
}

# Cut each clock's curve into its chains and wire them
# Each chain starts at the end nearer its scan_in pin. The chains invert at every flop, since each SI
# takes the QN of the one before. scan_out is tied low in the netlist, so its tie cell goes and the port
# takes the last QN net.
set chain 0
set report [open $build/scan_chains.txt w]
dict for {clock count} $scan_chains {
    set ordered [lmap entry [lsort -integer -index 0 [dict get $flops_of $clock]] { lindex $entry 1 }]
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

        set input_net [$input getNet]
        if {$input_net eq "NULL"} {
            set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $input_net
        }
        set previous $input_net
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        set tied [$output getNet]
        foreach iterm [$tied getITerms] {
            if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                error "scan_out\[$chain\] drives [[$iterm getInst] getName]"
            }
            odb::dbInst_destroy [$iterm getInst]
        }
        $output disconnect
        odb::dbNet_destroy $tied
        $output connect $previous

        puts $report "chain $chain clock $clock length [llength $flops]"
        foreach flop $flops { puts $report "  [$flop getName]" }
        puts [format "Scan chain %2d on %-7s %5d flops" $chain $clock [llength $flops]]
        incr chain
    }
}
close $report
