# Lovell-PCC layout settings

set design pcc
set threads 4

# Outline
# The die is an L: the bounding box with its north-east corner cut away, a third of the width and half of
# the height. Its size follows from the synthesized netlist. Placement and repair add repair_growth to the
# standard cells and the clock tree clock_tree_growth, and every flop grows to its scan twin. Cells, taps
# and macros then fill core_utilization of the L-shaped core, within utilization_tolerance.
set core_utilization 0.57
set utilization_tolerance 0.03
set repair_growth 0.08
set clock_tree_growth 0.03
set die_aspect [expr {205.0 / 215.0}]
set notch_width_share [expr {1.0 / 3.0}]
set notch_height_share 0.5
set core_margin 1.08

# Frozen outline in um (width height), set at RTL freeze from the derivation above
set die_size {221.94 211.68}

# Grid steps in um
set site_width 0.054
set row_height 0.270
set outline_step 0.54
set macro_step_x 0.432
set macro_step_y 0.048

# Macro halos in um
# Rows are cut along the halos, so no cell enters them. Beside a macro, 2.16 um lets its M4 pins drop to
# M5 before the first cell. Above and below, 1.08 um leaves room for the rail ends.
set halo_x 2.16
set halo_y 1.08

# Channels in um
# A channel that a macro faces with its pins holds the registers at those pins and carries their wires
# north and south. At 14 um it has about 10 um of rows and some 290 M5 tracks, enough for the 267 pins of
# an above-row bank or the 150 of two color-cache banks. The ingress column holds the beat registers and
# the write skid, about 1,000 flops, beside the west edge. Their write data, some 700 nets, crosses the
# pixel-buffer banks, and the channel between the banks takes it on M2 and M4 where M6 over the banks
# overflowed.
set channel_above_row 14.04
set channel_color_cache 14.04
set channel_pixel_buffer 16.2
set mouth_reach 4.32
set mouth_density 50
set ingress_width 18.36
set ingress_units u_ingress.*

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_pitch_tracks 4
set syntax_corner_reach 24.0

# Keep release 1.1's pins: each takes its layer and shape from release 1.1's committed abstract
set pin_abstract views/pcc.lef

# Routing layers
# Signals may use M1 to M7. Routing starts on M2, since M1 holds the cell pins and the rails.
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid in um
# Straps on M5 and M6 alternate VSS and VDD every 2.7 um, and offsets give strap centres. Each M8 strap
# lies midway between two M6 straps, so that the via stacks from M5 to M8 meet no M6 strap.
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set mesh_width 1.6
set mesh_pitch 21.6
set mesh_spacing [expr {$strap_m6_pitch / 2 - $mesh_width}]
set mesh_m8_offset [expr {$strap_m6_offset + $strap_m6_pitch / 4}]
set mesh_m9_offset [expr {$mesh_pitch / 2}]
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# Eight rows at 0.078 um give an M6 pad of 0.60 um in the M5 to M8 stack, under the 0.64 um that M6 allows
# across it. Six rows gave a 0.44 um pad, but 3.05% of static drop on VSS.
set stack_rows_m5_m8 8

# Resistance of the upper mesh
# The technology view gives M8 and M9 no resistance, which stops IR analysis, so the extraction rules'
# values per um are set here.
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
# Flops take their scan twins after the floorplan, except the synchronizer stages, which the pattern
# matches. Chains are counted per clock, and scan_in[i] and scan_out[i] take the chains in that order.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {\.u_\w*sync\.(first_stage|q)\y}
set scan_chains {clk 16 reg_clk 1}

# Placement
set place_density 0.62
set place_seed 1

# Clock tree
# The tree is estimated on M5 (19 ohm/um against the platform's 51 for clock wires). Skew is bounded
# below the 30 ps that sign-off allows between port registers and the mean arrival.
set clock_estimate_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew 25
set sram_clock_pin clk
set sram_clock_gate ICGx4_ASAP7_75t_L

# Routing
# Global routing keeps a quarter of M2 and M3 in hand for pin access and a tenth of the upper layers.
# With a quarter everywhere, the ingress column's mouth into the pixel-buffer channel overflowed by about
# 110 tracks, while the detailed router closed every place at once and needed none of that reserve.
set route_adjustments {M2-M3 0.25 M4-M7 0.10}
# Each threshold flavour has its own implant, so rows are filled with fillers of every flavour.
set fill_cells {}
foreach flavour {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# Timing repair in ps
# Hold is repaired 10 ps beyond zero at FF, because sign-off extracts its own parasitics for each corner
# and has read hold some 6 ps worse than the flow's estimate on blocks of this kit.
set setup_margin 0
set hold_margin 10

# Hold is repaired once more after detailed routing, on extracted wires, to this margin at FF, by one buffer at
# each short endpoint whose setup slack at SS is at least the guard (flow/detailed_route.tcl)
set post_route_hold_margin 10
set post_route_setup_guard 30
set post_route_hold_buffer BUFx2_ASAP7_75t_R
