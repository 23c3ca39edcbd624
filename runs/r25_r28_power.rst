R25 to R28: release 2.0, power recovery
=======================================

Release 2.0 gates each SRAM clock, each SRAM read register and the engine's
trunk, with release 1.1's function, register map, outline, pins and pin
order. The clocking is specified in *Lovell-PCC interface*, section Clocks at
idle, and the plan's findings PR-1 to PR-5 are in the design review, section
Release 2.0 review.

RTL and bench
-------------

Each SRAM wrapper clocks its macro through ``u_macro_gate``, enabled by the
macro's own ``ce_in`` (its access enable), and its read register through
``u_output_gate``, enabled by the read issued the cycle before. Every access
enable is formed from registers through two or three gates (the scheduler's
request register for the pixel-buffer read, the ingress's beat registers and
the skid's ``pending_valid`` for its write, the FIFO's pointers, the cache's
lookup and sweep state), so no registered superset was needed. The pixel
buffer's read data is taken at the macro's pins by the gated read register
and has 290 ps or more of setup slack at SS. The ``DROPPED`` counter has its
own gate, opened by a count step or the core reset. ``u_engine_gate`` in the
top stops the pixel buffer, the engine and the coder; its enable and its hold
count are on ``clk``.

The bench's runs cover the new clocking as follows: ``idle`` and ``partial``
wake the block from idle and let it wind down between blocks, ``dropped`` and
``reset_core`` assert ``rst_n`` alone after traffic has drained, ``config``
writes the configuration, a cache clear among it, at idle and in mid-traffic,
and ``cache`` clears and sweeps the color cache between blocks.

The locked bench passes unchanged at eight lanes and at four (95.32 cycles a
block at four). Sign-off's bench, coverage (99.86% of lines, 99.56% of
branches) and mutants (30 of 30, and 19 of 20 in control logic) pass on the
changed RTL. The one survivor is number 102 of this draw, the scheduler's
candidate-clear inversion, which ``make proof-mutant105`` proves to change no
output of the scheduler; it touches no gating. ``make bench-plants`` planted
five faults of the gating:

.. list-table::
   :header-rows: 1

   * - Plant
     - Change
     - Bench
   * - ``no_reset_term``
     - engine gate without the core reset
     - fails ``reset_core`` and ``dropped``
   * - ``no_beat_term``
     - ``ingress_empty`` without ``beat_valid``
     - fails 11 of 12 runs
   * - ``dropped_no_reset``
     - ``DROPPED`` gate opened only by a count step
     - fails ``dropped``
   * - ``sram_write_only``
     - a pixel-buffer SRAM clocked only when written
     - fails all 12 runs
   * - ``no_hold``
     - engine gate without its eight-cycle hold
     - passes every run: a listed miss

The hold count lets the units' own gate enables (``coder_enable`` and the
like) settle to their idle values before the trunk stops. The bench cannot
see whether they do, since the coder's idle register is itself a term of the
enable and covers the last word. The plant is listed as a weakness of the
bench for its next release.

R25: the recorded run
---------------------

``make signoff`` on a clean clone of 3c94ce8, with ``build/`` linked to an
empty cache folder, took 64 minutes 39 seconds. It synthesized and laid out
release 2.0, built release 1.0 and release 1.1 in their own source trees with
both digests passing, wrote the views and pictures, and ran the whole
sign-off with ``--record``::

    PASS base: build/base/9_final.def is release 1.0's final DEF (sha256 457fa9df33a29ec9)
    PASS eco1: build/eco1/9_final.def is release 1.1's final DEF (sha256 21f081b0912ad144)
    PASS  frozen       3 of 3 items passed, 284 s
    PASS  slack        54 of 54 items passed, 946 s
    PASS  clocks       24 of 24 items passed, 2488 s
    PASS  drc          3 of 3 items passed, 2803 s
    PASS  mutants      2 of 2 items passed, 2920 s
    SIGNOFF PASS pcc_r2: 30 passed; not applicable: antenna, levels, faults, record

The final DEF has sha256 a7108b02..., the same as in the working tree and in
the CI trial on a clean clone. The target then ran only the six checks that
release 2.0 added (idle activity and its fault, the bench plants, the SRAM
clock report, the footprint and its fault), all with the expected results:
``mk/r2.mk`` took the list of the layout's other own checks before the
Makefile had set it. Commit 56b0ba5 expands the list when it is used, and
R27 repeats the whole run with every check.

.. list-table:: Sign-off figures, R25 against R23 (release 1.1)
   :header-rows: 1

   * - Figure
     - R23
     - R25
   * - setup slack, ``func`` at SS
     - +16.6 ps
     - +16.9 ps
   * - hold slack, ``func`` at FF
     - +7.9 ps
     - +4.2 ps
   * - setup slack, ``shift`` and ``capture`` at SS
     - +1,569 ps
     - +1,545 ps
   * - cells placed
     - 91,567
     - 87,517
   * - cell area
     - 14,130 um2
     - 13,758 um2
   * - synthesized cells
     - 75,139
     - 73,488
   * - static IR drop, worst rail
     - 2.82%
     - 1.79%
   * - sign-off's power at full load, SRAMs at the specification's figures
     - 110.5 mW
     - 73.9 mW
   * - wire length
     - 664,016 um
     - 651,801 um

Power
-----

``make power`` on the final netlist (the same in R25 and the working tree, so
the same figures), TT unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R19, R23)
     - Release 2.0
     - Target
   * - idle, standard cells and SRAM views
     - 44.527 mW
     - 2.079 mW
     - at most 4.5 mW
   * - idle, standard cells
     - 2.890 mW
     - 0.790 mW
     - at most 1.5 mW
   * - partial load, standard cells and SRAM views
     - 54.052 mW
     - 12.613 mW
     - at most 27 mW
   * - full load, standard cells and SRAM views
     - 93.848 mW
     - 57.110 mW
     - at most 80 mW
   * - full load, standard cells
     - 51.877 mW
     - 48.253 mW
     - at most 51.88 mW
   * - full load at SS / FF, standard cells
     - 43.744 / 67.467 mW
     - 41.219 / 62.659 mW
     -
   * - ``clk`` tree at full load
     - 21.463 mW
     - 18.533 mW
     -
   * - SRAM clock pins at full load (views)
     - 40.348 mW
     - 7.230 mW
     -
   * - flops behind a clock gate
     - 95.8%
     - 99.6%
     - at least 98%
   * - SRAM clock pins toggling at idle
     - 10
     - 0
     - 0

Idle is 1.6% and partial load 20.5% of full load on the standard cells. The
idle floor of 0.790 mW is 0.263 mW of leakage, 0.442 mW in the 76 cells of the
tree up to the engine gate and the ingress's gates, and 0.085 mW at the 74
free-running flops. ``make idle-activity`` holds the ten SRAM clock pins at 0
toggles in the idle window, counts each SRAM's clock pulses against its
access cycles in the partial window (for example 540 pulses in 540 access
cycles on each pixel-buffer bank), and lists the free-running flops: 26 in the
ingress, 5 in the configuration core, 4 in the ``clk`` synchronizers, 4 in the
engine gate's hold count, 9 in the register file and 26 in the ``reg_clk``
synchronizers. Its fault target ties the first escape-cache gate's enable
high; the check then fails with 3,888 pulses in 0 access cycles.

SRAM clocks
-----------

``make sram-clock``, one session a corner, on the final layout (times in ps;
launch and capture are the macro's arrival less the mean arrival at the
registers that drive its inputs and at those that take its read data):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arrival
     - Transition
     - Launch
     - Capture
     - Read setup
     - Input setup
     - Input hold
   * - SS
     - 342.5 to 377.9
     - 62.1 to 62.9
     - -95.2 to -5.9
     - +30.8 to +71.3
     - 284.1 or more
     - 16.7 or more
     - 93.2 or more
   * - FF
     - 196.9 to 216.5
     - 29.9 to 30.5
     - -48.7 to -6.6
     - +13.7 to +37.3
     - 340.1 or more
     - 285.5 or more
     - 12.2 or more

The gate's own delay with its wire is 60 to 68 ps at SS. Sign-off's
``clocks`` check, which bounds the clock pins' transition at TT, passes.

The first layout of release 2.0 placed its pins anew, 327 of 434 away from
release 1.1's. The floorplan now takes each pin's layer and shape from release
1.1's committed abstract, writing the shapes into the database, since
``place_pin`` widened the 0.069 um shapes by one grid unit. The final DEF's
pins then equal R23's but for the placement status of the notch pins, and
``frozen`` passes.

R26: the release bars
---------------------

``signoff run signoff/pcc_r2.toml --release`` in R25's clone, with the record
that R25 wrote (committed in 43b891d), took 50 minutes 38 seconds. Nothing
needed fixing::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 285 s
    PASS  drc          3 of 3 items passed, 2931 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pcc_r2: 31 passed; not applicable: antenna, levels, faults

R27: the recorded run with every own check
------------------------------------------

``make signoff`` on a clean clone of d955037, which holds the fix of the list
of own checks, took 92 minutes 3 seconds. The layout came out as R25's (final
DEF sha256 a7108b02...), the sign-off verdict was R25's, and the record it
wrote equals R25's, so ``runs/signoff.csv`` is unchanged::

    PASS base: build/base/9_final.def is release 1.0's final DEF (sha256 457fa9df33a29ec9)
    PASS eco1: build/eco1/9_final.def is release 1.1's final DEF (sha256 21f081b0912ad144)
    SIGNOFF PASS pcc_r2: 30 passed; not applicable: antenna, levels, faults, record
    check_route: PASS hold/fast: worst hold slack 3.7 ps at fast
    Verdict: EQUIVALENT (exit 0) ... (equiv); NOT-EQUIVALENT (exit 1) (equiv-fault)
    PASS fourstate: no control output unknown after each reset
    PASS utilization: 57.5% of the L core (target 57%, within 3 points)
    PASS clock-gating: 99.6% (at least 90%)
    proof mutant105: PASS (equivalent as expected, 3 s)
    PASS idle-activity: all 10 SRAM clock pins held still in the idle window
    PASS idle-activity-fault: the always-enabled gate of sram u_coder.u_escape.g_bank[0].u_cache.u_macro failed the check
    PASS lef-footprint: outline, pins, pin order and pin shapes equal (436 pins, size 221.94 x 211.68 um, outline of 6 points)
    exit 0 after 5523 s

Every own check passed, and each planted fault failed its check: the
floorplan's and the routed layout's faults, the notch shape, the broken scan
chain, the equivalence fault, the four-state faults, the metrics fault, the
seven power faults, the view faults, the mutant proof's fault, the four caught
bench plants (``no_hold`` passing as listed), the SRAM gate tied open and the
moved pin shape. The pin table came out unchanged.

R28: DRC draws on the final layout
----------------------------------

Sign-off's DRC deck checks 102 of the die's 506 windows (a grid of 23 x 22,
9.650 x 9.622 um) a run. R28 ran the ``drc`` check alone on the final layout
(the DEF of R25 and R27, sha256 a7108b02...) with seeds 201 to 215 and 217,
two at a time at 4 threads each, each with its own output folder (15 to 19
minutes each), beside the closure runs. Every draw passed. ``make
drc-windows`` locates the windows that each run drew from the cuts in its
clips, and does not count a clip that could lie in two free windows (six
clips over five runs). Over the 16 draws and R25's own, 322 of the 506
windows were drawn. Of the 184 never drawn, 76 lie wholly in the notch,
outside the macro, and these 108 in the L are unchecked (column,row from the
die's origin):

0,0 0,5 0,7 0,8 0,12 0,14 0,15 0,16 0,17 0,18 0,20 0,21 1,13 1,14 1,15
1,16 1,17 1,18 1,19 1,20 1,21 2,0 2,1 2,3 2,5 2,7 2,8 2,10 2,19 2,20 2,21
3,0 3,2 3,3 3,4 3,7 3,8 3,10 3,16 3,17 3,18 3,19 4,0 4,1 4,2 4,3 4,4 4,5
4,8 4,9 4,14 4,15 4,17 4,20 4,21 6,21 7,21 8,21 9,17 9,18 9,19 9,20 9,21
10,20 11,18 11,19 11,20 11,21 12,18 12,20 12,21 13,20 14,7 14,13 14,14
14,15 14,16 14,17 14,20 14,21 15,11 15,12 15,13 15,14 15,15 15,16 15,17
15,18 15,19 15,20 15,21 16,0 18,1 19,0 19,1 19,2 20,1 20,2 21,0 21,7 22,0
22,1 22,2 22,3 22,5 22,6 22,7 22,8
