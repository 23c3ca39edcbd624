R31 to R35: release 3.0, speed grade at 1.65 GHz
==================================================

Release 3.0 runs ``clk`` at 606.1 ps (1.65 GHz) at SS with release 2.0's RTL,
function, register map, outline, pins and pin order. The trial R29 found no
failing path in any class of the plan (``r29_r30_trial.rst``), so the RTL is
unchanged, and the work is in the constraints, the layout and the hold margin.
The interface specification states the clock rate and port timing in its
section Clock rate and port timing; the plan's findings SR-1 to SR-5 are in
the design review, section Release 3.0 review.

What changed
------------

- ``constraints/func.sdc``: ``clk`` at 606.1 ps, with the one-period bounds on
  ``rst_n`` and on the two clock crossings at 606.1 ps; the design file's
  ``clk`` period 0.6061 ns. The power runs give the bench that period
  (``+period_ns``), since the bench's own default is 1.5 GHz.
- Detailed routing (``flow/detailed_route.tcl``) repairs hold again once
  routed. In R25 (release 2.0) hold at FF was repaired to +10.0 ps on wires
  estimated from the global routes and read +3.7 ps once routed and
  extracted (sign-off +4.2 ps); in R29 it went from +9.9 to +9.0 ps (sign-off
  +8.7 ps). The margin goes in detailed routing, on short shift and capture
  paths into gated registers, not between the flow's extraction and
  sign-off's, which agreed within 0.5 ps in both. The stage now saves the
  routed layout (``8_0_routed``), reads its extraction at both corners, puts
  one ``BUFx2`` at the pin of each endpoint under +10 ps at FF whose setup
  slack at SS is 30 ps or more, locks every other cell for the placer, and
  routes only the nets of the new buffers again. In R32: 28 endpoints, 28
  buffers, 56 nets routed again, none left for its setup; hold at FF +9.0 ps
  before, +10.0 ps after, setup unchanged at +2.8 ps. The timer's own repair,
  tried first (R31), reached +11.8 ps with 1,542 buffers for the same 28
  endpoints, most of them away from the short paths.
- Release 2.0 keeps its ``func`` constraints, design file, detailed-routing
  stage and flow settings under ``release_2_0/``, and is built in its own
  tree by ``make r2`` and held to R25's digest.

R31: rehearsal
--------------

R31 ran ``make signoff`` in the working tree at commit a667abf, with the
timer's own post-route hold repair (flow commit db767da), before
``views_r3/`` was committed. Sign-off: ``SIGNOFF FAIL pcc_r3 (not signed off):
29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record``,
the one failure being the missing committed views. Setup at SS +7.9 ps, hold
at FF +11.5 ps. Every own check passed and every planted fault failed its
check, in 85 min 29 s. Its layout was then replaced by R32's, whose hold
repair is the one described above.

R32: the recorded run
---------------------

R32 ran ``make signoff`` on a clean clone of a305923 (build folder linked to
an empty cache folder), 4 threads a job, in 96 min 23 s: the flow to GDS,
views, gate pictures, releases 1.0, 1.1 and 2.0 from their own sources, the
whole sign-off of ``pcc_r3`` with ``--record``, and every own check with its
planted faults. The final DEF has sha256 ef1af33f..., the same as the working
tree's build of the same commit.

Verdict::

    SIGNOFF PASS pcc_r3: 30 passed; not applicable: antenna, levels, faults, record

Sign-off's items, excerpts::

    setup/func/SS    +7.91 ps  u_coder.u_fifo.read_pointer[0] to u_coder.u_fifo.g_bank[0].u_fifo.u_macro/addr_in[5]
    hold/func/FF     +9.53 ps  u_engine.g_lane[1].lane.g_unit[1].unit.entry_copy[22] to ...entry_copy[20]/SI
    hold/func/SS    +21.60 ps  lane 0 unit 1 entry_copy[15] to u_coder.u_buffer.g_buffer[1].palette_register[45]/D
    output_setup/func/SS  +65.9 ps  u_coder.u_fifo.port_last to syn_last
    setup/shift/SS, setup/capture/SS  +5,326.8 ps  rst_n to u_ingress.dropped_count[4]/D
    hold/shift/FF, hold/capture/FF    +9.53 ps  (the same path as in func)
    port_skew/func/SS/clk  13.4 ps (at most 30.3), 0 of 398 port registers over
    ir drop VDD 1.705 %, VSS 1.653 % (at most 3)
    power total 81.67 mW on test=workload at TT (sign-off's own figure, SRAM views as power.macro_mw)
    mutants all 30 of 30, control 19 of 20; survivor 102: candidate_clear inverted (rtl/pcc_scheduler.sv:214)
    frozen pins, pin_order, outline: 0 changes against build/r2 (release 2.0)
    rebuilt 10 of 10 (views_r3/); goals: 47.75 cycles a block (at most 48), die 46,980 um2

The flow's own report of the final stage: 91,484 cells (960 spares), 14,012
um2, utilization 58.1% of the L core (57.8% without spares), RVT 53.4%, LVT
21.5%, SLVT 25.1%; setup +2.8 ps at SS, hold +10.0 ps at FF. Placed: +13.2 ps
at SS, hold +10.1 ps at FF. The RTL synthesizes to 75,094 cells (7.7% SLVT).
The router leaves its 136 markers on the notch edges, as in every release
(``signoff/pending``).

Setup paths by class after routing (``make path-classes-final``; times in ps,
areas in um2, as in R29)::

    class                stage         ends     <0   <-30     worst      area  worst path (start -> end)
    ports                -              560      0      0      18.4     376.5  syn_ready -> u_coder.u_fifo.port_data[1]$_DFF_P_/D
    crossings            -               49      0      0     205.8      23.2  u_regfile.config_transfer[31]$_DFF_P_/QN -> u_config_core.clear_pending$_SDFFE_PP0P_/D
    clock_gate_enables   -              440      0      0      51.2     321.3  u_engine.scheduler.pass_number[5]$_DFFE_PP_/QN -> u_engine.store.g_bank[0].bank.u_macro_gate.u_cell/ENA
    sram_inputs          -             1074      0      0       3.5     521.4  u_coder.u_fifo.read_pointer[0]$_SDFF_PP0_/QN -> u_coder.u_fifo.g_bank[0].u_fifo.u_macro/addr_in[5]
    pixel_buffer_read    -             5277      0      0      98.3    1106.8  u_pixel_buffer.read_bank_select[0]$_DFF_P_/QN -> u_engine.g_lane[0].lane.g_unit[6].unit.operand[23]$_DFF_P_/D
    distance             t to t+1      1536      0      0      10.2    2168.5  u_engine.g_lane[2].lane.g_unit[2].unit.entry_copy[24]$_DFF_P_/QN -> u_engine.g_lane[2].lane.g_unit[2].unit.distance[8]$_DFF_P_/D
    argmin               t+1 to t+2     144      0      0      23.2     603.8  u_engine.g_lane[7].lane.g_unit[7].unit.distance[2]$_DFF_P_/QN -> u_engine.g_lane[7].lane.distant$_DFF_P_/D
    sums_and_counts      t+2 to t+4    1694      0      0      15.4    1215.3  u_engine.g_lane[4].lane.pixel_out[7]$_DFF_P_/QN -> u_engine.g_entry[5].accumulator.sum[8]$_DFF_P_/D
    divider              t+4 to t+8    2304      0      0      10.7    1399.4  u_engine.g_entry[7].accumulator.sum[17]$_DFF_P_/QN -> u_engine.g_entry[7].divider.state[28]$_DFF_P_/D
    palette_broadcast    t+8 to t+9    3837      0      0      62.0     867.2  u_engine.scheduler.copy_chain$_DFFE_PP_/QN -> u_engine.g_lane[0].lane.g_unit[1].unit.entry_copy[13]$_DFF_P_/D
    other                -            17750      0      0      16.3    5544.4  u_coder.u_fifo.write_index[0]$_SDFF_PP0_/QN -> u_coder.coder_admit$_SDFF_PP0_/D

Every class has positive slack. The SRAM inputs have the least: output FIFO
bank 0's address, 2.8 ps in the flow's SRAM report and 7.9 ps in sign-off.

SRAM clocks (``make sram-clock``): at SS the macros are clocked 12 to 111 ps
before the registers that drive their inputs and 34 to 68 ps after those that
take their read data; read setup 229.8 ps or more, input setup 2.8 ps or more
(FIFO bank 0; escape cache 7.9 to 10.9 ps, pixel-buffer bank 1 13.1 ps, every
other macro 19.3 ps or more). At FF the input hold is 18.6 ps or more, and the
clock pins' transition 63.3 ps at SS and 30.8 ps at FF.

Clock trees (``make metrics``, ``func``): ``clk`` mean insertion 358.3 ps,
latest 389.2 ps, skew 43.1 ps at SS; 266.1, 288.0 and 31.5 ps at TT; 214.1,
230.6 and 25.7 ps at FF. ``reg_clk``: 122.5, 88.3 and 69.2 ps mean, skew
11.8, 9.6 and 8.5 ps. No clock pin over its slew limit. 99.6% of flops behind
a clock gate: 39 free-running flops on ``clk`` and 35 on ``reg_clk``.

Power (``make power``, TT unless noted; release 2.0's R25 figure in
brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R25)
     - Release 3.0 (R32)
     - Target
   * - idle, standard cells and SRAM views
     - 2.08 mW
     - 2.37 mW
     - at most 4.5 mW
   * - idle, standard cells
     - 0.79 mW
     - 1.08 mW, 1.9% of full load
     - at most 1.5 mW, at most 15%
   * - partial load, standard cells and SRAM views
     - 12.6 mW
     - 14.2 mW (standard cells 11.32 mW, 20.3% of full load)
     - at most 27 mW, at most 50%
   * - full load, standard cells
     - 48.25 mW
     - 55.81 mW
     - at most 58 mW
   * - full load, standard cells and SRAM views
     - 57.1 mW
     - 65.43 mW
     - at most 80 mW
   * - full load at SS, standard cells (with SRAM views)
     - 41.22 (50.07) mW
     - 49.36 (58.98) mW
     -
   * - full load at FF, standard cells (with SRAM views)
     - 62.66 (71.52) mW
     - 72.44 (82.06) mW
     -
   * - energy a block at full load, standard cells (with SRAM views)
     - 1.536 (1.818) nJ
     - 1.615 (1.893) nJ, +5.1% (+4.2%)
     - at most 10% more
   * - flops behind a clock gate, spares left out
     - 99.6%
     - 99.6% (74 free-running)
     - at least 98%
   * - SRAM clock pins toggling at idle
     - 0
     - 0 of 10
     - 0

The energy a block is the full-load power times 47.75 cycles of the bench's
clock (666.7 ps for release 2.0, 606 ps for release 3.0). The ``clk`` tree at
full load draws 20.81 mW at TT: 6.51 mW in 715 buffers, 3.38 mW in 439 clock
gates, 10.92 mW at the clock pins of 16,433 flops, with 7.96 mW more at the
ten SRAM clock pins in the SRAM views; ``reg_clk``'s tree 0.03 mW. The idle
floor of 1.08 mW of standard cells is 0.44 mW of leakage (25.1% SLVT, against
14.0% in release 2.0), 0.55 mW in the tree up to the engine gate and the
ingress's gates, gates included, and 0.09 mW at the 74 free-running flops;
the SRAM views add 1.29 mW of leakage. The free-running flops are release
2.0's 74, by block: ingress 26, configuration core 5, its request
synchronizer 2, the core reset synchronizer 2, the engine gate's hold count 4
(top), register file 9, ``DROPPED`` synchronizer 16, ``STATUS`` synchronizer
8, register reset synchronizer 2.

Own checks (all passed; each planted fault failed its check):

- floorplan and routed layout, with their faults; notch in the GDS (planted M4
  shape fails); scan shift 17 of 17 chains (broken chain 5 fails);
  equivalence of the final netlist: EQUIVALENT (exit 0), the planted fault
  NOT-EQUIVALENT (exit 1); four-state with its two faults; bench at four
  lanes 12 of 12; metrics with its fault; power with its seven faults; view
  faults; the mutant proof and its fault; pin table unchanged.
- ``idle-activity``: all 10 SRAM clock pins held still in the idle window;
  the SRAM gate tied open fails (3,888 pulses in 0 access cycles).
- ``bench-plants``: 4 caught, ``no_hold`` a listed miss.
- ``lef-footprint``: outline, pins, pin order and pin shapes equal release
  2.0's (436 pins); the moved pin shape fails.
- The three digests: ``base`` (457fa9df...), ``eco1`` (21f081b0...) and
  ``r2`` (a7108b02...), each release rebuilt in its own tree.

R33: the release bars
---------------------

R33 ran ``signoff run signoff/pcc_r3.toml --release`` in R32's clone, on its
layout and with the record that R32 wrote to ``runs/signoff.csv``, 4 threads,
its own output folder, in 48 min 53 s::

    SIGNOFF PASS pcc_r3: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's main figures with R32's and passed.
Nothing needed fixing.

R34: DRC draws on the final layout
----------------------------------

Sign-off's DRC deck checks 102 of the die's 506 windows (a grid of 23 x 22,
9.650 x 9.622 um) a run. R34 ran the ``drc`` check alone on R32's final
layout (DEF sha256 ef1af33f..., copied with its GDS into a folder of its own)
with seeds 301 to 312, two at a time at 4 threads each, each with its own
output folder (15 to 19 minutes each), beside R32, R33 and R35. Every draw
passed. ``make drc-windows`` located the windows of each run from the cuts in
its clips and left out five clips that could lie in either of two free
windows (one each in seeds 302, 304, 307, 308 and 312). With R32's and R33's
own draws, which drew the same windows, 314 of the 506 windows were drawn over
the 14 runs. Of the 192 never drawn, 77 lie wholly in the notch, outside the
macro, and these 115 in the L are unchecked (column,row from the die's
origin)::

    0,0 0,1 0,9 0,12 0,13 0,15 0,16 0,17 0,18 0,19 0,20 0,21 1,8 1,9 1,13 1,14
    1,15 1,16 1,17 1,18 1,19 1,21 2,1 2,3 2,8 2,9 2,10 2,18 2,21 3,0 3,1 3,2 3,3
    3,4 3,8 3,10 3,13 3,15 3,16 3,17 3,18 3,19 3,20 4,0 4,2 4,3 4,4 4,5 4,6 4,7
    4,8 4,9 4,10 4,14 4,15 4,16 4,18 4,20 5,2 5,21 6,21 7,8 7,21 8,20 8,21 9,18
    9,20 9,21 10,7 10,19 10,20 10,21 11,18 11,19 11,20 11,21 12,18 12,19 12,20
    12,21 13,4 13,21 14,13 14,14 14,16 14,17 14,19 14,21 15,13 15,15 15,16 15,17
    15,18 15,19 15,20 15,21 18,0 18,1 19,0 19,1 19,2 20,0 20,1 20,2 20,3 21,0
    21,2 21,3 21,7 22,0 22,1 22,2 22,3 22,4 22,8

R35: release 2.0 judged on its own build
----------------------------------------

R35 ran ``signoff run signoff/pcc_r2.toml`` (the work of ``make signoff-r2``)
on release 2.0 rebuilt by ``make r2`` in its own tree at commit f50fa21, with
its views from ``make r2-views``, 4 threads, its own output folder, in 44 min
21 s::

    SIGNOFF PASS pcc_r2: 31 passed; not applicable: antenna, levels, faults

The rebuilt layout's final DEF is R25's (sha256 a7108b02...), and the views
rebuilt in the tree equal ``views_r2/`` byte for byte (``rebuilt`` 10 of 10),
once the tree builds under release 2.0's own folder name (commit f50fa21; at
first the folder's name in the views' header lines differed and ``rebuilt``
failed 8 of 10). Setup +16.9 ps at SS and hold +4.2 ps at FF, as in R25;
``frozen`` against release 1.1's layout, 0 changes to pins, pin order and
outline; the record check against R25's rows passed.
