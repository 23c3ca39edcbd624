# Lovell-PCC spare cells

# Cells of each group
# Every input is tied low by the group's tie cell, and outputs are left open. The kit has no mux cell, so
# the 2:1 mux is an AO22x1 whose B1 takes the inverted select, as the design's own test mux is built.
set spare_flavour R
set spare_cells {
    inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 buf_1 BUFx2
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    aoi22_0 AOI22x1 aoi21_0 AOI21x1 mux_ao22 AO22x1 mux_inv INVx1
    sdff_0 SDFHx1 icg_0 ICGx1
}
# Units most likely to change, by the pattern of their register names
# Each gets a share of spare_unit_groups by its register count, at least spare_unit_minimum, and the rest of
# the core gets spare_field_groups. Groups stand at the centres found by k-means over the registers.
set spare_units {
    coder     {^u_coder\.(?!u_packer\.)}
    packer    {^u_coder\.u_packer\.}
    seeder    {^u_engine\.seeder\.}
    scheduler {^u_engine\.scheduler\.}
    regfile   {^u_regfile\.}
}
set spare_unit_groups 48
set spare_unit_minimum 4
set spare_field_groups 16
set spare_kmeans_rounds 12

# A derivative sizes the groups by its core: one group for each spare_core_per_group um2, spare_field_share
# of them over the field
if {[info exists spare_core_per_group]} {
    set core [[ord::get_db_block] getCoreArea]
    set core_um2 [expr {[$core dx] * double([$core dy]) / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
    set spare_groups [expr {round($core_um2 / $spare_core_per_group)}]
    set spare_field_groups [expr {round($spare_groups * $spare_field_share)}]
    set spare_unit_groups [expr {$spare_groups - $spare_field_groups}]
    puts [format "spares: %d groups for %.1f um2 of core, %d by unit and %d over the field" \
        $spare_groups $core_um2 $spare_unit_groups $spare_field_groups]
}

# Centres of a list of points {x y} by k-means, seeded with points evenly spaced in the list
proc spare_centres {points k rounds} {
    set n [llength $points]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        lappend centres [lindex $points [expr {int(($i + 0.5) * $n / $k)}]]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set sums [lrepeat $k {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy count
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy count
            if {$count == 0} {
                lappend moved $centre
            } else {
                lappend moved [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
            }
        }
        set centres $moved
    }
    return $centres
}

# Collect the locations of each unit's registers, and of every other placed standard cell
set block [ord::get_db_block]
set unit_points [dict create]
foreach {unit pattern} $spare_units { dict set unit_points $unit {} }
set field_points {}
set cell_index 0
foreach entry [lsort -index 0 [lmap inst [$block getInsts] { list [$inst getName] $inst }]] {
    lassign $entry name inst
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set location [$inst getLocation]
    set matched 0
    if {[$master isSequential]} {
        foreach {unit pattern} $spare_units {
            if {[regexp $pattern $name]} {
                dict lappend unit_points $unit $location
                set matched 1
                break
            }
        }
    }
    # Every fourth other cell is enough to find the field's centres
    if {!$matched && [incr cell_index] % 4 == 0} { lappend field_points $location }
}

# Share the unit groups by register count, each unit at least the minimum
set total 0
dict for {unit points} $unit_points {
    if {[llength $points] == 0} { error "spares: no register matches unit $unit" }
    incr total [llength $points]
}
set free [expr {$spare_unit_groups - $spare_unit_minimum * [dict size $unit_points]}]
set shares [dict create]
set given 0
dict for {unit points} $unit_points {
    set share [expr {$spare_unit_minimum + int(floor($free * [llength $points] / double($total)))}]
    dict set shares $unit $share
    incr given $share
}
# Groups left by rounding go to the largest unit
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {u p} $unit_points {llength $p}]] 0]
dict incr shares $largest [expr {$spare_unit_groups - $given}]

# Build one group at a location
# Cells are named spare_gNN_UNIT_ROLE, so that an ECO script finds them by query (get_cells spare_*_nand2_*).
proc spare_group {block group unit location} {
    global spare_cells spare_flavour
    set db [ord::get_db]
    set prefix [format "spare_g%02d_%s" $group $unit]
    # The net's name differs from the tie cell's, since a parasitics reader takes NAME:NODE for a pin of
    # an instance of that name
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour] ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {role cell} $spare_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} { error "spares: no master $cell" }
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
        }
    }
    # Complete the mux: the inverter drives B1 of the AO22
    set select_net [odb::dbNet_create $block ${prefix}_mux_select_n]
    set mux [$block findInst ${prefix}_mux_ao22]
    set inverter [$block findInst ${prefix}_mux_inv]
    [$mux findITerm B1] disconnect
    [$mux findITerm B1] connect $select_net
    [$inverter findITerm Y] connect $select_net
    lassign $location x y
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    # Repair leaves the combinational spares and the tie alone. The flop and the clock gate stay free,
    # since the tree builder stops on a dont_touch register.
    foreach inst $cells {
        if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    $select_net setDoNotTouch 1
    return [llength $cells]
}

# Place the groups of each unit, then those of the rest of the core
set group 0
set created 0
dict for {unit share} $shares {
    foreach centre [spare_centres [dict get $unit_points $unit] $share $spare_kmeans_rounds] {
        incr created [spare_group $block $group $unit $centre]
        incr group
    }
}
foreach centre [spare_centres $field_points $spare_field_groups $spare_kmeans_rounds] {
    incr created [spare_group $block $group field $centre]
    incr group
}
global_connect
puts [format "spares: %d groups, %d cells (%s)" $group $created \
    [join [lmap {unit share} [concat $shares [list field $spare_field_groups]] {format "%s %d" $unit $share}] ", "]]
