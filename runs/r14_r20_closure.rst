R14 to R20: capture mode, spare cells, the recorded run and the release bars
============================================================================

The renewed limits add the outline as a goal (``die_area_um2`` at most 46,981)
and the scan budgets of ``shift`` to a mode named ``capture``. The RTL is
unchanged since the freeze. R14 ran the flow with the layout scripts of
dbbae82, and R16 with those of 5ae62dd, from the placement stage of R14.

Capture mode
------------

``constraints/capture.sdc`` holds ``scan_mode`` at 1 and ``scan_en`` at 0 with
both clocks at 10 ns. A first timing run of sign-off on the R10 layout with the
new mode passed slack, sdc, constrained, exceptions, clocks, electrical and
crossings (7 checks, 54 slack items). The crossings check needed the reset entry
split by mode: ``reset`` in ``func``, and ``other`` in the scan modes, where the
bypass hands the raw resets to the registers.

The flow repairs hold in ``func`` with ``scan_en`` free, which covers every
register path of ``capture``. The paths that only ``capture`` opens start at
the reset pins. The metrics sessions on R16 give their worst hold:

.. list-table::
   :header-rows: 1

   * - Corner
     - Capture setup (ps)
     - Capture hold (ps)
     - Worst hold from ``rst_n``
     - Worst hold from ``reg_rst_n``
   * - SS
     - +1,555.3
     - +23.2
     - +218.2
     - +117.8
   * - TT
     - +1,688.5
     - +12.7
     - +140.6
     - +75.5
   * - FF
     - +1,764.2
     - +7.8
     - +96.5
     - +52.4

The worst capture hold is the same ``QN`` to ``SI`` path as in ``func``, so no
repair for the mode was added.

Spare cells
-----------

R14 placed 64 groups of spare cells (960 cells) after the timing repair of the
placement stage. The stage reports give every figure with and without them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (without spares)
     - Utilization (without spares)
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Repair after placement
     - 83,720 (82,760)
     - 56.0% (55.7%)
     - +14.6
     - +10.0
   * - Repair after the tree
     - 89,864 (88,904)
     - 58.0% (57.7%)
     - +2.9
     - +10.0
   * - Global route and repair
     - 91,567 (90,607)
     - 58.4% (58.1%)
     - +9.3
     - +10.0
   * - Detailed route and final
     - 91,567 (90,607)
     - 58.4% (58.1%)
     - +12.0
     - +7.8

Against R10 the repair after the tree added 930 more cells, and the final
layout has 10.9% SLVT against 9.2%. The final setup margin rose from +7.6 to
+12.0 ps. Hold fell from +8.1 to +7.8 ps at FF, on the shift path from ``QN``
to ``SI`` into ``u_engine.g_lane[2].lane.g_unit[4].unit.entry_copy[0]``,
which the timer checks in ``func`` too. Global routing left 13 gcell edges over
the adjusted capacity, against 8, and the router closed them. Its own check
marked the 136 notch-pin markers and nothing else.

R15, the whole sign-off run on R14, failed 8 checks on one cause:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 999 s
           fail SS: 64 of 96574 loaded nets have no or partial parasitics (unrouted or open?): spare_g00_coder_tie, ...
   gatesim, equiv, rtl, structure, crossings, power, ir:
     ERROR: Cannot add cell `\spare_g00_coder_tie' because a signal with the same name was already created

Each group's tie net had the name of its tie cell. The netlist reader refuses
the clash, and the timer took the SPEF node ``spare_g00_coder_tie:46`` for pin
``46`` of the cell. The tie nets are now named ``spare_gNN_UNIT_low``. R16 ran
the flow again from the placement stage with that name, and gave the same
figures as R14. Equivalence of R14's netlist to the RTL had already passed
with the spare flops and clock gates in.

The scan shift check of the first CI trial then found the 64 spare flops on no
chain and failed. It now counts them apart, since they stay off the chains by
design.

R17: sign-off with the release bars on R16
------------------------------------------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  crossings    8 of 8 items passed, 529 s
   PASS  slack        54 of 54 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 1891 s
   PASS  drc          3 of 3 items passed, 1944 s
   PASS  mutants      2 of 2 items passed, 3116 s
   FAIL  record       19 of 22 items passed, 0 s
           fail excepted_endpoints: 340, recorded as 240 (within 0.02)
           fail exceptions: 26, recorded as 19 (within 0.02)
           fail timed_endpoints: 1.0393e+05, recorded as 69278 (within 1.39e+03)
   SIGNOFF FAIL pcc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the comparison with ``runs/signoff.csv``, which still
held R11's figures from before the capture mode: its exceptions and endpoints
add those of the new mode. The structure check took the spares' open outputs
without an allowance, so none was added. Setup was +16.6 ps at SS, hold +7.9 ps
at FF, and the static drop 2.53% on VDD and 2.82% on VSS.

DRC windows
-----------

The DRC deck checks 102 of the die's 506 windows in a run. R18 ran the drc check
alone on R16 with the seeds 11 to 14, each in its own folder. All four passed,
with no marker outside the stock classes. ``scripts/drc_windows.py`` locates
each run's clips:

.. code-block:: text

   drc_windows: build/so_rel: 102 clips, 102 reports, 102 distinct windows
   drc_windows: build/drc_seed11: 102 clips, 102 reports, 102 distinct windows
   ...
   drc_windows: 260 distinct windows over 5 runs

Over R17 and R18, 260 distinct windows were checked and none failed. The other
246 windows were never drawn and are unchecked.

R19: the recorded run
---------------------

R19 is ``make signoff`` on a clean clone of commit 3bae0c1, with ``build/``
linked to an empty cache folder, at 4 threads a job. It rebuilt everything
from synthesis, and took 89 minutes 47 seconds: 6 minutes to GDS, 8 for the
views, 53 for sign-off and 22 for the project's own checks. The final DEF is
R16's byte for byte, and the GDS differs from R16's only in its time stamps.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  crossings    8 of 8 items passed, 269 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  parasitics   3 of 3 items passed, 1391 s
   PASS  slack        54 of 54 items passed, 1397 s
   PASS  gatesim      24 of 24 items passed, 2307 s
   PASS  constrained  26 of 26 items passed, 2905 s
   PASS  drc          3 of 3 items passed, 3053 s
   PASS  mutants      2 of 2 items passed, 3170 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (R10's layout)
     - R19
   * - Setup slack, ``func`` at SS
     - +12.7 ps
     - +16.6 ps
   * - Hold slack, FF
     - +7.8 ps
     - +7.9 ps
   * - Standard-cell area
     - 13,871 um2
     - 14,130 um2
   * - Wire length
     - 655,452 um
     - 663,894 um
   * - Power at full load, SRAM views included
     - 108.8 mW
     - 110.5 mW
   * - Timed endpoints
     - 69,278
     - 103,933
   * - Exceptions, excepted endpoints
     - 19, 240
     - 26, 340

The timed endpoints and exceptions grew with the ``capture`` mode. The
project's own checks all passed after the sign-off run, each with its planted
fault failing: floorplan (7 and 7), routed layout (11, both faults), notch,
scan shift (17 of 17 chains; the broken chain fails), equivalence (EQUIVALENT,
exit 0; the planted fault NOT-EQUIVALENT, exit 1), four-state, bench at four
lanes, metrics (30 passed; both planted faults fail), power (31 passed; 7
planted faults refused), the view faults (7), the mutant 105 proof and its
fault, and the pin table, which came out as committed.

Power in R19, at TT over 3,888 cycles (SRAM views are typical-only estimates):

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - SRAM views (mW)
     - Share of full load
   * - ``idle``
     - 2.890
     - 41.637
     - 5.6%
   * - ``partial``
     - 12.376
     - 41.676
     - 23.9%
   * - ``workload``
     - 51.877
     - 41.971
     -

Not run in R19: the DRC windows beyond the 102 of the default draw, which R18
covers in part, and the release bars, which R20 ran on the same layout.

R20: the release bars on R19's layout
-------------------------------------

R20 ran ``signoff run signoff/pcc.toml --release`` in R19's clone, on its
layout and with the ``runs/signoff.csv`` that R19 wrote (committed in bb74e45):

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 102 of the die's 506 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3006 s
           note: survivor 105 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing that the ordinary run had passed. R17 had
failed only on the record, which R19 then renewed.
