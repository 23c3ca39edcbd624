# Plant a pin shape across the outline in a copy of the final layout
#
# Reads the final database of BUILD_DIR and writes PLANT_DIR/9_final.odb, in which the first pin shape on
# the notch's vertical edge is moved by its own width into the notch, with the router's report and the
# parasitics beside it. The routed-layout check must fail this copy.

set stage_input 9_final
set clock_tree_built 1
source flow/load.tcl
set out $::env(PLANT_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
if {[llength [lindex $points 0]] == 2} {
    set corners $points
} else {
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} { lappend corners [list [[$points get $i] getX] [[$points get $i] getY]] }
}
set notch ""
foreach corner $corners {
    lassign $corner x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { set notch $corner }
}
if {$notch eq ""} { error "plant_pin: the outline has no notch" }
lassign $notch notch_x notch_y
set moved ""
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            # A shape that ends on the notch's vertical edge moves half its length into the notch
            if {$moved eq "" && [$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
                set shift [expr {([$box xMax] - [$box xMin]) / 2}]
                set layer [$box getTechLayer]
                set x0 [expr {[$box xMin] + $shift}]
                set x1 [expr {[$box xMax] + $shift}]
                set y0 [$box yMin]
                set y1 [$box yMax]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
                set moved [$bterm getName]
            }
        }
    }
}
if {$moved eq ""} { error "plant_pin: no pin shape ends on the notch's vertical edge" }
puts "plant_pin: moved the shape of $moved half its length into the notch"
write_db $out/9_final.odb
file copy -force $build/9_final_drc.rpt $build/9_final.spef $out/
