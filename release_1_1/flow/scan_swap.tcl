# Lovell-PCC scan flop swap

# Swap every flop for its scan twin, keeping name, nets and region
# SDFHxN has QN like DFFHQNxN and the same polarity, so D, CLK and QN move over as they are. The scan
# input stays open until the chains are stitched after global placement. Synchronizer stages keep their
# plain flops and stay off the chains.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flop flavour]} continue
    if {[regexp $scan_exclude $name]} {
        incr kept
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $flop]_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin of [[$inst getMaster] getName]" }
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$region ne "NULL"} { $region addInst $scan_flop }
    incr swapped
}
global_connect
puts "Scan swap: $swapped flops to scan twins, $kept synchronizer stages kept"
