# Lovell-PCC layout picture

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $file }
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the M9 mesh in a window of its own, with the registers of each unit in a colour
# The display controls work only inside the window, so the drawing runs there and closes it.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Rulers" visible true
    foreach {group patterns} {
        0 {u_ingress.* u_pixel_buffer.*}
        1 {u_engine.g_lane*}
        2 {u_engine.g_entry* u_engine.central* u_engine.escape_selector*}
        3 {u_engine.store* u_engine.seeder* u_engine.scheduler*}
        4 {u_coder.*}
        5 {u_regfile.* u_config_core.* u_*reset*}
    } {
        foreach pattern $patterns { select -type Inst -name $pattern -highlight $group }
    }
    gui::clear_selections

    # Mark the cells and nets of a metal revision, listed one a line in the files named
    foreach {kind variable} {Inst PICTURE_MARK_CELLS Net PICTURE_MARK_NETS} {
        if {![info exists ::env($variable)]} continue
        set stream [open $::env($variable)]
        foreach name [split [string trim [read $stream]] \n] {
            if {$name ne ""} { select -type $kind -name $name -highlight 7 }
        }
        close $stream
    }
    gui::clear_selections

    # Ring each marked cell with a square of rulers, since a single cell is too small to see at full view
    if {[info exists ::env(PICTURE_MARK_RING)] && [info exists ::env(PICTURE_MARK_CELLS)]} {
        set stream [open $::env(PICTURE_MARK_CELLS)]
        set patterns [split [string trim [read $stream]] \n]
        close $stream
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set half [expr {$::env(PICTURE_MARK_RING) / 2.0}]
        set ruler 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lassign [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] x0 y0 x1 y1
            foreach {ax ay bx by} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
                gui::add_ruler $ax $ay $bx $by "" mark[incr ruler]
            }
        }
    }
    if {[info exists ::env(PICTURE_AREA)]} {
        save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    } else {
        save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    }
} false
puts "Wrote $::env(PICTURE_PNG)"
