# Lovell-PCC macro placement

# Find the macros of each memory by their cell
proc macros_of {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} { lappend found [list [$inst getName] $inst] }
    }
    if {![llength $found]} { error "no instance of $cell" }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set pixel_buffer [macros_of fakeram7_64x256]
# The memory derivative has one above-row macro and two color-cache macros (memory_set wide)
if {[info exists memory_set] && $memory_set eq "wide"} {
    set above_row [macros_of fakeram7_256x256]
    set color_cache [macros_of fakeram_256x64]
} else {
    set above_row [macros_of fakeram_256x128]
    set color_cache [macros_of fakeram7_256x32]
}
set output_fifo [macros_of fakeram7_128x64]

# Place one macro by its lower-left corner, on the grid of the M4 pins
# Every SRAM has its pins on one side edge, west as drawn (R0) and east when mirrored (MY), and each is
# turned to face the logic that it serves. Corners set against the top or the right edge round down, the
# others up.
proc snap_to {value step direction} {
    set steps [expr {$value / $step}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    expr {$steps * $step}
}
proc put_macro {inst x y orientation {round_x up} {round_y up}} {
    global macro_step_x macro_step_y
    set x [snap_to $x $macro_step_x $round_x]
    set y [snap_to $y $macro_step_y $round_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
proc macro_left {inst} { expr {[[$inst getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc macro_width {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Stack the pixel-buffer banks in the south band, pins east, with a channel between them
# The ingress column between them and the west edge takes the beat registers and the write skid. Their
# write data crosses the banks to the pins, and over a bank only M6 runs east and west, so the channel
# carries the rest on M2 and M4.
set x [expr {$core_left + $ingress_width}]
set y $core_bottom
foreach inst $pixel_buffer {
    put_macro $inst $x $y MY
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + $channel_pixel_buffer}]
}

# Keep the placer out of the pixel-buffer channel
# Filled with logic, the channel overflowed at its west mouth. The blockage is soft, so legalizing and
# repair may still use it.
lassign [lmap inst $pixel_buffer { $inst getBBox }] lower upper
set channel [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
$channel setSoft

# Thin out the ingress column at the channel's mouth
# The crossing wires gather there, and at full density the column overflowed horizontally in front of
# the channel. Half density over the channel's height and a few rows either side gave them room. The
# blockage stops short of the row ends, whose end caps are fixed and may not lie under it.
set reach [expr {round($mouth_reach * $dbu)}]
set inset [expr {round($outline_step * $dbu)}]
set mouth [odb::dbBlockage_create $block [expr {round($core_left * $dbu) + $inset}] [expr {[$lower yMax] - $reach}] \
    [expr {[$lower xMin] - round($halo_x * $dbu) - $inset}] [expr {[$upper yMin] + $reach}]]
$mouth setMaxDensity $mouth_density

# Stand the above-row banks in the north band, pins east
# Both face the seeder, so the western bank keeps a channel for its own pins and registers.
set x $core_left
foreach inst $above_row {
    put_macro $inst $x [expr {$core_top - [macro_height $inst]}] MY up down
    set x [expr {[macro_left $inst] + [macro_width $inst] + $channel_above_row}]
}

# Line the color-cache banks up against the notch, in two back-to-back pairs
# Each channel is faced by two banks, the east one mirrored, and holds their lookup and forwarding
# registers. The last bank stands with its back to the notch.
set x $notch_left
if {[llength $color_cache] == 4} {
    set orientations {MY R0 MY R0}
    for {set bank 3} {$bank >= 0} {incr bank -1} {
        set inst [lindex $color_cache $bank]
        put_macro $inst [expr {$x - [macro_width $inst]}] [expr {$core_top - [macro_height $inst]}] [lindex $orientations $bank] down down
        set x [macro_left $inst]
        if {$bank == 3 || $bank == 1} { set x [expr {$x - $channel_color_cache}] }
    }
} else {
    # Two wide macros take the span of the four, each facing a channel of its own on its west side
    for {set bank 1} {$bank >= 0} {incr bank -1} {
        set inst [lindex $color_cache $bank]
        put_macro $inst [expr {$x - [macro_width $inst]}] [expr {$core_top - [macro_height $inst]}] R0 down down
        set x [expr {[macro_left $inst] - $channel_color_cache}]
    }
}
set color_cache_bottom [expr {$core_top - [macro_height [lindex $color_cache 0]]}]

# Stack the output-FIFO banks under the color cache, against the notch, pins west to the packer
# The corner below them is left to the output registers beside the syntax pins. The banks keep a gap of
# two halos between them too, because the lowest pin of the upper bank lies 0.05 um above its edge and
# its wire shorted to the lower bank's rail when they touched.
set y $color_cache_bottom
foreach inst $output_fifo {
    set y [expr {$y - 2 * $halo_y - [macro_height $inst]}]
    put_macro $inst [expr {$notch_left - [macro_width $inst]}] $y R0 down down
}

# Report the placement
foreach inst [concat $pixel_buffer $above_row $color_cache $output_fifo] {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-18s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
