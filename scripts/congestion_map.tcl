# Lovell-PCC congestion map

# Route the placed layout globally with the flow's layers and adjustments
# The layout database is not readable here, so the open router routes the stage's DEF again. Its map
# stands in for the flow's router, whose own report lists only the edges over capacity.
source $::env(CONGESTION_SETTINGS)
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_def $::env(CONGESTION_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $::env(CONGESTION_REPORT)

# Draw the congestion heat map over the macros, in the whole die and in the window given
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1200 $::env(CONGESTION_PNG)
    if {[info exists ::env(CONGESTION_AREA)]} {
        save_image -area $::env(CONGESTION_AREA) -width 1200 $::env(CONGESTION_WINDOW_PNG)
    }
} false
puts "Wrote $::env(CONGESTION_PNG)"
