# Lovell-PCC trial synthesis by unit with gatesyn
# The same libraries, constraints and register policy as tools/synth.tcl, with the design's modules kept, so
# that cells and area can be counted by unit. Logic is still optimised across the kept borders (-across),
# so the totals stay near the flat netlist's; the flat netlist remains the one that is laid out.

set out_dir $::env(UNITS_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
link_design $::env(TOP)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

synthesize -effort $::env(EFFORT)
report_results
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/units.v
