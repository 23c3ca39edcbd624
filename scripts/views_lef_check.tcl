# Lovell-PCC hand-off abstract check

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set failures 0
proc report {ok text} {
    global failures
    puts "check_lef: [expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr failures }
}

# Read the die outline from the DEF
set def [open $::env(VIEWS_DEF) r]
set points {}
set units 0
while {[gets $def line] >= 0} {
    if {[string match "UNITS DISTANCE MICRONS*" $line]} { set units [lindex $line 3] }
    if {[string match "DIEAREA*" $line]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $line] { lappend points [expr {$x / double($units)}] [expr {$y / double($units)}] }
    }
    if {$units && [llength $points]} break
}
close $def
set width 0
set height 0
foreach {x y} $points {
    set width [expr {max($width, $x)}]
    set height [expr {max($height, $y)}]
}
foreach {x y} $points {
    if {$x > 0 && $x < $width} { set notch_x $x }
    if {$y > 0 && $y < $height} { set notch_y $y }
}

# Take the outline the settings name, an L unless they say rectangle
# A rectangle is checked as an L whose notch corner is the die's north-east corner, so nothing lies in
# its notch and every shape must stay inside the die.
if {![info exists outline_shape]} { set outline_shape L }
if {$outline_shape eq "rectangle"} {
    set corners [lsort -unique [lmap {x y} $points { list $x $y }]]
    set on_box 1
    foreach {x y} $points {
        if {($x != 0 && $x != $width) || ($y != 0 && $y != $height)} { set on_box 0 }
    }
    if {[llength $points] ni {4 8} || [llength $corners] != [llength $points] / 2 || !$on_box || $width == 0 || $height == 0} {
        puts "check_lef: FAIL the DEF's DIEAREA is not a rectangle from the origin: $points"
        exit 1
    }
    set notch_x $width
    set notch_y $height
    set outline die
    puts "check_lef: die $width x $height um, a rectangle"
} elseif {$outline_shape ne "L"} {
    puts "check_lef: FAIL outline_shape $outline_shape in $::env(FLOW_SETTINGS) is neither L nor rectangle"
    exit 1
} else {
    if {[llength $points] != 12 || ![info exists notch_x] || ![info exists notch_y]} {
        puts "check_lef: FAIL the DEF's DIEAREA is not an L: $points"
        exit 1
    }
    set outline L
    puts "check_lef: die $width x $height um, notch from ($notch_x, $notch_y)"
}

# Read the abstract after the technology view
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster pcc]
if {$master eq "NULL"} {
    puts "check_lef: FAIL no macro pcc in $::env(VIEWS_LEF)"
    exit 1
}

# Shapes against the outline, in um: {x0 y0 x1 y1}
proc um {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
proc inside_l {rect} {
    global width height notch_x notch_y
    lassign $rect x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { return 0 }
    expr {!($x1 > $notch_x && $y1 > $notch_y)}
}
proc in_notch {rect} {
    global notch_x notch_y
    lassign $rect x0 y0 x1 y1
    expr {$x1 > $notch_x && $y1 > $notch_y}
}
# Pick the words for a misplaced shape: in an L's notch, outside the L, or outside a rectangular die
proc where_of {rect notch outside beyond} {
    global outline
    if {$outline eq "die"} { return $beyond }
    expr {[in_notch $rect] ? $notch : $outside}
}
# The edge of the outline that a rectangle lies on, or an empty string
proc edge_of {rect} {
    global width height notch_x notch_y
    lassign $rect x0 y0 x1 y1
    if {$x0 == 0} { return west }
    if {$y0 == 0} { return south }
    if {$x1 == $width && $y1 <= $notch_y} { return east }
    if {$y1 == $height && $x1 <= $notch_x} { return north }
    if {$x1 == $notch_x && $y0 >= $notch_y} { return notch_west }
    if {$y1 == $notch_y && $x0 >= $notch_x} { return notch_south }
    return ""
}

# Check the size and class
set size_x [expr {[$master getWidth] / double($dbu)}]
set size_y [expr {[$master getHeight] / double($dbu)}]
report [expr {$size_x == $width && $size_y == $height}] "SIZE $size_x BY $size_y against the die's bounding box $width x $height"
report [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"

# Check the outline on the OVERLAP layer
set overlap_area 0.0
set overlap_boxes 0
set overlap_outside 0
set layers {}
set in_notch 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [um $box]
    lassign $rect x0 y0 x1 y1
    dict incr layers $layer
    if {$layer eq "OVERLAP"} {
        incr overlap_boxes
        set overlap_area [expr {$overlap_area + ($x1 - $x0) * ($y1 - $y0)}]
        if {![inside_l $rect]} { incr overlap_outside }
        continue
    }
    if {![inside_l $rect]} {
        incr in_notch
        if {$in_notch <= 5} { puts "check_lef: FAIL obstruction on $layer at {$rect} reaches [where_of $rect "into the notch" "outside the L" "beyond the die"]" }
    }
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
report [expr {$overlap_boxes > 0 && $overlap_outside == 0 && abs($overlap_area - $l_area) < 1e-6}] \
    "outline on OVERLAP: $overlap_boxes rectangles of [format %.4f $overlap_area] um2 inside the $outline of [format %.4f $l_area] um2"
report [expr {$in_notch == 0}] "$in_notch obstruction shapes [expr {$outline eq "die" ? "outside the die" : "in the notch or outside the L"}], on [llength [dict keys $layers]] layers"

# Check every pin shape
# Signal pins lie on the pin layers of the layout and on an edge of the outline, supply pins on M9 inside it.
set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set ports [dict create]
set source [open $::env(VIEWS_PORTS) r]
foreach line [split [string trim [read $source]] "\n"] { dict set ports [lindex $line 0] [lrange $line 1 2] }
close $source
set table {}
set bad 0
set signal_pins 0
set supply_pins 0
set found {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend found $name
    set use [string tolower [$mterm getSigType]]
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $ports $name] || [dict get $ports $name] ne [list $direction $use]} {
        puts "check_lef: pin $name ($direction $use) does not match the layout's port [expr {[dict exists $ports $name] ? [dict get $ports $name] : {none}}]"
        incr bad
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set rect [um $box]
            if {$use eq "signal"} {
                set edge [edge_of $rect]
                set ok [expr {[inside_l $rect] && $edge ne "" && $layer in $pin_layers}]
                lassign $rect x0 y0 x1 y1
                lappend table [format "%-16s %-6s %-3s %-11s %9.3f %9.3f" $name $direction $layer \
                    [expr {$edge eq "" ? "none" : $edge}] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            } else {
                set ok [expr {[inside_l $rect] && $layer eq "M9"}]
            }
            if {!$ok} {
                incr bad
                if {$outline eq "die" && ![inside_l $rect]} {
                    set where "lies outside the die"
                } else {
                    set where [where_of $rect "lies in the notch" "lies outside the L, off its edges or on another layer" \
                        "lies off the die's edges or on another layer"]
                }
                puts "check_lef: FAIL pin $name shape on $layer at {$rect} $where"
            }
        }
    }
    if {$use eq "signal"} { incr signal_pins } else { incr supply_pins }
    if {$shapes == 0} {
        puts "check_lef: pin $name has no shape"
        incr bad
    }
}
set missing {}
foreach name [dict keys $ports] {
    if {$name ni $found} { lappend missing $name }
}
report [expr {[llength $missing] == 0}] "every port of the layout has a pin ([llength $found] pins, missing: [expr {[llength $missing] ? $missing : {none}}])"
report [expr {$bad == 0}] "$signal_pins signal pins on $pin_layers at the edges of the $outline and $supply_pins supply pins on M9 inside it, $bad faults"

# Write the pin table
set pins [open $::env(VIEWS_PINS) w]
puts $pins "# Lovell-PCC signal pins, written by scripts/views_lef_check.tcl from $::env(VIEWS_LEF) (um, shape centre)"
puts $pins [format "# %-14s %-6s %-3s %-11s %9s %9s" name dir layer edge x y]
foreach row [lsort $table] { puts $pins $row }
close $pins
puts "check_lef: wrote $::env(VIEWS_PINS)"

exit [expr {$failures ? 1 : 0}]
