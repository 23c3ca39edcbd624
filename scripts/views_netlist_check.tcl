# Lovell-PCC hand-off netlist and SPEF check

set failures 0
proc report {ok text} {
    global failures
    puts "check_netlist: [expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr failures }
}
proc elapsed {} { format "%.0f s" [expr {([clock milliseconds] - $::start) / 1000.0}] }
set start [clock milliseconds]

# Read the netlist against the kit's slow libraries
set libraries [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
foreach file $libraries { read_liberty $file }
read_verilog $::env(VIEWS_NETLIST)
report [link_design pcc] "link_design pcc against [llength $libraries] libraries ([elapsed])"

# Count the cells
set cells [get_cells *]
set unlinked [get_cells * -filter "is_hierarchical == true"]
set physical [get_cells * -filter "ref_name =~ FILLER* || ref_name =~ TAPCELL* || ref_name =~ DECAP*"]
report [expr {[llength $unlinked] == 0}] "[llength $cells] cells, [llength $unlinked] without a library cell"
report [expr {[llength $physical] == 0}] "[llength $physical] fillers, taps and decaps in the netlist"

# Count the spare cells against the layout
set source [open $::env(VIEWS_SPARES) r]
set expected [dict get [read $source] spares]
close $source
set spares [get_cells spare_*]
set kinds {}
foreach cell $spares { dict incr kinds [get_property $cell ref_name] }
report [expr {$expected > 0 && [llength $spares] == $expected}] "[llength $spares] spare cells, the layout has $expected"
puts "check_netlist: spare cells by kind: $kinds"

# Compare the ports with the layout's
set source [open $::env(VIEWS_PORTS) r]
set ports {}
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line name direction use
    if {$use eq "signal"} { dict set ports $name $direction }
}
close $source
set differ 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $ports $name] || [dict get $ports $name] ne $direction} {
        puts "check_netlist: port $name ($direction) is not a port of the layout"
        incr differ
    }
    dict unset ports $name
}
set missing [dict keys $ports]
report [expr {$differ == 0 && [llength $missing] == 0}] \
    "[llength [get_ports *]] ports match the layout's, $differ differ, missing: [expr {[llength $missing] ? $missing : {none}}]"

# Read each corner's wires and look for nets without them
# A driver without a load has no wire, so it is left out of the SPEF: an open output of a spare, a full
# adder's unused carry, or an SRAM data bit that nothing reads. Every other driver's net must be
# annotated in full.
foreach spef $::env(VIEWS_SPEFS) {
    read_spef $spef
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set section ""
    set open 0
    set missing {}
    set partial {}
    set counted 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            incr counted
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            incr counted
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$section eq "partial"} {
            lappend partial $name
        } elseif {$section eq "unannotated"} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { set pin [get_ports -quiet $name] }
            set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
            set loads {}
            if {$net ni {"" NULL}} {
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
                if {[llength [get_ports -quiet -of_objects $net]]} { lappend loads port }
            }
            if {[llength $loads] == 0} {
                incr open
            } else {
                lappend missing $name
            }
        }
    }
    report [expr {$counted == 2}] "annotation report read for [file tail $spef]"
    report [expr {[llength $missing] == 0}] \
        "[file tail $spef]: $open drivers without a load have no wire, [llength $missing] drivers with loads lack one [lrange $missing 0 4]"
    report [expr {[llength $partial] == 0}] "[file tail $spef]: [llength $partial] nets partly annotated [lrange $partial 0 4] ([elapsed])"
}

# Compare the corners' files
# The kit has one set of extraction rules with a single model, so both corners carry the same wires.
set files $::env(VIEWS_SPEFS)
if {[llength $files] == 2} {
    report [expr {![catch {exec cmp -s {*}$files}]}] "[file tail [lindex $files 0]] and [file tail [lindex $files 1]] are the same file"
}

exit [expr {$failures ? 1 : 0}]
