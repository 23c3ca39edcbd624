# Lovell-PCC metal revision 1: the change

# Saturating DROPPED
# The counter's enable is the OR of cut_block and discard_run, buffered in release 1.0 by load_slew9046 onto
# net9029. That net alone selects between hold and increment in the input cones of the 16 counter flops
# (binary and Gray), and it carries no reset. Its loads take the enable ANDed with "count below 255": the
# counter flops have only QN, so the count is all ones when every QN is low.
set eco_dropped_enable net9029
set eco_dropped_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend eco_dropped_flops "u_ingress.dropped_count\[$bit\]\$_SDFFE_PP0P_"
}

# Each gate: name, spare role, output net, then pin and net pairs
# {QN N} names the QN net of counter flop N. An AOI21 or AOI22 with its inputs paired serves as a NOR2.
set eco_dropped_gates {
    ones_1_0 nor2 eco_dropped_ones_1_0 {A {QN 0} B {QN 1}}
    ones_3_2 nor2 eco_dropped_ones_3_2 {A {QN 2} B {QN 3}}
    ones_5_4 aoi21 eco_dropped_ones_5_4 {A1 {QN 4} A2 {QN 4} B {QN 5}}
    ones_7_6 aoi22 eco_dropped_ones_7_6 {A1 {QN 6} A2 {QN 6} B1 {QN 7} B2 {QN 7}}
    below_3_0 nand2 eco_dropped_below_3_0 {A eco_dropped_ones_1_0 B eco_dropped_ones_3_2}
    below_7_4 nand2 eco_dropped_below_7_4 {A eco_dropped_ones_5_4 B eco_dropped_ones_7_6}
    enable mux_ao22 eco_dropped_enable {A1 {ENABLE} A2 eco_dropped_below_3_0 B1 {ENABLE} B2 eco_dropped_below_7_4}
}

# REVISION at 0x08
# Bit 0 of the read value is ORed with the decode of address 0x08, in front of reg_rdata[0]. The other
# bits read 0 there already, since release 1.0 reads 0 at every unused address.
set eco_revision_flop "u_regfile.reg_rdata\[0\]\$_DFF_P_"
set eco_revision_gates {
    address_5_4 nor2 eco_revision_address_5_4_low {A {ADDRESS 5} B {ADDRESS 4}}
    address_2_1 nor2 eco_revision_address_2_1_low {A {ADDRESS 2} B {ADDRESS 1}}
    address_0 inv eco_revision_address_0_low {A {ADDRESS 0}}
    high_n nand2 eco_revision_high_n {A eco_revision_address_5_4_low B eco_revision_address_2_1_low}
    low_n nand2 eco_revision_low_n {A {ADDRESS 3} B eco_revision_address_0_low}
    select aoi21 eco_revision_select {A1 eco_revision_high_n A2 eco_revision_high_n B eco_revision_low_n}
    rdata mux_ao22 eco_revision_rdata_0 {A1 eco_revision_select A2 eco_revision_select B1 {OLD} B2 {OLD}}
}

# Layers of the change's wires
# Nets within this distance (um) of a spare taken, with wire on these layers alone, may make way.
set eco_layers M2-M3
set eco_free_margin 2.0
