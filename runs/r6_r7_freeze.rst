R6 and R7: the frozen RTL through the flow and the first whole sign-off run
===========================================================================

R6 ran the flow at commit 7880da1, after two fixes that a sign-off crossing
search on R5 called for: the reset bypass mux became an instantiated inverter
and AO22 (synthesis had mapped it with a consensus term through which the raw
``reg_rst_n`` reached 70 register-file flops with ``scan_mode`` at 0), and the
configuration request got a flop of its own (it had been a decode of two state
bits into the core's synchronizer).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization of the L core
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Synthesis
     - 76,636
     - n/a
     - -166.5 (ideal clocks, fan-out wires)
     - n/a
   * - Repair after placement
     - 82,368
     - 55.5%
     - +18.0
     - +10.1
   * - Clock tree
     - 83,708
     - 56.4%
     - -108.9
     - -140.3
   * - Repair after the tree
     - 88,716
     - 57.4%
     - +2.2
     - +10.0
   * - Global route and repair
     - 90,568
     - 58.1%
     - +7.2
     - +10.0
   * - Detailed route and final
     - 90,568
     - 58.1%
     - +6.9
     - +8.2

Repair on the global routes raised the SLVT share from 9.4% to 20.9%. Global
routing left 18 gcell edges one track over the adjusted capacity, all with
free tracks, and the router's own check again marked only the 68 notch pins.

R7 is the whole ``signoff run`` on R6 (``--record``, 4 jobs). Of 28 checks that
applied, 26 passed:

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 105 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from ones: BENCH FAIL: word ffffffffffffffff at 1.001 ns with no block sent
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 170 of 'Max. vertical width of M6 : 640nm' at (98.58, 89.34) in pcc, ...
           fail rule/V7.M7.EN.1: 44 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
           note: the deck ran on 102 of the die's 506 windows
   SIGNOFF FAIL pcc (not signed off): 26 passed; failed: gatesim, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
   * - Setup slack, func, SS
     - +14.7 ps
   * - Hold slack, worst of both modes, FF
     - +8.0 ps
   * - ``clk`` insertion delay and skew at SS
     - 315 ps, 46 ps
   * - Worst clock slew (TT)
     - 29.8 ps (limit 60)
   * - Port skew, ``clk`` at SS
     - 17.6 ps (limit 33.3)
   * - Static IR drop, VDD and VSS
     - 1.79% and 1.99% (limit 3%)
   * - Power at full load, TT, SRAMs included
     - 110.9 mW (62.9 mW of it in the SRAM views)
   * - Wire length
     - 660,441 um, none above M7

The gate-level bench failed from every start because the testbench judged the
syntax stream from power-up, before the core reset had cleared the output
register. It now judges it once the reset has acted.

Both DRC rules fail in the stacked vias from the M5 straps to the M8 mesh. A
stack across a whole M8 strap (1.6 um) left an M6 pad 1.54 um tall, where M6
allows 0.64 um across its direction, and 21 V7 cuts against 20 V6 cuts, so that
the end cuts of V7 had no M7 pad beyond them. The stack now has six cut rows
(R8), which gives a 0.44 um M6 pad and V6 and V7 on the same rows.
