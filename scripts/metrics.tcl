# Lovell-PCC layout metrics

set checks [expr {[info exists ::env(METRICS_CHECKS)] ? $::env(METRICS_CHECKS) : "layout clock"}]
set corner [expr {[info exists ::env(METRICS_CORNER)] ? $::env(METRICS_CORNER) : ""}]
set mode [expr {[info exists ::env(METRICS_MODE)] ? $::env(METRICS_MODE) : ""}]
set settings [expr {[info exists ::env(METRICS_SETTINGS)] ? $::env(METRICS_SETTINGS) : "flow/settings.tcl"}]
set passed 0
set failed 0

proc verdict {name ok figure {details {}}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $figure"
    } else {
        incr failed
        puts "FAIL $name: $figure"
    }
    foreach line $details { puts "  $line" }
    flush stdout
}
proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}
proc env_list {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

# Check the inputs
# A missing file or setting fails the session before anything is read.
set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} [expr {$corner in {SS TT FF} ? $corner : "SS"}]]
set missing {}
if {$corner ni {SS TT FF}} { lappend missing "METRICS_CORNER '$corner' (SS, TT or FF)" }
foreach name [list $libraries MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS METRICS_DEF] {
    if {![llength [env_list $name]]} { lappend missing "variable $name" }
}
set inputs [concat [env_list $libraries] [env_list MACRO_LIBS] [env_list TECH_LEF] [env_list CELL_LEFS] \
    [env_list MACRO_LEFS] [env_list METRICS_DEF] $settings]
if {"clock" in $checks} {
    set sdc_files [env_list METRICS_SDCS]
    # A derivative's own constraints of a mode carry a suffix (func_l4.sdc)
    set mode_sdc [lsearch -inline -all -regexp $sdc_files "/${mode}(_\\w+)?\\.sdc\$"]
    if {[llength $mode_sdc] != 1} { lappend missing "one SDC named $mode.sdc or ${mode}_NAME.sdc in METRICS_SDCS '$sdc_files'" }
    if {![llength [env_list METRICS_SPEF]]} { lappend missing "variable METRICS_SPEF" }
    lappend inputs {*}$sdc_files {*}[env_list METRICS_SPEF]
}
foreach file $inputs {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    verdict inputs 0 "[llength $missing] missing" $missing
    finish
}

# Read the corner's views and the layout
set threads [expr {[info exists ::env(METRICS_THREADS)] ? $::env(METRICS_THREADS) : 2}]
set_thread_count $threads
source $settings
set started [clock milliseconds]
proc progress {text} {
    puts [format "-- %s (%.0f s)" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
    flush stdout
}
foreach file [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty $file }
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_def $::env(METRICS_DEF)
progress "read $::env(METRICS_DEF) with the $corner views"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc is_sram {cell} { [sta::sta_to_db_inst $cell] isBlock }
proc area_of {box} {
    lassign $box x0 y0 x1 y1
    expr {max(0, $x1 - $x0) * max(0, $y1 - $y0) / ($::dbu * $::dbu)}
}
proc clip {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

# Add up the area that a set of boxes covers, counting overlaps once
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x0 [lindex $xs [expr {$i - 1}]]
        set x1 [lindex $xs $i]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y0 [lindex $ys [expr {$j - 1}]]
            set y1 [lindex $ys $j]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                    set area [expr {$area + [area_of [list $x0 $y0 $x1 $y1]]}]
                    break
                }
            }
        }
    }
    return $area
}

if {"layout" in $checks} {
    # Find the L-shaped core
    # The core is the die less core_margin on every side, with the north-east notch cut away.
    set points [[$block getDieAreaPolygon] getPoints]
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
    set notch_x $die_x1
    set notch_y $die_y1
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        if {[$point getX] > $die_x0 && [$point getX] < $die_x1} { set notch_x [$point getX] }
        if {[$point getY] > $die_y0 && [$point getY] < $die_y1} { set notch_y [$point getY] }
    }
    set margin [expr {round($core_margin * $dbu)}]
    set core_boxes [list \
        [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$notch_y - $margin}]] \
        [list [expr {$die_x0 + $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$die_y1 - $margin}]]]
    set core_area [union_area $core_boxes]

    # Take the macros and their halos out of the core
    set halo_dx [expr {round($halo_x * $dbu)}]
    set halo_dy [expr {round($halo_y * $dbu)}]
    set keepouts {}
    set macro_count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macro_count
        set box [$inst getBBox]
        set halo [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
            [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
        foreach core $core_boxes { lappend keepouts [clip $halo $core] }
    }
    set keepout_area [union_area $keepouts]
    set free_area [expr {$core_area - $keepout_area}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [area_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    }

    # Sort the standard cells into fill, taps and the cells that count
    set cell_count 0
    set cell_area 0.0
    set flavours {R 0 L 0 SL 0 other 0}
    set left_out 0
    set sized_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE_SPACER" && ![string match FILLER* $name]} {
            set sized_area [expr {$sized_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        }
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} ||
            [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
            incr left_out
            continue
        }
        incr cell_count
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr flavours $flavour
        } else {
            dict incr flavours other
        }
    }

    # Judge the utilization
    # Utilization is cells, taps and macros over the whole core (L or rectangle), the measure that sized the outline. The
    # target is 57%, within the flow's 3 points. The share of the room left beside the macros is given too.
    set utilization [expr {$core_area > 0 ? $sized_area / $core_area : 1.0}]
    set free_share [expr {$free_area > 0 ? $cell_area / $free_area : 1.0}]
    verdict utilization [expr {$cell_count > 0 && abs($utilization - 0.57) <= 0.03}] \
        [format "%.1f%% of the core (target 57%%, within 3 points)" [expr {100 * $utilization}]] [list \
        [format "%.1f um2 in %d standard cells (logic, flops, clock buffers and gates, ties), %d fill and tap cells left out" \
            $cell_area $cell_count $left_out] \
        [format "%.1f um2 of core less %.1f um2 under %d macros and their halos (%.2f x %.2f um) leaves %.1f um2, %.1f%% filled by standard cells" \
            $core_area $keepout_area $macro_count $halo_x $halo_y $free_area [expr {100 * $free_share}]] \
        [format "rows cover %.1f um2, which gives %.1f%%" $row_area [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]]

    # Judge the SLVT share
    set slvt [expr {$cell_count > 0 ? [dict get $flavours SL] / double($cell_count) : 1.0}]
    verdict slvt-share [expr {$cell_count > 0 && $slvt <= 0.35}] \
        [format "%.1f%% of %d cells (limit 35%%)" [expr {100 * $slvt}] $cell_count] [list \
        [format "RVT %d, LVT %d, SLVT %d, no flavour %d" [dict get $flavours R] [dict get $flavours L] \
            [dict get $flavours SL] [dict get $flavours other]]]

    # Trace each flop's clock back to its nearest clock gate
    # The walk goes backwards through single-input cells (buffers and inverters) and stops at the first
    # other driver. A flop counts as gated when that driver is an integrated clock gate.
    proc clock_root {net} {
        global roots
        set key [get_full_name $net]
        if {[info exists roots($key)]} { return $roots($key) }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set ports [get_ports -of_objects $net]
            set roots($key) [list 0 [expr {[llength $ports] ? "port [get_full_name [lindex $ports 0]]" : "undriven net $key"}]]
            return $roots($key)
        }
        set cell [[lindex $driver 0] instance]
        set master [get_property $cell ref_name]
        if {[string match ICGx*_ASAP7* $master]} {
            set roots($key) [list 1 [get_full_name $cell]]
        } else {
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            set upstream [expr {[llength $inputs] == 1 ? [get_nets -of_objects [lindex $inputs 0]] : ""}]
            if {[llength $upstream]} {
                set roots($key) [clock_root $upstream]
            } else {
                set roots($key) [list 0 "[get_full_name $cell] ($master)"]
            }
        }
        return $roots($key)
    }
    set flops 0
    set spare_flops 0
    set gated 0
    set ungated {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[is_sram $cell] || [string match ICG* [get_property $cell ref_name]]} continue
        # Spare flops have their clock tied off until an ECO uses them
        if {[string match spare_* [get_full_name $cell]]} {
            incr spare_flops
            continue
        }
        incr flops
        set net [get_nets -of_objects $pin]
        lassign [expr {[llength $net] ? [clock_root $net] : {0 unconnected}}] behind_gate root
        if {$behind_gate} {
            incr gated
        } else {
            dict incr ungated $root
        }
    }
    set share [expr {$flops ? $gated / double($flops) : 0.0}]
    set gates {}
    foreach {key root} [array get roots] {
        if {[lindex $root 0]} { dict set gates [lindex $root 1] 1 }
    }
    set details [list [format "%d of %d flops behind %d clock gates, SRAMs and %d spare flops left out" $gated $flops [dict size $gates] $spare_flops]]
    foreach {root count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ungated] 0 9] {
        lappend details "$count ungated flops clocked from $root"
    }
    verdict clock-gating [expr {$flops > 0 && $share >= 0.90}] [format "%.1f%% (at least 90%%)" [expr {100 * $share}]] $details
    progress "layout measured"
}

if {"clock" in $checks} {
    set scene "$corner $mode"

    # Read the extracted parasitics and the mode's constraints against the built tree
    read_spef $::env(METRICS_SPEF)
    progress "read $::env(METRICS_SPEF)"
    set clock_tree_built 1
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    progress "read $mode_sdc"

    # Report the worst setup and hold of the mode at this corner, under its own case analysis
    # These are figures for the run record and judge nothing: sign-off times every mode and corner. In
    # capture mode the raw resets reach the registers through the synchronizers' bypass, so the worst hold
    # from each reset port is given apart, to show whether the flow must repair hold for that mode.
    puts [format "slack %s: setup %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max] [sta::worst_slack -min]]
    if {$mode eq "capture"} {
        foreach port {rst_n reg_rst_n} {
            set path [lindex [find_timing_paths -path_delay min -from [get_ports $port]] 0]
            if {$path eq ""} {
                puts "  no timed hold path from $port"
            } else {
                puts [format "  worst hold from %s %.1f ps, to %s" $port [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }

    # Report the worst paths through each net of a metal revision
    # The revision's nets carry the eco_ prefix. Like the figures above, these judge nothing.
    set eco_nets {}
    foreach net [get_nets -quiet eco_*] { lappend eco_nets [get_full_name $net] }
    foreach net [lsort $eco_nets] {
        set figures {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -through [get_nets $net]] 0]
            lappend figures [expr {$path eq "" ? "untimed" : [format "%.1f ps" [get_property $path slack]]}]
        }
        puts [format "  eco %s: setup %s, hold %s" $net {*}$figures]
    }

    # Collect the rising-edge arrivals at the register and SRAM clock pins
    # Arrivals are late ones, with the SDC's derates. A pin that the rising edge does not reach is counted
    # apart.
    proc arrivals {clock} {
        set registers {}
        set macros {}
        set blocked 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                incr blocked
            } elseif {[is_sram [$pin instance]]} {
                lappend macros $arrival
            } else {
                lappend registers $arrival
            }
        }
        list $registers $macros $blocked
    }
    proc statistics {values} {
        set sorted [lsort -real $values]
        list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
    }
    set clock_names {}
    set blocked 0
    foreach name {clk reg_clk} {
        if {![llength [get_clocks -quiet $name]]} {
            verdict "clock-tree $scene $name" 0 "no clock $name in $mode_sdc"
            continue
        }
        lappend clock_names $name
        set measured($name) [arrivals [get_clocks $name]]
        incr blocked [lindex $measured($name) 2]
    }

    # Measure again with the test controls free where the rising edge stops at the clock gates
    # With the gates' test enable held at 1 (shift mode), the timer disables their unconditional CLK to
    # GCLK arc and keeps only the conditional falling arc, so the gated flops get no rising clock edge at
    # all. Lifting the case analysis on the input ports restores the arc and changes no other cell of the
    # trees. Sign-off times those registers through the gates itself, so the figures taken this way stand.
    set lifted 0
    if {$blocked} {
        foreach port [all_inputs] { catch {unset_case_analysis $port} }
        set lifted 1
        foreach name $clock_names { set blocked_in($name) [lindex $measured($name) 2]; set measured($name) [arrivals [get_clocks $name]] }
    }

    # Report insertion delay and skew at the register clock pins
    foreach name $clock_names {
        lassign $measured($name) registers macros missing
        set details {}
        if {$lifted} {
            lappend details "$blocked_in($name) clock pins get no rising edge under the SDC's case analysis, figures taken with it lifted"
        }
        if {![llength $registers]} {
            verdict "clock-tree $scene $name" 0 "no register clock pin with a rising arrival" $details
            continue
        }
        lassign [statistics $registers] earliest mean latest
        lappend details [format "%d register clock pins from %.1f to %.1f ps" [llength $registers] $earliest $latest]
        if {[llength $macros]} {
            lassign [statistics $macros] macro_earliest macro_mean macro_latest
            lappend details [format "%d SRAM clock pins from %.1f to %.1f ps" [llength $macros] $macro_earliest $macro_latest]
        }
        if {$missing} { lappend details "$missing clock pins without a rising arrival" }
        verdict "clock-tree $scene $name" [expr {!$missing}] \
            [format "insertion mean %.1f ps, max %.1f ps, skew %.1f ps" $mean $latest [expr {$latest - $earliest}]] $details
    }
    progress "measured the insertion delays"

    # Find the clock-path slew limits that the SDCs set
    # Each file is scanned as text, because the timer's own slew check was seen to keep the Liberty limit
    # at clock pins after such a command.
    # The tightest limit of all modes applies in every mode.
    set sdc_limit ""
    set sdc_sources {}
    foreach file $sdc_files {
        set channel [open $file]
        set text [string map [list "\\\n" " "] [read $channel]]
        close $channel
        foreach line [split $text \n] {
            set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
            if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
            set value [lsearch -inline -regexp [lrange $words 1 end] {^[0-9.]+(e-?[0-9]+)?$}]
            if {$value eq ""} {
                verdict "clock-slew $scene" 0 "no number in '[string trim $line]' of $file"
                finish
            }
            lappend sdc_sources "$value ps in $file"
            if {$sdc_limit eq "" || $value < $sdc_limit} { set sdc_limit $value }
        }
    }

    # Collect every pin of the clock trees
    # The walk runs forward from each clock source and goes on through every cell output that carries a
    # clock (buffers, inverters and gates), and it stops at flops and SRAMs.
    set tree_nets {}
    foreach clock [all_clocks] {
        set queue {}
        foreach source [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $source]]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend queue [get_nets [[$term getNet] getName]] }
        }
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {![llength $net] || [dict exists $tree_nets [get_full_name $net]]} continue
            dict set tree_nets [get_full_name $net] [get_name $clock]
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                    if {[sta::is_clock $output]} { lappend queue [get_nets -of_objects $output] }
                }
            }
        }
    }

    # Find the Liberty slew limit of one cell pin
    # The timer's own check gives the limit of a standard-cell pin. It gives none for the SRAM pins, whose
    # library sets only default_max_transition, so that value is read from the library file instead.
    proc liberty_limit {pin} {
        global liberty_limits
        set cell [$pin instance]
        set key "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
        if {[info exists liberty_limits($key)]} { return $liberty_limits($key) }
        set net [get_full_name [get_nets -of_objects $pin]]
        with_output_to_variable text [list report_check_types -max_slew -net $net -max_count 100000 -no_line_splits]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name limit] && $name eq [get_full_name $pin]} {
                return [set liberty_limits($key) $limit]
            }
        }
        set library [get_property [get_lib_cells -of_objects $cell] library]
        set file [get_property $library filename]
        set channel [open $file]
        if {[string match *.gz $file]} { zlib push gunzip $channel }
        set text [read $channel]
        close $channel
        set limit ""
        if {[regexp {time_unit\s*:\s*"?1([pn])s"?} $text -> unit] &&
            [regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
            set limit [expr {$unit eq "n" ? 1000.0 * $value : $value}]
        }
        set liberty_limits($key) $limit
    }

    # Read the slew at each pin of the trees against its limit
    set pins 0
    set faults {}
    set worst_margin ""
    set worst_register 0.0
    dict for {net clock_name} $tree_nets {
        foreach pin [get_pins -of_objects [get_nets $net]] {
            set pin_name [get_full_name $pin]
            incr pins
            set slew [get_property $pin slew_max]
            set limit [liberty_limit $pin]
            set source Liberty
            if {$sdc_limit ne "" && ($limit eq "" || $sdc_limit < $limit)} {
                set limit $sdc_limit
                set source SDC
            }
            if {[get_property $pin is_register_clock]} { set worst_register [expr {max($worst_register, $slew)}] }
            if {$limit eq ""} {
                lappend faults "$pin_name has no slew limit"
                continue
            }
            set margin [expr {$limit - $slew}]
            if {$worst_margin eq "" || $margin < [lindex $worst_margin 0]} {
                set worst_margin [list $margin $slew $limit $source $pin_name $clock_name]
            }
            if {$margin < 0} { lappend faults [format "%s (%s) at %.1f ps, over the %s limit of %.1f ps" $pin_name $clock_name $slew $source $limit] }
        }
    }
    set limits {}
    foreach key [lsort [array names liberty_limits]] { dict lappend limits [format %.1f $liberty_limits($key)] $key }

    # Judge the clock slew
    if {$sdc_limit eq ""} {
        set details [list "no SDC sets set_max_transition -clock_path, so the Liberty max_transition applies"]
    } else {
        set details [list "clock-path limit [join $sdc_sources {, }]; the tightest, $sdc_limit ps, applies with the Liberty one"]
    }
    if {![llength $worst_margin]} {
        verdict "clock-slew $scene" 0 "no clock tree pin found" $details
    } else {
        lassign $worst_margin margin slew limit source pin_name clock_name
        if {$lifted} { lappend details "slews read with the case analysis lifted, as above" }
        lappend details [format "%d pins on %d clock nets, worst %.1f ps at register clock pins" $pins [dict size $tree_nets] $worst_register]
        lappend details [format "least margin %.1f ps at %s (%s), %.1f ps against %.1f ps (%s)" $margin $pin_name $clock_name $slew $limit $source]
        dict for {value keys} $limits {
            lappend details "Liberty limit $value ps on [llength $keys] kinds of cell pin ([join [lrange $keys 0 2] {, }][expr {[llength $keys] > 3 ? ", ..." : ""}])"
        }
        verdict "clock-slew $scene" [expr {![llength $faults]}] [format "%d pins over their limit" [llength $faults]] \
            [concat $details [lrange $faults 0 19]]
    }
    progress "measured the clock slews"
}

finish
