# Lovell-PCC floorplan check on planted faults

set placed [lindex $argv 0]
set settings_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "flow/settings.tcl"}]
set work [file join [file dirname $placed] floorplan_faults]
file mkdir $work
set channel [open $placed]
set text [read $channel]
close $channel
set channel [open $settings_file]
set settings [read $channel]
close $channel

# Read the outline and pick the objects to move
regexp {DIEAREA ([^;]*);} $text -> outline
set corners [regexp -all -inline {\( (-?\d+) (-?\d+) \)} $outline]
set xs {}
set ys {}
foreach {match x y} $corners { lappend xs $x; lappend ys $y }
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
foreach x $xs { if {$x > 0 && $x < $width} { set notch_x $x } }
foreach y $ys { if {$y > 0 && $y < $height} { set notch_y $y } }
regexp -line {^    - (\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$} $text cell_line cell_name
regexp -line {^    - (\S+) fakeram\S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$} $text macro_line macro_name macro_x macro_y macro_orient
regexp {(- pix_data\[0\] \+ NET[^;]*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)} $text pin_text pin_head pin_x pin_y pin_tail

# Plant one fault in each copy: a name, the check that must fail, the DEF edit and the settings edit
proc replace {text old new} {
    set at [string first $old $text]
    if {$at < 0} { error "nothing to replace: $old" }
    string replace $text $at [expr {$at + [string length $old] - 1}] $new
}
set flipped [expr {$macro_orient eq "N" ? "FN" : "N"}]
# A rectangle (a derivative's settings name outline_shape rectangle) gets an L for its outline fault, and a
# cell beyond its north-east corner for the notch's
if {[regexp -line {^set outline_shape rectangle} $settings]} {
    set notch_w [expr {$width * 2 / 3}]
    set notch_h [expr {$height / 2}]
    set outline_edit [list "DIEAREA $outline" "DIEAREA ( 0 0 ) ( $width 0 ) ( $width $notch_h ) ( $notch_w $notch_h ) ( $notch_w $height ) ( 0 $height ) "]
    set outside_fault [list cell_outside_die die [list $cell_line [regsub {\( -?\d+ -?\d+ \)} $cell_line "( [expr {$width + 5000}] [expr {$height + 5000}] )"]] {}]
} else {
    set outline_edit [list "DIEAREA $outline" "DIEAREA ( 0 0 ) ( $width $height ) "]
    set outside_fault [list cell_in_notch notch [list $cell_line [regsub {\( -?\d+ -?\d+ \)} $cell_line "( [expr {$notch_x + 5000}] [expr {$notch_y + 5000}] )"]] {}]
}
set faults [list \
    outline outline $outline_edit {} \
    {*}$outside_fault \
    cell_on_macro keep-outs [list $cell_line [regsub {\( -?\d+ -?\d+ \)} $cell_line "( [expr {$macro_x + 1000}] [expr {$macro_y + 1000}] )"]] {} \
    pixel_pin_south pin-sides [list $pin_text "$pin_head[expr {$width / 2}] 42$pin_tail"] {} \
    macro_flipped macro-orientation [list $macro_line [regsub { \S+ ;$} $macro_line " $flipped ;"]] {} \
    utilization_off_target utilization {} [list {set core_utilization [0-9.]+} "set core_utilization 0.75"] \
    signals_on_m8 routing-layers {} [list {set signal_layers \S+} "set signal_layers M2-M8"] \
]

# Run the check on each copy
set caught 0
set missed 0
foreach {name check def_edit settings_edit} $faults {
    set faulty_def $text
    set faulty_settings $settings
    if {[llength $def_edit]} {
        set faulty_def [replace $faulty_def {*}$def_edit]
    }
    # A setting that the file takes from another settings file is set again at its end
    if {[llength $settings_edit]} {
        if {[regexp [lindex $settings_edit 0] $faulty_settings]} {
            set faulty_settings [regsub [lindex $settings_edit 0] $faulty_settings [lindex $settings_edit 1]]
        } else {
            append faulty_settings "\n[lindex $settings_edit 1]\n"
        }
    }
    set def_file [file join $work $name.def]
    set settings_file [file join $work $name.tcl]
    set channel [open $def_file w]
    puts -nonewline $channel $faulty_def
    close $channel
    set channel [open $settings_file w]
    puts -nonewline $channel $faulty_settings
    close $channel
    set ::env(FLOORPLAN_DEF) $def_file
    set ::env(FLOORPLAN_SETTINGS) $settings_file
    set failed [catch {exec openroad -no_splash -exit scripts/check_floorplan.tcl 2>@1} output]
    if {$failed && [regexp -line "^FAIL $check:" $output]} {
        incr caught
        puts "caught $name: [lindex [regexp -line -inline "^FAIL $check:.*" $output] 0]"
    } else {
        incr missed
        puts "missed $name: the check did not fail on $check"
    }
}
puts "$caught passed, $missed failed"
exit [expr {$missed > 0}]
