R36 to R39: four-lane derivative, first pass
============================================

The derivative ``pcc_l4`` is release 3.0's RTL with ``PCC_LANES`` at 4, at
666.7 ps, in a rectangle. These runs take it from trial synthesis to one whole
sign-off run. Every run used 4 threads a job. C10 rebuilt all four released
layouts on a clean clone afterwards and held each to its digest.

R36: trial synthesis
--------------------

``make l4-synth`` gave the flat netlist of the layout, and ``make synth-units``
the trial with the modules kept, at four and at eight lanes, both at 666.7 ps.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Flops
     - SLVT
   * - Eight lanes, flat (release 2.0, R25)
     - 73,488
     - 11,048.1
     - 16,571
     - 5.6%
   * - Four lanes, flat
     - 56,251
     - 8,588.1
     - 13,912
     - 5.3%

The unit table is in the plan's section "Four-lane derivative". The lanes go
from 4,280 to 2,154 um2, the accumulators and dividers from 1,923 to 1,572, and
the seeder from 513 to 363. The coder, the pixel buffer, the ingress and the
above-row store stay as they are.

R37: first full pass
--------------------

``make l4`` from the netlist to GDS, at commit cefedb7. The floorplan derived a
die of 166.86 x 200.34 um (a core of 32,640.2 um2, 57.0% expected), which keeps
the L's west column whole. The stage reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup at SS
     - Hold at FF
   * - Placed (ideal clocks)
     - 61,410
     - 56.0%
     - +18.5
     - +10.0
   * - Clock tree repaired
     - 66,560
     - 57.9%
     - +6.7
     - +10.0
   * - Global route repaired
     - 68,022
     - 58.3%
     - +7.0
     - +10.0
   * - Detailed route, post-route hold repair
     - 68,040
     - 58.3%
     - +5.1
     - +10.0

Global routing left one gcell edge over its adjusted capacity by one track,
with free tracks on that edge, before and after repair, so it had no overflow.
Detailed routing left 0 markers. The post-route hold repair buffered 18
endpoints under 10 ps at FF and routed 36 nets again. The floorplan check
passed 7 of 7 rules on the placed rectangle, and each of its 7 planted faults
failed its rule.

``make l4-path-classes`` on the placed layout, at SS in ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Below 0
     - Worst
     - Area (um2)
     - Worst path
   * - ports
     - 557
     - 0
     - +58.1
     - 264.1
     - ``syn_ready`` to ``u_coder.u_fifo.held_first_bank``
   * - crossings
     - 49
     - 0
     - +295.3
     - 23.9
     - ``u_regfile.config_transfer[31]`` to ``u_config_core.clear_pending``
   * - clock-gate enables
     - 323
     - 0
     - +111.0
     - 150.9
     - ``u_coder.u_fifo.write_pointer[0]`` to bank 1's gate
   * - SRAM inputs
     - 1,074
     - 0
     - +65.9
     - 245.4
     - ``u_coder.u_fifo.write_index[0]`` to FIFO bank 0's ``addr_in[6]``
   * - pixel-buffer read
     - 3,118
     - 0
     - +146.5
     - 612.9
     - ``u_engine.scheduler.arrive[2]`` to lane 3's ``pixel_operand[29]``
   * - distance
     - 768
     - 0
     - +25.4
     - 1,039.3
     - lane 3 unit 5's ``entry_copy[0]`` to its ``distance[10]``
   * - argmin
     - 72
     - 0
     - +47.4
     - 299.3
     - lane 0 unit 0's ``distance[1]`` to lane 0's ``nearest[3]``
   * - sums and counts
     - 1,695
     - 0
     - +82.5
     - 796.3
     - lane 2's ``nearest[1]`` to entry 1's ``count[6]``
   * - divider
     - 2,303
     - 0
     - +18.9
     - 1,315.4
     - entry 0's ``sum[0]`` to its divider's ``state[10]``
   * - palette broadcast
     - 1,920
     - 0
     - +155.2
     - 431.7
     - ``u_engine.scheduler.copy_chain`` to lane 3 unit 5's ``entry_copy[23]``
   * - other
     - 17,352
     - 0
     - +36.3
     - 5,134.1
     - FIFO ``write_pointer[0]`` to ``side_count[3]``

On the final layout (extracted, propagated clocks) every class stays positive.
The least are the divider at +6.8 ps, the ports and the SRAM inputs at +9.3 ps
(``syn_ready`` to ``port_data[2]``, FIFO ``write_pointer[0]`` to bank 1's
``ce_in``), and distance at +9.5 ps.

The other measurements on the final layout:

- ``make l4-power`` over 3,456 cycles of each run at TT, standard cells: idle
  0.754 mW (2.043 with the SRAM views), partial 7.020 mW (26.2% of full), full
  26.805 mW, and 22.902 and 34.805 mW at SS and FF. At 95.32 cycles a block,
  full load costs 1.703 nJ a block against release 2.0's 1.536 nJ (+10.9%).
  The idle floor is the tree up to the gates 0.502 mW, leakage 0.161 mW and
  the 74 free-running flops 0.090 mW. The ``clk`` tree takes 12.60 mW at full
  load. 31 passed, 0 failed.
- ``make l4-idle-activity``: all 10 SRAM clock pins still in the idle window,
  each SRAM clocked only in its access cycles at partial load, 13,838 of 13,912
  flops (99.5%) held still, the 74 others listed by block (ingress 26, the
  register port's synchronizers and registers 33, configuration 7, resets and
  top 8).
- ``make l4-metrics``: utilization 58.3%, SLVT 10.5%, 99.5% of flops behind
  315 gates, ``clk`` insertion 303.7/221.6/176.1 ps and skew 53.7/38.2/29.6 ps
  at SS/TT/FF. 30 passed, 0 failed.
- ``make l4-sram-clock``: SRAM input setup at SS at least +8.9 ps (output FIFO
  bank 1), input hold at FF at least +19.6 ps, read setup at SS at least
  +286.3 ps.
- ``make l4-views``: every read-back passed (abstract 166.86 x 200.34 um with
  the rectangle on OVERLAP, 434 signal pins on the edges, 810 spare cells in
  the netlist); ``make l4-views-faults``: every planted fault failed its
  read-back (a pin moved off the die, an obstruction beyond it, a shape
  outside it in the stream, a port delay, a Liberty group, a spare cell).
- ``make l4-power-faults``: 7 passed, 0 failed, each of the seven planted
  faults refused for its own reason.

R38: whole sign-off
-------------------

``signoff run signoff/pcc_l4.toml`` on R37's layout, every mode and check, 30
minutes 36 seconds at ``-j 4``::

    PASS  slack        54 of 54 items passed, 742 s
    PASS  clocks       24 of 24 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 1719 s
    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pcc_l4: run once with --record, and commit it
    SIGNOFF FAIL pcc_l4 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

By class, the only failing check is ``record``, a bookkeeping check: the
derivative has no recorded run yet. No timing class fails, so there is no
failing worst path to give. The least margins:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack or figure
     - Where
   * - setup, ``func``, SS
     - +10.1 ps
     - entry 3's ``carry[34]`` to its divider's ``state[42]``
   * - hold, ``func``, FF
     - +8.0 ps
     - ``scan_in[11]`` to a result-buffer register's ``SI``
   * - setup, ``shift`` and ``capture``, SS
     - +5,339 ps
     - ``rst_n`` to the predictor's ``valid[27]``
   * - port skew of ``clk``, SS
     - 10.3 ps (at most 33.3)
     - ``u_ingress.beat_first``
   * - static drop
     - VDD 1.28%, VSS 2.56% (at most 3%)
     - VSS at (16.85, 111.24) um, between the upper pixel-buffer bank and
       the above-row banks
   * - cells
     - 56,168, buffers and ties aside
     - 112,000 planned
   * - mutants
     - 30 of 30, control 18 of 20
     - survivors 102 (candidate clear) and 108 (see below)

The DRC deck ran on 72 of the die's 357 windows, with no failing rule. Further
draws are left for the second pass.

The control draw left mutant 108 beside the known 102:
``u_coder.u_buffer.hit_write_buffer`` stuck at 0 in ``g_buffer[0].hit_here``,
so result buffer 0 also marks the cache hits that the escape coder writes for
buffer 1. At eight lanes the locked bench catches it.

R39: a better test for mutant 108
---------------------------------

The mutant is observable at four lanes. Sign-off's mutant bench, run by hand
with mutant 108 switched in, failed 30 of 240 runs of the locked bench's tests
at other seeds, all of them ``cache`` runs (seeds 2 to 40, 30 of 39), while the
design passed the same runs. ``signoff/pcc_l4.toml`` now gives the locked
bench's ``cache`` run with seeds 2 and 3 as an extra bench at four lanes.
``signoff run signoff/pcc_l4.toml --only lock,design,bench,coverage,mutants``
(6 minutes)::

    PASS  mutants      2 of 2 items passed, 362 s
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 102 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
    all 100 % (at least 85), 30 of 30 caught
    control 95 % (at least 70), 19 of 20 caught
    108,control,caught,"pcc_tb.test=cache,seed=3"

Sign-off counts an extra bench only outside a release, so the locked bench's
18 of 20 binds at a release.

C10: clean clone
----------------

``.ci/run`` on a clean clone of commit 497f22d, with an empty build folder and
an empty HOME, built releases 1.0, 1.1, 2.0 and 3.0 and held each to its
digest, beside the derivative to GDS with its floorplan check and faults::

    PASS base: build/base/9_final.def is release 1.0's final DEF (sha256 457fa9df33a29ec9)
    PASS r2: build/r2/9_final.def is release 2.0's final DEF (sha256 a7108b02772e3034)
    Wrote build/l4/9_final.gds
    PASS eco1: build/eco1/9_final.def is release 1.1's final DEF (sha256 21f081b0912ad144)
    PASS r3: build/pcc/9_final.def is release 3.0's final DEF (sha256 ef1af33fbd765126)
    ci: function, layout, metal revision, the digests of releases 1.0, 1.1, 2.0 and 3.0, equivalence, early sign-off and the four-lane derivative's floorplan checks passed

It passed in 10 minutes 36 seconds. The derivative's final DEF in the clone
had the same sha256 (f5791c0c...) as R37's, and the floorplan check and its
seven planted faults gave the same lines as in R37. The staged source trees of
releases 1.0, 1.1 and 2.0 read the project's make files without the
derivative's design file, and printed a harmless error for it five times; the
make file reads that file only where it exists since then. C11 repeated
``.ci/run`` on a clean clone of commit ec54938 with that change: it passed in
9 minutes 55 seconds with the same four digest lines and no such error.

The block's own checks whose scripts this pass changed were run again on
release 3.0's layout in the working tree (``build/pcc``, R32's digest):
``views-release`` (the views equal ``views_r3/``, ``diff -r`` empty),
``lef-footprint`` and its fault, ``metrics`` (30 passed) and its faults,
``power`` (idle 1.080 mW, full 55.810 mW of standard cells at TT, as in R32)
and its seven faults, ``sram-clock`` and ``pin-table`` (no change to the
integration notes' pin table). All passed. CI ran the floorplan and routed
layout checks with their faults.

Not checked in this pass: the routed-layout, notch and footprint checks,
which are written for the L, and the project's own scan shift simulation and
equivalence proof on the derivative (sign-off's ``equiv``, ``lvs`` and
``gatesim`` passed on it).
