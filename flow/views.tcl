# Lovell-PCC hand-off views

source flow/settings.tcl
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set_thread_count $threads

# Read one corner only
# With several corners loaded, the fast view gets the slow corner's clock-to-output, so each corner is
# written in a session of its own.
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
foreach file [concat $::env($libraries) $::env(MACRO_LIBS)] { read_liberty $file }
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_db $build/9_final.odb

# Read the constraints without the port drivers
# The timing model would count the driving cell into every arc, so the drivers are left out of a copy.
set source [open $::env(SDC) r]
set copy [open $views/func_${corner}_no_driver.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} { puts $copy $line }
}
close $source
close $copy
set clock_tree_built 1
read_sdc $views/func_${corner}_no_driver.sdc
set_propagated_clock [all_clocks]
read_spef $build/9_final.spef

# Write the timing view
write_timing_model -library_name pcc_$corner $views/pcc_$corner.lib

# Write the abstract once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pcc.lef
}
