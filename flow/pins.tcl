# Lovell-PCC pin placement

# Collect the ports of each interface
proc ports_matching {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    lsort -dictionary $found
}
set pixel_ports [ports_matching {pix_*}]
set syntax_ports [ports_matching {syn_*}]
set register_ports [ports_matching {reg_*}]
set scan_ports [ports_matching {scan_*}]
set core_clock_ports {clk rst_n}

# Place every pin as in the released abstract, when one is named
# A later release keeps its parent's footprint: each pin takes the layer and the shape that it has there.
# The shapes are made directly, since place_pin widens a shape of an odd number of grid units by one.
if {[info exists pin_abstract]} {
    # Move a shape on the abstract's notch edges with the inner corner
    # A narrower L keeps the notch's height, so only x moves: by the width lost on the notch's west edge, and
    # by whole tracks on its south edge.
    proc notch_shift {x0 y0 x1 y1} {
        global pin_abstract_notch pin_track_step notch_x
        lassign $pin_abstract_notch old_x old_y
        set shift [expr {$notch_x - $old_x}]
        if {abs($x1 - $old_x) < 1e-3 && $y0 >= $old_y} {
            return [list [expr {$x0 + $shift}] [expr {$x1 + $shift}]]
        }
        if {abs($y1 - $old_y) < 1e-3 && $x0 >= $old_x} {
            set shift [expr {round($shift / $pin_track_step) * $pin_track_step}]
            return [list [expr {$x0 + $shift}] [expr {$x1 + $shift}]]
        }
        return [list $x0 $x1]
    }

    set stream [open $pin_abstract]
    set name ""
    set placed 0
    foreach line [split [read $stream] \n] {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set name [expr {[[ord::get_db_block] findBTerm $pin] eq "NULL" ? "" : $pin}]
        } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$name ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            if {[info exists pin_abstract_notch]} {
                lassign [notch_shift $x0 $y0 $x1 $y1] x0 x1
            }
            set bterm [[ord::get_db_block] findBTerm $name]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
                expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
            $bpin setPlacementStatus PLACED
            incr placed
            set name ""
        }
    }
    close $stream
    set ports [llength [[ord::get_db_block] getBTerms]]
    if {$placed != $ports} { error "$pin_abstract places $placed pins of $ports" }
    puts "Placed $placed pins as in $pin_abstract"
    return
}

# A rectangle (a derivative) has its notch corner at the die's: the pixel stream runs along the pixel-buffer
# stack on the west edge, and the syntax stream is one group on the east edge, south of the output FIFO banks
if {$notch_x >= $die_width && $notch_y >= $die_height} {
    set pixel_top [expr {[[[lindex $pixel_buffer end] getBBox] yMax] / double($dbu)}]
    set_io_pin_constraint -pin_names $pixel_ports -region "left:$core_bottom-$pixel_top"
    set middle [expr {$die_width / 2.0}]
    set_io_pin_constraint -pin_names $core_clock_ports -region "bottom:[expr {$middle - 3}]-[expr {$middle + 3}]"
    set_io_pin_constraint -pin_names $register_ports -region "bottom:[expr {$middle - 60}]-[expr {$middle - 5}]"
    set_io_pin_constraint -pin_names $scan_ports -region "bottom:[expr {$middle + 5}]-[expr {$middle + 60}]"
    set fifo_bottom [expr {[tcl::mathfunc::min {*}[lmap inst $output_fifo { expr {[[$inst getBBox] yMin] / double($dbu)} }]] - $halo_y}]
    set_io_pin_constraint -pin_names $syntax_ports -region "right:[expr {$fifo_bottom - $syntax_edge_span}]-$fifo_bottom"
    puts [format "Pins: pixel stream on the west edge up to %.2f um, syntax stream on the east edge from %.2f to %.2f um" \
        $pixel_top [expr {$fifo_bottom - $syntax_edge_span}] $fifo_bottom]
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -min_distance $pin_pitch_tracks -min_distance_in_tracks
    return
}

# Put the pixel stream on the west edge of the south band
set_io_pin_constraint -pin_names $pixel_ports -region "left:$core_bottom-$notch_bottom"

# Put clk and rst_n in the middle of the south edge, the register port west of them and scan east
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $core_clock_ports -region "bottom:[expr {$middle - 3}]-[expr {$middle + 3}]"
set_io_pin_constraint -pin_names $register_ports -region "bottom:[expr {$middle - 60}]-[expr {$middle - 5}]"
set_io_pin_constraint -pin_names $scan_ports -region "bottom:[expr {$middle + 5}]-[expr {$middle + 60}]"

# Put the syntax stream on the two notch edges, close to the inner corner
# The west notch edge takes the upper data half, syn_valid and syn_ready on M4, and the south notch edge
# the lower half with syn_first and syn_last on M5. Pins start 1.5 um from the corner and stay within
# syntax_corner_reach of it, where the output registers stand.
set west_ports {}
set south_ports {}
foreach name $syntax_ports {
    if {[regexp {^syn_data\[(\d+)\]$} $name -> bit]} {
        if {$bit >= 32} { lappend west_ports $name } else { lappend south_ports $name }
    } elseif {$name in {syn_valid syn_ready}} {
        lappend west_ports $name
    } else {
        lappend south_ports $name
    }
}
# The pins take the length that place_pins gives, on M4 and M5 tracks at 0.012 + 0.048 k um.
set pin_length 0.084
proc spread_pins {names layer edge first last} {
    global notch_x notch_y pin_length
    set step [expr {($last - $first) / double([llength $names])}]
    set position $first
    foreach name $names {
        set track [snap_to [expr {$position - 0.012}] 0.048 up]
        set track [expr {$track + 0.012}]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - $pin_length / 2}] $track] \
                -pin_size [list $pin_length 0.024]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $track [expr {$notch_y - $pin_length / 2}]] \
                -pin_size [list 0.024 $pin_length]
        }
        set position [expr {$position + $step}]
    }
}
spread_pins $west_ports M4 west [expr {$notch_y + 1.5}] [expr {$notch_y + $syntax_corner_reach}]
spread_pins $south_ports M5 south [expr {$notch_x + 1.5}] [expr {$notch_x + $syntax_corner_reach}]

# Place the rest
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks
