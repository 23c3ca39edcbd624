# Lovell-PCC synthesis with gatesyn

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the slow-corner libraries
# The first file sets the units (ps, fF). The SRAM views are in ns and pF, so they come last.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep the register map of the RTL
# Registers stay one for one with the source, in their own polarity, so that the RTL checks can pair them
# and every flop can later be swapped to its scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price leakage above the default
# A higher price on the leakiest twin keeps SLVT to the paths that need its speed.
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

# Read the design, with the defines of the design file (PCC_LANES=4 for the four-lane derivative)
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

# Build, keeping the inner stages as hints for the equivalence check
synthesize -effort $::env(EFFORT) -stages $out_dir/stages
report_results
report_checks -path_count 5 -format end
write_netlist $out_dir/synth.v

# Count registers by unit, and cells by threshold flavour
# Only registers keep the path of their unit in a flat netlist, so units are counted by their registers.
set units {}
set flavours {}
set total 0
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\\?([^ ]+)\s+\(} $line -> cell flavour name]} continue
    dict incr flavours $flavour
    incr total
    if {![regexp {^(SDF|DFF)} $cell]} continue
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} { set unit (top) }
    dict incr units $unit
}
close $netlist
set report [open $out_dir/cells.txt w]
puts $report [format "%-24s %8s" unit registers]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-24s %8d" cells $total]
foreach flavour {R L SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $report [format "%-24s %8d %6.1f%%" "cells ${flavour}VT" $count [expr {100.0 * $count / $total}]]
}
close $report
puts [read [open $out_dir/cells.txt]]
