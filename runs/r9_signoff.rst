R9: whole sign-off run on R8, and more cuts in the power stack (R10)
====================================================================

The whole ``signoff run`` on the layout of R8 (``--record``, 4 jobs) passed 27
of the 28 checks that applied. The DRC rules that failed in R7 are clean, and
the gate-level bench passes from every start now that the testbench waits for
the core reset:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2152 s
   PASS  drc          3 of 3 items passed, 2709 s
   PASS  mutants      2 of 2 items passed, 2809 s
   FAIL  ir           1 of 2 items passed, 1758 s
           fail drop/VSS: 3.0479 % (at most 3), 21.3 mV at sram_clock_buffer_3 (135.783, 210.06)
           note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9
   SIGNOFF FAIL pcc (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (stack of up to 21 rows)
     - R9 (6 rows)
   * - Static drop, VDD
     - 1.79%
     - 2.71%
   * - Static drop, VSS
     - 1.99%
     - 3.05%
   * - Setup slack, func, SS
     - +14.7 ps
     - +11.8 ps
   * - Hold slack, FF
     - +8.0 ps
     - +7.7 ps
   * - ``clk`` insertion delay and skew at SS
     - 315 ps, 46 ps
     - 340 ps, 31 ps

The six-row stacks from the M5 straps to the M8 mesh carry every milliampere
from the mesh down to the rails, and with a third of the cuts the drop rose by
half. The worst point is a buffer at the top edge in the channel between two
color-cache banks, far from a mesh crossing. M6 allows a pad of 0.64 um across
its direction, which eight rows (0.60 um) still meet, so the stack now has
eight rows (R10).
