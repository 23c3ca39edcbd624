R21 to R24: release 1.1, metal revision 1
=========================================

Release 1.1 saturates ``DROPPED`` at 255 and adds ``REVISION`` at 0x08, in
metal only, on release 1.0's layout. The change is specified in *Lovell-PCC
interface*, and the plan's findings ER-1 to ER-5 are in the design review,
section Release 1.1 review.

R21: the base and the change
----------------------------

``make base`` builds release 1.0 from the committed sources, with the ingress
and the register file taken from ``release_1_0/``. The final DEF came out as
R19's byte for byte (sha256 457fa9df...), in the working checkout and on a
clean clone (C4, R23), so ``base-check`` passes and the change starts from
release 1.0.

The counter's enable was traced in the base netlist from the 16 counter flops.
``remap9861`` (OR2) makes ``cut_block | discard_run`` on ``net3594``, and
``load_slew9046`` (BUFx3) buffers it onto ``net9029``. That net has three
loads: the inverter ``_116405_`` into the hold term ``_127620_``, the load
term ``_127622_``, and one input of ``_131883_`` (bit 5's cone). The core
reset reaches the same terms on ``net7586``, apart from it. So ``net9029``
alone selects hold or increment for all 16 flops and carries no reset, and
its three loads take the gated enable. The 16 cones are not touched.

``make eco1`` takes the spares by query from the group nearest to the gates'
loads that has every gate free, and wires them in the layout database:

.. list-table::
   :header-rows: 1

   * - Change
     - Gate
     - Spare (group g47 and g45, register file)
     - Function
   * - ``DROPPED``
     - ``ones_1_0``, ``ones_3_2``
     - ``nor2_1``, ``nor2_0`` of g47
     - NOR of two counter QN: both bits are 1
   * - 
     - ``ones_5_4``, ``ones_7_6``
     - ``aoi21_0``, ``aoi22_0`` of g47, inputs paired
     - the same, as NOR2
   * - 
     - ``below_3_0``, ``below_7_4``
     - ``nand2_0``, ``nand2_1`` of g47
     - a nibble is below 15
   * - 
     - ``enable``
     - ``mux_ao22`` of g47
     - ``net9029`` AND (below_3_0 OR below_7_4), onto ``eco_dropped_enable``
   * - ``REVISION``
     - ``address_5_4``, ``address_2_1``
     - ``nor2_0``, ``nor2_1`` of g45
     - address bits 5, 4 and 2, 1 are 0
   * - 
     - ``address_0``
     - ``inv_0`` of g45
     - address bit 0 inverted
   * - 
     - ``high_n``, ``low_n``
     - ``nand2_1``, ``nand2_0`` of g45
     - not (bits 5, 4, 2, 1 at 0); not (bit 3 at 1 and bit 0 at 0)
   * - 
     - ``select``
     - ``aoi21_0`` of g45, A1 and A2 paired
     - address is 0x08
   * - 
     - ``rdata``
     - ``mux_ao22`` of g45, inputs paired
     - ``reg_rdata[0]``'s old D OR select, onto the flop's D

The address bits come from the input buffers' nets (``net8654`` to
``net8659``). Each group keeps 7 of its 14 spares: g47 its two inverters, two
buffers, mux inverter, flop and clock gate, g45 the same with one inverter.
No buffer was needed. The open select nets of the two muxes were removed with
the mux inverters left open, like every unused spare.

The routing took six tries, judged on the difference of the final DEF with the
base (``scripts/eco_diff.py``):

.. list-table::
   :header-rows: 1

   * - Try
     - Nets whose wires changed
     - Layers changed
   * - Incremental global and detailed route, spares of g60 in the ingress
     - 456
     - M1 to M7, V1 to V6
   * - The same with the other nets dont_touch
     - 456 (the same DEF)
     - M1 to M7, V1 to V6
   * - Every other net held as fixed metal
     - none: the router found no access to a spare's pin under the ingress's
       wires (DRT-0073)
     - 
   * - Held nets, but those with wire on M1 and M2 within 0.3 um of a
       spare set free, spares of g60
     - 183, and 103 with M1 and M2 alone counted
     - M1 to M7, V1 to V6
   * - Held nets, group g47 near the loads, changed nets on M2 and M3
     - 34, with the whole wires of nets that lost a pin cleared
     - M1 to M7 (``net9029`` routed anew over 85 um)
   * - As above, a net that lost a pin keeping its wires
     - 34, all of them changed nets
     - M1, V1, M2, V2, M3

In the last, the router took the branches off the moved pins itself, and no
cell moved or was added (0 fill cells added). The changed shapes lie between
x = 16.3 and 73.7 um and y = 0.8 and 6.7 um.

Slack of each new path, from the metrics sessions on the changed layout (worst
path through each net, ps):

.. list-table::
   :header-rows: 1

   * - Net
     - SS ``func`` setup / hold
     - FF ``func`` setup / hold
     - SS ``capture`` setup / hold
     - FF ``capture`` setup / hold
   * - ``eco_dropped_enable``
     - +32.6 / +240.8
     - +319.1 / +106.6
     - +9,365.9 / +240.8
     - +9,652.4 / +106.6
   * - ``eco_dropped_ones_*``, ``below_*``
     - +152.0 / +240.8 at worst
     - +398.1 / +106.6 at worst
     - +9,485.3 / +240.8 at worst
     - +9,731.4 / +106.6 at worst
   * - ``eco_revision_rdata_0``
     - +1,978.6 / +71.7
     - +2,240.3 / +26.4
     - +5,478.6 / +71.7
     - +5,740.3 / +26.4
   * - other ``eco_revision_*``
     - +2,253.2 / +71.7 at worst
     - +2,374.6 / +26.4 at worst
     - +5,768.3 / +71.7 at worst
     - +5,874.6 / +26.4 at worst

In ``shift`` the ``DROPPED`` paths have the same hold, and the ``REVISION``
paths are untimed, since ``scan_en`` selects ``SI`` at ``reg_rdata[0]``. The
worst slack of the layout did not move: +12.0 ps setup at SS and +7.8 ps hold
at FF in the flow's report.

Sign-off's ``frozen`` check, started from the rebuilt base, passed with 18 of
18 items (base layers, pins, pin order, outline and every layer from V3 up):
``cells_added`` 0, ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted``
34. The planted base-layer change (``tests/faults/eco_resize.tcl``, one cell
swapped for its RVT twin) failed it once, in a run of its own:

.. code-block:: text

   FAIL  frozen       9 of 18 items passed, 162 s
           fail base_layers: 2 changes: _127620_ (AND2x2_ASAP7_75t_SL gone from 57.78 5.67 R180), _127620_ (AND2x2_ASAP7_75t_R new at 57.78 5.67 R180)

The swapped cell's pins lie elsewhere in its RVT twin, so that layout also has
opens (extraction stopped on three of them) and changed vias above M3; the
failure on ``base_layers`` is the one that the plant was made for.

R22: every DRC window that the change touches
---------------------------------------------

Sign-off's DRC deck checks 102 of the die's 506 windows (a grid of 23 x 22,
9.650 x 9.622 um, each with a halo) a run. R22 ran the ``drc`` check alone on
R21's layout, which R23 rebuilt byte for byte, with seeds 101 to 115, two or
three at a time at 4 threads each, each with its own output folder (14 to 18
minutes each). ``make eco1-drc-windows`` locates the windows that each run
drew, from the cuts in its clips, and holds them against the windows that the
changed shapes of ``eco_diff.py`` touch. Every draw passed with no marker
outside the stock classes.

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Drawn by
   * - 1,0 (x 9.7 to 19.3 um, the patch taken off ``_000095_``)
     - seeds 105, 113
   * - 5,0 (x 48.2 to 57.9 um, the QN branches at the pixel buffer's edge)
     - seed 108
   * - 6,0 (x 57.9 to 67.5 um, group g47 and the enable's loads)
     - seeds 101, 105, 106, 109, 110, 112, 114, 115
   * - 7,0 (x 67.5 to 77.2 um, group g45 and ``reg_rdata[0]``)
     - seeds 101, 103, 104, 111, 113

.. code-block:: text

   drawn 331 of 506 over 16 runs, 175 never drawn
   targets touch 4 windows: 1,0 5,0 6,0 7,0
   targets drawn 4 of 4; not yet: none
   never drawn wholly in the notch, outside the L: 75

The 16 runs are R23's own draw and seeds 101 to 115. Each window that a
changed shape touches has been checked. The union grows slowly, since the
draws favour some windows: the windows mostly over SRAMs (the pixel buffer
and the above-row store in columns 0 to 4, the coder's SRAMs in columns 14 and
15), the top row and the coder's south-east corner are rarely drawn. Of the
175 windows never drawn, 75 lie wholly in the notch and hold nothing of the
macro, and 100 lie in the L and are unchecked; the README names them.

R23: the recorded run
---------------------

R23 is ``make signoff-eco1`` on a clean clone of commit f096e45, with
``build/`` linked to an empty cache folder, at 4 threads a job. It rebuilt
release 1.0 from synthesis (its DEF equal to R19's), synthesized the changed
RTL, made the change, streamed it, built the views and pictures, ran the whole
sign-off of ``pcc_eco1`` with ``--record`` and then the project's own checks.
Its final DEF is R21's byte for byte (sha256 21f081b0...). The later commits
up to the release change the spare report's layout and the DRC window script,
not the layout (checked by a rebuild to the same DEF).

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       18 of 18 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 403 s
   PASS  rtl          6 of 6 items passed, 1156 s
   PASS  slack        54 of 54 items passed, 1164 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  routing      6 of 6 items passed, 1572 s
   PASS  gatesim      24 of 24 items passed, 2225 s
   PASS  drc          3 of 3 items passed, 2714 s
   PASS  mutants      2 of 2 items passed, 2820 s
           note: survivor 104 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcc_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 1.0)
     - R23 (release 1.1)
   * - Setup slack, ``func`` at SS
     - +16.6 ps
     - +16.6 ps
   * - Hold slack, FF
     - +7.9 ps
     - +7.9 ps
   * - Setup slack, ``shift`` and ``capture`` at SS
     - +1,569 ps
     - +1,569 ps
   * - Static IR drop, VSS and VDD
     - 2.82%, 2.53%
     - 2.82%, 2.53%
   * - Power at full load, SRAM views included
     - 110.5 mW
     - 110.5 mW
   * - Wire length
     - 663,894 um
     - 664,016 um
   * - Standard-cell area, cells placed
     - 14,130 um2, 91,567
     - 14,130 um2, 91,567
   * - Cells synthesized from the RTL
     - 76,626
     - 75,139 (the changed RTL, the reference for ``equiv``)
   * - Timed endpoints, exceptions
     - 103,933, 26
     - 103,933, 26
   * - Rerouted nets, cells added, moved or resized
     - 
     - 34, 0, 0, 0

The worst paths of the layout are those of release 1.0. The changed RTL
synthesizes to 1,487 fewer cells than release 1.0's, since synthesis finds
other structure in the two changed units; that netlist is only the reference
for equivalence, and no cell of it is placed.

The project's own checks in R23 all passed on the changed layout, each with
its planted fault failing: base digest, routed layout (11 passed; the planted
constraint and pin fail), notch (the planted M4 shape fails), scan shift (17
of 17 chains; the broken chain fails), equivalence with the changed RTL
(EQUIVALENT, exit 0; the planted fault NOT-EQUIVALENT, exit 1), four-state
(its two faults fail), metrics (30 passed; both planted faults fail), power
(31 passed; 7 planted faults refused), the view faults (7) and the pin table,
which came out as committed. Power at TT is 2.890, 12.376 and 51.877 mW of
standard cells at idle, partial and full load, as in R19, so idle is 5.6% and
partial load 23.9% of full load. ``make signoff-eco1`` took 82 minutes 44
seconds: about 15 to the views, 48 for sign-off and 20 for the own checks.

Not run in R23: the DRC windows beyond the default draw, which R22 covers, and
the release bars, which R24 ran on the same layout.

R24: the release bars
---------------------

R24 ran ``signoff run signoff/pcc_eco1.toml --release`` in R23's clone, on its
layout and with the ``runs/signoff.csv`` that R23 wrote (committed in
684620f), in 46 minutes:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       18 of 18 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  drc          3 of 3 items passed, 2675 s
           note: the deck ran on 102 of the die's 506 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2768 s
           note: survivor 104 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pcc_eco1: 31 passed; not applicable: antenna, levels, faults

The release bars found nothing that R23 had passed, so nothing needed a fix.
