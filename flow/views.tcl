# Lovell-PCC hand-off views

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
set work $views/work
file mkdir $work

# Read one corner only
# With both corners loaded, the fast view takes the slow corner's clock-to-output, so each corner is
# written in a session of its own. The SRAM views are typical only and serve both corners.
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
foreach file [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty $file }
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_db $build/9_final.odb

# Copy the functional constraints for the timing model
# The model would count each input's driving cell into every arc, the clock ports' too, and the parent
# then counts its own driver again. The drivers are left out of the copy.
# The model can't hold exceptions that name -to or -through points and would leave them out with a
# warning, so the copy drops them itself: the setup cut to scan_out only concerns a clock-to-output arc,
# which the model keeps either way, and the crossings between clk and reg_clk join registers, not ports.
set source [open $::env(SDC) r]
set lines [split [read $source] "\n"]
close $source
set copy_path $work/func_${corner}_model.sdc
set copy [open $copy_path w]
puts $copy "# Written by flow/views.tcl from $::env(SDC), without drivers and -to exceptions"
set dropped 0
foreach line $lines {
    if {[string match "set_driving_cell*" $line]} {
        incr dropped
        continue
    }
    if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\y.*\s-(to|through|rise_to|fall_to)\s} $line]} {
        puts $copy "# left out: $line"
        incr dropped
        continue
    }
    puts $copy $line
}
close $copy
puts "views: $dropped lines left out of the model's constraints in $copy_path"

set clock_tree_built 1
read_sdc $copy_path
set_propagated_clock [all_clocks]
read_spef $build/9_final.spef

# Write the timing view
write_timing_model -library_name pcc_$corner $work/pcc_${corner}_model.lib
set model [open $work/pcc_${corner}_model.lib r]
set text [read $model]
close $model
set lib [open $views/pcc_$corner.lib w]
puts $lib "/* Lovell-PCC timing view, functional mode at $corner, written by flow/views.tcl from $build/9_final.odb */"
puts -nonewline $lib $text
close $lib
puts "views: wrote $views/pcc_$corner.lib"

if {$corner ne "SS"} { exit }

# Write the abstract
# The writer covers the whole bounding box on each layer in use, and scripts/lef_outline.py cuts that
# to the L afterwards.
write_abstract_lef -bloat_occupied_layers $work/pcc_abstract.lef

# List the ports and count the spare cells
set block [ord::get_db_block]
set ports [open $work/ports.txt w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    puts $ports "[$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
}
close $ports
set spares 0
set physical 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr spares }
    if {[[$inst getMaster] getName] in [concat $fill_cells $tap_cell]} { incr physical }
}
set count [open $work/spares.txt w]
puts $count "spares $spares"
puts $count "fillers_and_taps $physical"
close $count
puts "views: $spares spare cells, $physical fillers and taps in the layout"

# Rename the spare tie nets
# Each spare group's tie cell has the name of the net it drives. OpenSTA reads the SPEF node NAME:N as
# pin N of the instance NAME, so the wires of these nets were lost on reading. The hand-off netlist gives
# each such net the suffix _net, and scripts/views_spef.py renames it in the SPEF to match.
set renamed [open $work/renamed_nets.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match spare_* $name] && [$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts $renamed $name
    }
}
close $renamed

# Write the netlist without fillers and taps
set netlist $work/pcc_written.v
write_verilog -remove_cells [concat $fill_cells $tap_cell] $netlist
set source [open $netlist r]
set text [read $source]
close $source
set handoff [open $views/pcc.v w]
puts $handoff "// Lovell-PCC netlist, written by flow/views.tcl from $build/9_final.odb without fillers and taps"
puts -nonewline $handoff $text
close $handoff
file delete $netlist
puts "views: wrote $views/pcc.v"
