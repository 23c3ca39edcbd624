R1: sign-off timing on the first routed layout
==============================================

The first layout with stitched chains, a clock tree and detailed routing was
timed by ``signoff run --only`` with the corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions checks. The functional timing held
at every corner. Shift mode, the scan ports and two exceptions failed:

.. code-block:: text

   fail hold/shift/FF -0.02261 ns (at least 0), scan_in[13] to
        u_engine.g_lane[5].lane.g_unit[0].unit.entry_copy[5]$_DFF_P_/SI;
        10 of 34500 endpoints miss, by 0.1581 ns in all
   fail input_delay/func 17 inputs have no set_input_delay: scan_in[0], ...
   fail output_delay/func 17 outputs have no set_output_delay: scan_out[0], ...
   fail paths 2 of 18 exceptions match no path in any mode:
        set_false_path at constraints/func.sdc:71, set_false_path at constraints/func.sdc:72

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +10.7 ps
   * - Hold slack, func, FF
     - +8.1 ps
   * - Hold slack, shift, FF
     - -22.6 ps
   * - Clock skew / insertion delay of ``clk`` (SS)
     - 35 ps / 341 ps
   * - Clock slew, worst
     - 39.2 ps

The flow held ``scan_en`` at 0, so no hold repair ever saw the paths from
``scan_in`` to the first flop of each chain. The functional constraints cut
every path from ``scan_in`` and to ``scan_out``, and gave those ports no delay,
which sign-off reads as unconstrained ports and unmatched exceptions.

The functional constraints now give the scan ports the shift budgets, and the
flow frees ``scan_en`` and repairs hold from ``scan_in`` against ``clk`` (R2).
