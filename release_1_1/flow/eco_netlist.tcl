# Lovell-PCC metal revision: the spare cells take the change

source $::env(ECO_CHANGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
set cut_nets {}

# Look up what the change names in the base
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the base" }
    return $inst
}
proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    return [$iterm getNet]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mark_changed {net} {
    if {[lsearch -exact $::changed_nets [$net getName]] < 0} { lappend ::changed_nets [$net getName] }
}

# Find the net of a buffered input port nearest to a point
# The port's own net runs to its input buffer at the edge, so the buffers' output nets are candidates too.
proc nearest_port_net {port point} {
    set net [$::block findNet $port]
    if {$net eq "NULL"} { error "eco: no port net $port" }
    set best $net
    set best_distance Inf
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set distance [expr {abs([lindex [inst_centre $inst] 0] - [lindex $point 0]) + abs([lindex [inst_centre $inst] 1] - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $best
}

# Find the free spare of a role nearest to a point
# A spare is free while every input is on its group's tie or select net.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_g\d+_\w+_(low|mux_select_n)$} [$net getName]]} { return 0 }
    }
    return 1
}
proc nearest_spare {role point {group {g\d+}}} {
    set best ""
    set best_distance Inf
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_${group}_\[a-z\]+_${role}(_\\d+)?\$" [$inst getName]]} continue
        if {![spare_free $inst]} continue
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    return $best
}

# Find the group nearest to a point that has a free spare for each gate, or none
proc nearest_group {gates point} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(g\d+)_[a-z]+_nand2_0$} [$inst getName] -> group]} {
            lassign [inst_centre $inst] x y
            lappend groups [list $group [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]
        }
    }
    foreach entry [lsort -real -index 1 $groups] {
        set group [lindex $entry 0]
        set needed {}
        foreach {gate role output pins} $gates { dict incr needed $role }
        set enough 1
        dict for {role count} $needed {
            set free 0
            foreach inst [$::block getInsts] {
                if {[regexp "^spare_${group}_\[a-z\]+_${role}(_\\d+)?\$" [$inst getName]] && [spare_free $inst]} { incr free }
            }
            if {$free < $count} { set enough 0 }
        }
        if {$enough} { return $group }
    }
    return {g\d+}
}

# Move a pin to another net
# A net that loses a pin keeps its wires: the router takes the branch off the pin where it ends.
proc move_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} return
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        mark_changed $old
        if {[lsearch -exact $::cut_nets [$old getName]] < 0} { lappend ::cut_nets [$old getName] }
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    mark_changed $net
}

# Wire one group of gates from spares
# Each gate's inputs leave the tie net and its output gets a net of its own.
set spare_report {}
proc build_gates {title gates point resolve} {
    set group [nearest_group $gates $point]
    foreach {gate role output pins} $gates {
        set inst [nearest_spare $role $point $group]
        if {$inst eq ""} { error "eco: no free spare $role" }
        regexp {^spare_(g\d+)_([a-z]+)_} [$inst getName] -> group unit
        $inst setDoNotTouch 0
        foreach {pin source} $pins {
            move_pin $inst $pin [{*}$resolve $source]
        }
        move_pin $inst Y $output
        $inst setDoNotTouch 1
        lassign [inst_centre $inst] x y
        lappend ::spare_report [format "%-10s %-12s %-4s %-10s %-14s %-32s %8.2f %8.2f" $title $gate $group $unit \
            [[$inst getMaster] getName] [$inst getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        puts "eco: $title $gate from [$inst getName]"
    }
}

# Saturate DROPPED
# The gates go near the enable's loads, which the new enable takes over.
set enable_net [$block findNet $eco_dropped_enable]
if {$enable_net eq "NULL"} { error "eco: no net $eco_dropped_enable in the base" }
set enable_loads {}
set points {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend enable_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    lappend points [inst_centre [$iterm getInst]]
}
set dropped_point [list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points])}] \
    [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points])}]]
proc dropped_source {source} {
    switch -- [lindex $source 0] {
        QN { return [[pin_net [lindex $::eco_dropped_flops [lindex $source 1]] QN] getName] }
        ENABLE { return $::eco_dropped_enable }
        default { return $source }
    }
}
build_gates dropped $eco_dropped_gates $dropped_point dropped_source
foreach load $enable_loads {
    move_pin [find_inst [lindex $load 0]] [lindex $load 1] eco_dropped_enable
    puts "eco: [join $load /] moves to eco_dropped_enable"
}

# Read REVISION at 0x08
set revision_point [inst_centre [find_inst $eco_revision_flop]]
set revision_old [[pin_net $eco_revision_flop D] getName]
proc revision_source {source} {
    switch -- [lindex $source 0] {
        ADDRESS { return [[nearest_port_net "reg_addr\[[lindex $source 1]\]" $::revision_point] getName] }
        OLD { return $::revision_old }
        default { return $source }
    }
}
build_gates revision $eco_revision_gates $revision_point revision_source
move_pin [find_inst $eco_revision_flop] D eco_revision_rdata_0

# Take the open select nets off the spare muxes that were used
foreach name $changed_nets {
    set net [$block findNet $name]
    if {![string match *_mux_select_n $name] || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    [$iterm getInst] setDoNotTouch 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    set changed_nets [lsearch -all -inline -not -exact $changed_nets $name]
    set cut_nets [lsearch -all -inline -not -exact $cut_nets $name]
    puts "eco: removed the open net $name"
}


# Report the spares taken and those left in each group
set report [open $build/spares.txt w]
puts $report [format "%-10s %-12s %-4s %-10s %-14s %-32s %8s %8s" change gate group unit cell instance x_um y_um]
foreach line $spare_report { puts $report $line }
puts $report "\nfree spares left by group"
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_([a-z]+)_(inv|buf|nand2|nor2|aoi22|aoi21|mux_ao22|mux_inv|sdff|icg)(_\d+)?$} [$inst getName] -> group unit]} continue
    dict incr groups "$group $unit" [spare_free $inst]
}
dict for {group free} $groups { puts $report [format "%-16s %2d" $group $free] }
close $report
set listing [open $build/changed_nets.txt w]
puts $listing [join [lsort $changed_nets] \n]
close $listing
puts "eco: [llength $spare_report] spares taken, [llength $changed_nets] nets changed, [llength $cut_nets] lost a pin"
