# Lovell-PCC floorplan

source flow/load.tcl

# Measure the netlist
# Every flop (DFFHQNxN) will be swapped for its scan twin (SDFHxN), so the difference is counted now.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
        incr flops
    }
}
set final_cell_area [expr {$cell_area * (1.0 + $repair_growth + $clock_tree_growth) + $scan_area}]
puts [format "Netlist: %.1f um2 of cells with %d flops, %.1f um2 of macros; %.1f um2 of cells expected at the end" \
    $cell_area $flops $macro_area $final_cell_area]

# Size the L-shaped die
# The core is the die less core_margin on every edge, notch edges included, so its area is
# (W - 2m)(H - 2m) - W H / 6 for a notch of W/3 by H/2. With notch shares of 0 the die is a rectangle.
proc snap {value step} { expr {round($value / $step) * $step} }
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
} else {
    set core_target [expr {($final_cell_area + $macro_area) / $core_utilization}]
    set a [expr {$die_aspect * (1.0 - $notch_width_share * $notch_height_share)}]
    set b [expr {-2.0 * $core_margin * (1.0 + $die_aspect)}]
    set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
    set die_width [snap [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}] $outline_step]
    set die_height [snap [expr {$die_width * $die_aspect}] $outline_step]
}
set notch_x [expr {$die_width - [snap [expr {$die_width * $notch_width_share}] $outline_step]}]
set notch_y [expr {$die_height - [snap [expr {$die_height * $notch_height_share}] $outline_step]}]
set m $core_margin
set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - ($die_width - $notch_x) * ($die_height - $notch_y)}]
if {$notch_x < $die_width && $notch_y < $die_height} {
    set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
    set core_outline [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
        [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
    puts [format "Die %.2f x %.2f um, notch from (%.2f, %.2f), L core %.1f um2" $die_width $die_height $notch_x $notch_y $core_area]
} else {
    # A derivative without a notch (shares of 0) is a rectangle; the notch's corner is the die's.
    set die_outline [list 0 0 $die_width $die_height]
    set core_outline [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
    puts [format "Die %.2f x %.2f um (%.1f um2, width over height %.3f), rectangular core %.1f um2" $die_width $die_height \
        [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $core_area]
}

# Make the outline and the rows
initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Corners of the core, used by the macro and pin scripts
set core_left $m
set core_bottom $m
set core_right [expr {$die_width - $m}]
set core_top [expr {$die_height - $m}]
set notch_left [expr {$notch_x - $m}]
set notch_bottom [expr {$notch_y - $m}]

source flow/macros.tcl

# Cut rows around the macros and place taps
# The halos of the macros are kept free of rows, so no cell can enter them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Hold the ingress registers to their column
# Left alone, the placer draws the beat registers to the write pins on the far side of the banks, and the
# column stays empty. The region is inclusive, so other cells may still use its room.
set column [list $core_left $core_bottom [expr {[macro_left [lindex $pixel_buffer 0]] - $halo_x}] \
    [expr {[[[lindex $pixel_buffer end] getBBox] yMax] / double($dbu)}]]
set region [odb::dbRegion_create $block ingress]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $column { expr {round($value * $dbu)} }]
set members 0
foreach inst [$block getInsts] {
    if {[string match $ingress_units [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $region addInst $inst
        incr members
    }
}
puts [format "Region ingress (%.2f %.2f) (%.2f %.2f): %d instances" {*}$column $members]

source flow/pins.tcl
source flow/power.tcl
source flow/scan_swap.tcl

save_stage 1_floorplan
