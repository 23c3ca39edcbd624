# Lovell-PCC floorplan check

set settings [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/settings.tcl"}]
source $settings
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_def $::env(FLOORPLAN_DEF)
puts "Checking $::env(FLOORPLAN_DEF) against $settings"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set passes 0
proc verdict {name faults} {
    global failures passes
    if {[llength $faults]} {
        incr failures
        puts "FAIL $name: [llength $faults] faults"
        foreach fault [lrange $faults 0 9] { puts "  $fault" }
    } else {
        incr passes
        puts "PASS $name"
    }
}
proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc corners_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc box_of {object} { corners_of [$object getBBox] }

# Find the outline
# The die must be an L: six corners, with the notch cut out at the north-east. A derivative whose settings
# name outline_shape rectangle must be a rectangle of width over height 0.8 to 1.25, and its notch corner
# is taken as the die's north-east corner, so that the rules below hold for both.
if {![info exists outline_shape]} { set outline_shape L }
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set corner [list [$point getX] [$point getY]]
    if {$corner ni $corners} { lappend corners $corner }
}
set die_box [corners_of [$block getDieArea]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set notch_x {}
set notch_y {}
foreach corner $corners {
    lassign $corner x y
    if {$x > $die_x0 && $x < $die_x1} { set notch_x $x }
    if {$y > $die_y0 && $y < $die_y1} { set notch_y $y }
}
set faults {}
if {$outline_shape eq "rectangle"} {
    set aspect [expr {($die_x1 - $die_x0) / double($die_y1 - $die_y0)}]
    if {[llength $corners] != 4 || $notch_x ne "" || $notch_y ne ""} {
        lappend faults "die outline [lsort -index 0 -integer $corners] is no rectangle"
    } elseif {$aspect < 0.8 || $aspect > 1.25} {
        lappend faults [format "width over height is %.3f, outside 0.8 to 1.25" $aspect]
    }
    set notch_x $die_x1
    set notch_y $die_y1
} elseif {[llength $corners] != 6 || $notch_x eq "" || $notch_y eq "" || [list $die_x1 $die_y1] in $corners} {
    lappend faults "die outline [lsort -index 0 -integer $corners] is no L with a north-east notch"
    set notch_x $die_x1
    set notch_y $die_y1
} else {
    set width_share [expr {($die_x1 - $notch_x) / double($die_x1 - $die_x0)}]
    set height_share [expr {($die_y1 - $notch_y) / double($die_y1 - $die_y0)}]
    if {abs($width_share - $notch_width_share) > 0.01 || abs($height_share - $notch_height_share) > 0.01} {
        lappend faults [format "notch is %.3f of the width and %.3f of the height" $width_share $height_share]
    }
}
verdict outline $faults
set notch_box [list $notch_x $notch_y $die_x1 $die_y1]
if {$outline_shape eq "rectangle"} {
    puts [format "  die %s x %s um, width over height %.3f" [um $die_x1] [um $die_y1] [expr {($die_x1 - $die_x0) / double($die_y1 - $die_y0)}]]
} else {
    puts "  die [um $die_x1] x [um $die_y1] um, notch from ([um $notch_x], [um $notch_y])"
}

# Measure the utilization of the L-shaped core
# Flops that are not yet swapped for their scan twins count with the twin's area, and a layout without a
# clock tree (no clkbuf cells) gets clock_tree_growth of its cell area, as the outline was sized.
set margin [expr {round($core_margin * $dbu)}]
set core_lower [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$notch_y - $margin}]]
set core_upper [list [expr {$die_x0 + $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$die_y1 - $margin}]]
set core_area 0.0
foreach box [list $core_lower $core_upper] {
    lassign $box x0 y0 x1 y1
    set core_area [expr {$core_area + ($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
}
proc master_area {master} { expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)} }
set used_area 0.0
set cell_area 0.0
set scan_area 0.0
set tree_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [master_area $master]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(.*)$} $name -> drive flavour]} {
        set scan_area [expr {$scan_area + [master_area [[ord::get_db] findMaster SDFHx${drive}_$flavour]] - $area}]
    }
    if {[string match clkbuf* [$inst getName]]} { incr tree_cells }
}
set tree_area [expr {$tree_cells ? 0.0 : $cell_area * $clock_tree_growth}]
set utilization [expr {$used_area / $core_area}]
set expected [expr {($used_area + $scan_area + $tree_area) / $core_area}]
set faults {}
if {abs($expected - $core_utilization) > $utilization_tolerance} {
    lappend faults [format "utilization %.1f%% with scan and tree is not within %.1f points of %.1f%%" \
        [expr {100 * $expected}] [expr {100 * $utilization_tolerance}] [expr {100 * $core_utilization}]]
}
verdict utilization $faults
puts [format "  %.1f um2 of cells, taps and macros in %.1f um2 of core: %.1f%% now, %.1f%% with %.1f um2 of scan and %.1f um2 of tree" \
    $used_area $core_area [expr {100 * $utilization}] [expr {100 * $expected}] $scan_area $tree_area]

# Keep every instance out of the notch, cells inside the core, and cells out of the macro halos
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keepouts [list [$inst getName] [list [expr {$x0 - $halo_dx}] [expr {$y0 - $halo_dy}] [expr {$x1 + $halo_dx}] [expr {$y1 + $halo_dy}]]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    lappend keepouts [list "placement blockage" [box_of $blockage]]
}
set notch_faults {}
set keepout_faults {}
foreach inst [$block getInsts] {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    set name [$inst getName]
    if {$outline_shape eq "rectangle"} {
        if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} { lappend notch_faults "$name at ([um $x0], [um $y0]) lies outside the die" }
    } elseif {[overlaps $box $notch_box]} { lappend notch_faults "$name at ([um $x0], [um $y0]) lies in the notch" }
    if {[[$inst getMaster] isBlock]} continue
    set inside [expr {([overlaps $box $core_lower] || [overlaps $box $core_upper]) && $x0 >= $die_x0 + $margin && $y0 >= $die_y0 + $margin && $x1 <= $die_x1 - $margin && $y1 <= $die_y1 - $margin}]
    if {!$inside} { lappend keepout_faults "$name at ([um $x0], [um $y0]) lies outside the core" }
    foreach keepout $keepouts {
        lassign $keepout owner area
        if {[overlaps $box $area]} { lappend keepout_faults "$name at ([um $x0], [um $y0]) lies in the keep-out of $owner" }
    }
}
verdict [expr {$outline_shape eq "rectangle" ? "die" : "notch"}] $notch_faults
verdict keep-outs $keepout_faults

# Put each interface on its edge
proc edge_of {term} {
    global die_x0 die_y0 notch_x notch_y die_x1 die_y1
    set edges {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lassign [corners_of $box] x0 y0 x1 y1
            if {$x0 == $die_x0} { lappend edges west }
            if {$y0 == $die_y0} { lappend edges south }
            if {$x1 == $notch_x && $y0 >= $notch_y} { lappend edges notch_west }
            if {$y1 == $notch_y && $x0 >= $notch_x} { lappend edges notch_south }
            if {$x1 == $die_x1 && $y1 <= $notch_y} { lappend edges east }
            if {$y1 == $die_y1 && $x1 <= $notch_x} { lappend edges north }
        }
    }
    lsort -unique $edges
}
# The pixel stream lies in the south band of the L, or along the pixel-buffer stack of a rectangle.
set syntax_edges [expr {$outline_shape eq "rectangle" ? "east" : "notch_west notch_south"}]
set pin_rules [list pix_* west syn_* $syntax_edges reg_* south scan_* south clk south rst_n south]
set band_top $notch_y
set band_name "the south band"
if {$outline_shape eq "rectangle"} {
    set band_top $die_y0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set band_top [expr {max($band_top, [[$inst getBBox] yMax])}] }
    }
    set band_name "the pixel-buffer stack"
}
set faults {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set edges [edge_of $term]
    foreach {pattern allowed} $pin_rules {
        if {![string match $pattern $name]} continue
        if {[llength $edges] != 1 || [lindex $edges 0] ni $allowed} {
            lappend faults "$name is on '[join $edges {, }]', not on [join $allowed { or }]"
        }
        break
    }
    if {$name in {pix_valid pix_ready} || [string match pix_data* $name]} {
        foreach pin [$term getBPins] {
            if {[[$pin getBBox] yMax] > $band_top} { lappend faults "$name lies north of $band_name" }
        }
    }
}
verdict pin-sides $faults

# Face every macro to its logic
# The pins of a macro face the logic when the cells on its own signal nets lie, on the mean, on its pin
# side. Nets shared with other macros, such as a common address, tell nothing about one macro.
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2.0}]
    set pin_x 0.0
    set pin_count 0
    set cell_x 0.0
    set cell_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [box_of $iterm] px0 py0 px1 py1
        set pin_x [expr {$pin_x + ($px0 + $px1) / 2.0}]
        incr pin_count
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
        set macro_pins 0
        foreach other [$net getITerms] { incr macro_pins [[[$other getInst] getMaster] isBlock] }
        if {$macro_pins > 1} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
            lassign [box_of $cell] cx0 cy0 cx1 cy1
            set cell_x [expr {$cell_x + ($cx0 + $cx1) / 2.0}]
            incr cell_count
        }
    }
    if {!$pin_count || !$cell_count} {
        lappend faults "[$inst getName] has no connected logic to face"
        continue
    }
    set pin_side [expr {$pin_x / $pin_count > $middle ? "east" : "west"}]
    set logic_side [expr {$cell_x / $cell_count > $middle ? "east" : "west"}]
    if {$pin_side ne $logic_side} {
        lappend faults "[$inst getName] ([$inst getOrient]) has its pins $pin_side and its logic $logic_side"
    }
}
verdict macro-orientation $faults

# Keep signals on M1 to M7
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return 0 }
    return $number
}
set faults {}
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    foreach name [split $value -] {
        set number [layer_number $name]
        if {$number < 1 || $number > 7} { lappend faults "$setting $value reaches $name" }
    }
}
foreach name [concat $pin_layers_horizontal $pin_layers_vertical] {
    set number [layer_number $name]
    if {$number < 1 || $number > 7} { lappend faults "pin layer $name" }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {$number < 1 || $number > 7} { lappend faults "pin [$term getName] on [[$box getTechLayer] getName]" }
        }
    }
}
verdict routing-layers $faults

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
