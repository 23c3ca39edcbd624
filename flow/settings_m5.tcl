# Lovell-PCC layout settings of the memory derivative (release 5.0)
# The block's settings hold, with its L outline, frozen die and pins, but for the memories, the supply
# straps at the rail ends and the post-route hold judgement below.

source flow/settings.tcl

# Memories
# One fakeram7_256x256 stands at the top of the west column in place of the two above-row banks, and its
# channel east of it faces the seeder. The two fakeram_256x64 take the span of the four color-cache banks
# against the notch, each with its pins west on a channel of its own.
set memory_set wide

# Power grid
# Rails stop at the macros' halos. A net whose last strap stands more than half the strap pitch from such an
# end gets a strap of its own just inside it, as in release 4.0.
set rail_end_reach [expr {$strap_m5_pitch / 2}]
set rail_end_inset 0.3
set rail_end_clearance 0.4

# Post-route hold repair
# The routed layout is judged as sign-off judges it (flow/hold_terms.tcl): the fast corner alone, every mode,
# constraints read on wires extracted by sign-off's extractor, and vias with the resistance that the platform
# gives its wire estimates (ohms).
set hold_modes {constraints/func_m5.sdc constraints/shift_m5.sdc constraints/capture_m5.sdc}
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
