R10 to R13: the eight-row layout and its whole sign-off runs
============================================================

R10 ran the flow at commit 6d38a69, with eight cut rows in the stacks from the
M5 straps to the M8 mesh. The synthesized netlist is that of R6 and R8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization of the L core
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Repair after placement
     - 82,760
     - 55.7%
     - +14.6
     - +10.0
   * - Repair after the tree
     - 87,975
     - 57.4%
     - +3.8
     - +10.0
   * - Global route and repair
     - 89,548
     - 57.8%
     - +6.7
     - +10.0
   * - Detailed route and final
     - 89,548
     - 57.8%
     - +7.6
     - +8.1

TNS is 0 from the repair after placement on. The final layout has 56.3% RVT,
34.5% LVT and 9.2% SLVT cells and 13,871 um2 of standard cells. Global routing
left 8 gcell edges one track over the adjusted capacity, all with free tracks.
The router's own check marked the 68 notch pins (136 markers) and nothing
else.

I1, sign-off's ir check alone on R10, gave 2.53% on VDD and 2.82% on VSS,
against 2.71% and 3.05% with six rows (R9).

R11 is the whole ``signoff run`` on R10 (``--record``, 4 jobs). 27 of the 28
checks that applied passed, DRC, LVS, routing and IR drop among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1278 s
   PASS  routing      6 of 6 items passed, 1680 s
   PASS  ir           2 of 2 items passed, 1917 s
   FAIL  gatesim      12 of 24 items passed, 2170 s
           fail final/test=workload: fails from seed2: BENCH FAIL: reg_ack at 6.119 ns without a transfer
   PASS  drc          3 of 3 items passed, 2710 s
           note: the deck ran on 102 of the die's 506 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2828 s
   SIGNOFF FAIL pcc (not signed off): 27 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
   * - Setup slack, func, SS
     - +12.7 ps
   * - Hold slack, both modes, FF
     - +7.8 ps
   * - Setup slack, shift, SS
     - +1,548 ps
   * - ``clk`` insertion delay and skew at SS
     - 318 ps, 34 ps
   * - Port skew of ``clk`` registers
     - 17.4 ps (limit 33.3)
   * - Worst clock slew
     - 35.8 ps (limit 60)
   * - Static drop, VDD and VSS
     - 2.53% and 2.82% (limit 3%)
   * - Power at full load, TT, SRAM views included
     - 108.8 mW (62.9 mW in the SRAM views)
   * - Wire length
     - 655,452 um, none above M7

The gate-level bench failed from the random start ``seed2`` on the final
netlist: the testbench judged ``reg_ack`` from power-up, before the register
reset had cleared the acknowledge register, as it had judged the syntax stream
in R7. It now judges ``reg_ack`` once the register reset has acted. R12,
sign-off's gatesim check alone on R10 with that testbench, passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 488 s

The DRC deck ran on a fifth of the die's windows, drawn by sign-off. Windows it
did not draw were not checked.

R13 is a whole ``signoff run`` on the same layout at commit 40e1bd0, with the
mended testbench and without ``--record``, so that its figures were compared
with those that R11 recorded:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 965 s
   PASS  crossings    5 of 5 items passed, 1098 s
   PASS  routing      6 of 6 items passed, 1844 s
   PASS  gatesim      24 of 24 items passed, 2068 s
   PASS  drc          3 of 3 items passed, 2594 s
   PASS  mutants      2 of 2 items passed, 2690 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R11's: setup slack +12.7 ps at SS, hold +7.8 ps, static drop
2.82% on VSS, ``clk`` skew 34 ps, 108.8 mW at full load with the SRAM views.
