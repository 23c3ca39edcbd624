R55 to R61: release 6.0, the area recovery
==========================================

Release 6.0 (level ``pcc_a6``) is release 2.0's block in a smaller L at 1.5
GHz. The define ``PCC_AREA_RECOVERY`` in ``design_a6.json`` selects the RTL
changes, and the level's own constraints, layout settings and synthesis effort
select the rest, so the design files of releases 2.0 to 5.0 build the same
netlists as before. Their synthesis netlists were checked byte for byte after
the RTL change (``build/r2``, ``build/pcc``, ``build/l4`` and ``build/m5``
against a new synthesis), and release 3.0's whole flow gave R32's final DEF
again after the flow scripts changed. ``make a6`` builds the level in
``build/a6``.

Where the area is
-----------------

``make area-breakdown-r2`` and ``make a6-area-breakdown`` count each netlist
with ``scripts/area_breakdown.py`` from the kit's LEF sizes. Taps and fillers
are left out. Release 2.0's figures are R25's netlists, and the level's are
the second pass (R57), whose synthesis is the first pass's too.

.. list-table:: Standard cells by class, cells / um2
   :header-rows: 1

   * - Class
     - Release 2.0, synthesis
     - Release 2.0, final
     - ``pcc_a6``, synthesis
     - ``pcc_a6``, final (R56)
     - ``pcc_a6``, final (R57)
   * - Scan flops
     - 0 / 0
     - 16,605 / 6,075.1
     - 0 / 0
     - 13,309 / 4,933.9
     - 13,309 / 4,935.2
   * - Other flops
     - 16,571 / 4,837.5
     - 30 / 8.9
     - 13,275 / 3,878.9
     - 30 / 8.9
     - 30 / 8.8
   * - Logic
     - 41,805 / 5,432.8
     - 42,718 / 5,542.1
     - 43,876 / 5,593.8
     - 44,698 / 5,703.3
     - 44,644 / 5,693.1
   * - Buffers
     - 81 / 11.7
     - 10,752 / 1,023.0
     - 145 / 18.0
     - 8,178 / 790.1
     - 7,650 / 742.7
   * - Inverters
     - 14,589 / 650.0
     - 16,906 / 840.0
     - 13,701 / 620.7
     - 15,037 / 725.5
     - 15,051 / 729.1
   * - Clock gates
     - 442 / 116.0
     - 506 / 268.6
     - 330 / 86.6
     - 394 / 180.7
     - 394 / 182.8
   * - All
     - 73,488 / 11,048.1
     - 87,517 / 13,757.7
     - 71,327 / 10,198.0
     - 81,646 / 12,342.4
     - 81,078 / 12,291.7

.. list-table:: Final netlists by unit, cells / um2 (units of unnamed cells by the registers they feed)
   :header-rows: 1

   * - Unit
     - Release 2.0
     - R57
     - Change, um2
   * - Distance units
     - 21,538 / 3,641.3
     - 19,268 / 2,465.1
     - -1,176.1
   * - Lanes, less their distance units
     - 6,931 / 1,107.1
     - 7,284 / 1,197.6
     - +90.5
   * - Accumulators
     - 7,097 / 1,097.8
     - 7,432 / 1,114.4
     - +16.5
   * - Hold and repair buffers
     - 12,063 / 1,031.3
     - 7,432 / 622.5
     - -408.8
   * - Dividers
     - 7,090 / 991.8
     - 7,184 / 991.8
     - -0.0
   * - Result buffer
     - 4,512 / 990.7
     - 4,571 / 994.2
     - +3.6
   * - Seeder
     - 3,928 / 539.7
     - 3,764 / 533.7
     - -6.0
   * - Ingress
     - 1,720 / 479.9
     - 1,705 / 477.7
     - -2.2
   * - Predictor
     - 2,387 / 467.4
     - 2,403 / 469.2
     - +1.7
   * - Pixel buffer
     - 2,275 / 464.5
     - 2,073 / 456.7
     - -7.8
   * - Escape coder
     - 2,059 / 406.6
     - 2,093 / 410.8
     - +4.3
   * - Palette mapper
     - 2,326 / 333.5
     - 2,276 / 333.3
     - -0.2
   * - Output FIFO
     - 1,994 / 321.7
     - 1,927 / 317.9
     - -3.8
   * - Central palette
     - 1,399 / 288.5
     - 1,378 / 287.1
     - -1.3
   * - Above-row store
     - 1,528 / 276.2
     - 1,544 / 275.4
     - -0.8
   * - Run coder
     - 1,787 / 264.1
     - 1,762 / 264.1
     - +0.0
   * - Scheduler
     - 763 / 154.0
     - 764 / 152.8
     - -1.2
   * - Chunk sequencer
     - 1,039 / 147.1
     - 1,037 / 150.3
     - +3.2
   * - Clock tree
     - 762 / 130.9
     - 885 / 150.6
     - +19.6
   * - Escape emitter
     - 822 / 126.6
     - 783 / 127.1
     - +0.5
   * - Escape selector
     - 534 / 121.6
     - 590 / 127.7
     - +6.1
   * - Packer
     - 894 / 111.5
     - 865 / 110.9
     - -0.6
   * - Spare cells
     - 960 / 110.1
     - 960 / 110.1
     - +0.0
   * - Register file
     - 423 / 75.4
     - 417 / 74.8
     - -0.6

The script counts the 85 clock inverters of release 2.0 as inverters, which
the plan's count put under logic, and shows the 30 unscanned synchronizer
flops apart.

.. list-table:: Cells the layout added, by cause, cells / um2
   :header-rows: 1

   * - Cause
     - Release 2.0
     - R56
     - R57
   * - Hold buffers on scan links
     - 2,634 / 204.1
     - 263 / 20.8
     - 271 / 21.5
   * - Hold buffers at SRAM inputs
     - 1,308 / 108.6
     - 1,224 / 100.4
     - 1,216 / 98.5
   * - Hold buffers on functional paths
     - 2,969 / 260.7
     - 3,740 / 329.6
     - 3,128 / 275.5
   * - Timing repair buffers and inverters
     - 4,952 / 435.4
     - 1,487 / 95.6
     - 1,596 / 106.4
   * - Rebuilt logic of timing repair
     - 932 / 99.3
     - 804 / 83.6
     - 649 / 68.3
   * - Electrical repair buffers
     - 185 / 21.3
     - 1,228 / 124.1
     - 1,201 / 118.9
   * - Port buffers
     - 411 / 33.2
     - 411 / 32.3
     - 411 / 31.0
   * - Clock tree buffers
     - 762 / 130.9
     - 810 / 138.9
     - 885 / 150.6
   * - Spare cells
     - 960 / 110.1
     - 960 / 110.1
     - 960 / 110.1

Release 2.0's hold split follows each buffer chain to its end pins, which
gives 2,634 / 1,308 / 2,969 and 15 chains that end at two kinds, against the
plan's 2,628 / 1,233 / 3,065. The functional hold buffers went up in R56,
once the placer kept none of its own buffers and hold waited for the tree,
and came back near release 2.0's count in R57. Of the flop-output
inverters, 7,365 stand in R57 (release 2.0: 9,243), 2,426 of them their flop's
only load beside the scan link.

The lanes against release 2.0
-----------------------------

Only the lanes change, so the proof takes one group of four lanes, the first
keeping its copies and the others reading them, against four of release 2.0's
lanes fed the same inputs (``make proof-a6-lanes``, ``tests/formal``). Flags
in the miter track which registers have been loaded since the start, and each
output that the engine reads (``nearest``, ``distant``, ``pixel_out``,
``index``, ``changed`` and ``palette_copy`` of every lane) is compared once
everything behind it has been loaded. Each unit's distance logic is cut to a
free value, equal in both groups where operand and copy are equal, and a task
of its own proves that logic the same function in both releases.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
   * - base case
     - ABC ``bmc3``, 8 steps (4 cycles)
     - no output asserted in 8 frames, 145 s
   * - induction
     - SymbiYosys with Yices, depth 8
     - temporal induction successful, 46 s
   * - distance function
     - SymbiYosys with Yices, 1 step
     - pass, 20 s
   * - scheduler's enable rule
     - ABC ``pdr`` on the scheduler's RTL
     - proved, under a second

The assumptions are that the lanes' inputs change once a cycle, that
``scan_en`` is 0, that every lane of the group takes the same enables, palette
and copy enable (the engine's wiring, copied into the group's wrapper), and
that a distance enable of entry e is high only where the operand enable of e
and ``input_valid`` were both high the cycle before. The last is proved on the
scheduler's RTL from reset with its other inputs free. The stronger relations
"operand enable only with ``input_valid``" and "distance enable equals the
operand enable a cycle before" fail in the cycle after a core reset in
mid-operation, since the operand enables have no reset, so the proof uses the
one-way rule alone.

Five planted faults each give a counterexample (``make
proof-a6-lanes-fault``, 133 s): the isolation opened by the unregistered
enable, a sharing lane reading the next entry's copy, ties given to the higher
entry, a first beat's distance enables taken from the waiting chain's palette,
and the distance adder without component 0's carry. Six mutants of the
changed logic ran through the locked bench with the define (``make
a6-plants``). Five fail it: the isolation opened by the next entry's enable
(10 of 12 runs), the unregistered enable, the copy owners inverted, the
copies read from the lane above, and a sharing lane reading the next entry.
The isolation held open passes it, since the distance registers load only for
the pass's entries, and is listed as a miss: ``make proof-a6-open-isolation``
proves it leaves the lanes' outputs as they are (188 s), and ``make
a6-operand-toggles-fault`` fails on it, since the unused units then toggle.

The engine's wiring of the groups is outside the proof, so its two mutants are
covered by the bench alone. The scheduler's plant above (a first beat's
distance enables from the waiting chain's palette) passes the locked bench.
It may be harmless where a chain's valid flags never change between its first
beat's waiting and arrive stages, which was not checked.

R55: the levers, one at a time
------------------------------

Every lever was judged by a full run to global route with the others held
(4 threads, ``build/a6*`` folders of their own), reading the flow's report of
the stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Area at global route
     - Setup / hold
     - SLVT
   * - P1
     - operand isolation and palette copies shared by lane pairs, the smaller
       L, chains restitched after the tree, hold after the tree
     - 12,673.1
     - +0.4 / +10.0
     - 15.5%
   * - T2
     - the placer keeps none of its own buffers
     - 12,643.8
     - +6.7 / +10.2
     - 16.8%
   * - T3
     - copies shared by groups of four lanes
     - 12,467.3
     - +7.9 / +10.0
     - 18.0%
   * - T4
     - synthesis at high effort (the first full pass, R56)
     - 12,342.1
     - +0.6 / +10.0
     - 19.0%
   * - T5
     - slack beyond the target spent on area and leakage
     - 12,290.9
     - +8.7 / +10.0
     - 16.9%
   * - T6
     - threshold recovery after routing (the second pass, R57)
     - 12,290.9 (12,291.7 routed)
     - +5.3 / +10.2 routed
     - 7.8% routed

At P1 the scan-link hold buffers fell from release 2.0's 2,634 to 254. T3
synthesized to 120 um2 less than T2 and T4 to 118 um2 less than T3 (release
2.0's clock and constraints). The locked bench passed all 12 runs with the
define at every step, with 47.75 cycles a block.

Two levers of the plan were tried and not taken:

- ``repair_timing -recover_power`` on the placed layout (setup margin 0 and
  5 ps, 50% and 100% of paths) and on the global routes took every step
  back: ``RSZ-9930 The repair is taken back ... it saved no area, or it cost
  slack``.
- The flop-output inverters: synthesis without the same-polarity rule gave
  the same netlist, 10,436.3 um2 with 8,121 inverters on flop outputs,
  because the register policy that sign-off's ``rtl`` check needs already
  keeps each register in its own polarity (AR-5).

The trial by unit (``make synth-units-r2 synth-units-a6``, the modules kept)
puts all of the saving in the lanes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0, cells / um2
     - ``pcc_a6``, cells / um2
     - Change, um2
   * - Lanes
     - 30,232 / 4,279.8
     - 25,992 / 3,310.4
     - -969.4
   * - Coder
     - 17,681 / 2,774.2
     - 17,353 / 2,761.3
     - -12.9
   * - Accumulators and dividers
     - 13,507 / 1,923.2
     - 14,189 / 1,944.4
     - +21.2
   * - Seeder
     - 3,896 / 513.2
     - 3,718 / 503.7
     - -9.5
   * - Rest
     - 9,985 / 1,678.5
     - 10,075 / 1,677.7
     - -0.8
   * - All
     - 75,301 / 11,168.9
     - 71,327 / 10,197.5
     - -971.4

Flat, the level synthesizes to 71,327 cells and 10,198.0 um2 (release 2.0:
73,488 and 11,048.1), 13,275 flops (16,571), 13,701 inverters (14,589) and
6.9% SLVT (5.6%).

R56: the first full pass
------------------------

Commit 57fc6d0 in ``build/a6``: 12,342.4 um2, 81,646 cells, setup +0.5 ps
and hold +8.1 ps in the flow's report, 136 router markers at the notch as in
every L. Placed, every path class is positive at SS with scan flops, gates,
OCV and uncertainty (``make a6-path-classes``):

::

    class                stage         ends     <0   <-30     worst      area
    ports                -              560      0      0      48.0     271.8
    sram_inputs          -             1074      0      0      81.6     191.8
    distance             t to t+1      1534      0      0      16.3    2219.8
    argmin               t+1 to t+2     144      0      0      25.7     578.4
    divider              t+4 to t+8    2302      0      0      18.4    1303.2
    palette_broadcast    t+8 to t+9     959      0      0      95.2     262.3
    other                -            17878      0      0      24.5    5359.1

A whole ``signoff run`` on it took 42 minutes: ``SIGNOFF FAIL pcc_a6 (not
signed off): 29 passed; failed: record; not applicable: antenna, rebuilt,
levels, faults``, with setup +10.2 ps and hold +10.0 ps. ``frozen`` passed 2 of
2 against release 2.0's final DEF. Its power at TT missed the idle bar: 0.885
mW of standard cells against 0.806 mW (leakage 0.305 mW at 19.0% SLVT, the
tree up to the gates 0.497 mW).

R57: the second pass
--------------------

Commit 41bf891, the first pass with T5 and T6. The layout tool spends slack
beyond the target on area and leakage, and after routing 7,322 cells go from
SLVT to LVT in five rounds (60, 40, 30, 20 and 15 ps), every round's cells
that take the worst slack under 5 ps going back. Built in ``build/a6_p2`` and
again in ``build/a6``, both final DEFs are sha256 08763fad..., the digest in
``release_6_0/final_def.sha256``.

12,291.7 um2 of standard cells, 10.7% under release 2.0's 13,757.7 um2, 81,078
cells, utilization 56.5%, SLVT 7.8%, 3 global-route edges over the adjusted
capacity (all with free tracks), 136 router markers at the notch. A whole
``signoff run`` on it took 42 minutes: 29 passed, only ``record`` failing,
setup +7.5 ps at SS and hold +10.1 ps at FF in every mode, IR drop 1.39% on
``VDD`` and 2.34% on ``VSS``, mutants 100% and control mutants 95%. The VSS
worst point is at (16.98, 111.24) um, a rail end at the top of the upper
pixel-buffer bank beside the ingress column:

.. image:: drop_map_a6.png
   :alt: Static drop of the area recovery, VDD and VSS, each titled with its
         run, net and worst drop, the VSS worst point at a rail end above the
         upper pixel-buffer bank

The congestion map of the global route over the narrower top arm (40 to
140.4 um, 105.84 to 211.68 um, ``make a6-congestion-map``) shows the seeder's
field between the above-row store's channel and the color cache no fuller
than the lanes' field:

.. image:: congestion_a6.png
   :alt: Routing congestion of the top arm: the above-row banks, the seeder's
         field, the four color-cache banks and the output FIFO banks

R58: own checks and power on the second pass
--------------------------------------------

Each own check of the level ran on ``build/a6`` with its planted faults and
passed. Power at TT, from the bench's runs on the routed netlist, against
release 2.0 under the same rules (R53):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells, release 2.0 / 6.0
     - With the SRAM views, release 2.0 / 6.0
     - Bar
   * - idle
     - 0.790 / 0.724 mW
     - 2.079 / 2.013 mW
     - 0.806 mW and 15% of full / 2.12 mW
   * - partial
     - 9.879 / 8.772 mW
     - 12.613 / 11.502 mW
     - 10.08 mW and 50% of full / 12.85 mW
   * - full
     - 48.253 / 41.674 mW
     - 57.110 / 50.492 mW
     - 49.2 mW / 58.2 mW

Full load at SS is 35.39 mW and at FF 54.28 mW of standard cells, 1.327 nJ a
block at TT (release 2.0: 1.536 nJ). Leakage is 0.175 mW against R53's 0.263
mW, at 7.8% SLVT against 14.0%. Idle is 1.7% and partial load 21.0% of full.
13,201 of 13,275 flops (99.4%) are behind a clock gate, and the 74 others are
listed by block. No SRAM clock pin toggles at idle. At partial load the 32
distance units of unused entries hold their operands (0 toggles over 3,888
cycles), where the used ones toggle 0.031 a bit a cycle against release 2.0's
0.029 (``make a6-operand-toggles``).

SRAM input setup at SS is at least +10.5 ps (color-cache bank 1) and input
hold at FF at least +19.6 ps (pixel-buffer bank 1), ``make a6-sram-clock``.
The setup paths by class keep positive slack placed and routed (``make
a6-path-classes``, ``a6-path-classes-final``): placed, the distance class
+14.1 ps over 2,223.1 um2 and the divider +10.4 ps; routed in the flow's
extraction, ports +7.2, clock-gate enables +12.2, SRAM inputs +11.8,
distance +7.6, argmin +11.1, sums and counts +7.7 and the divider +6.1 ps.

R59: the recorded run
---------------------

``make signoff`` on a clean clone of a3dd497 in ``/work/rec_a6``, with an empty
build folder and an empty HOME, took 118 minutes 46 seconds. It built releases
1.0 to 5.0 and held each final DEF to its digest, built the level to GDS with
its views, ran the whole sign-off of ``pcc_a6`` with ``--record`` and then
every own check of the level:

::

    SIGNOFF PASS pcc_a6: 30 passed; not applicable: antenna, levels, faults, record
    PASS r5: build/m5/9_final.def is release 5.0's final DEF (sha256 d32fd5ec0d8f2110)
    PASS r6: build/a6/9_final.def is release 6.0's final DEF (sha256 08763fad1a6f772e)
    signoff-a6: PASS the sign-off of pcc_a6 and every own check

The final DEF equals R57's (sha256 08763fad...), so R57 and R58's figures are
this run's: setup +7.5 ps at SS and hold +10.1 ps at FF in every mode,
12,291.7 um2 of standard cells, 44,580 um2 of die, ``frozen`` and ``rebuilt``
passing. ``runs/signoff.csv`` holds its ``pcc_a6`` rows. The commit holds
neither the lanes' plants nor their proofs, which came in 93d4baf: on that
commit ``make a6-plants proof-a6-lanes proof-a6-lanes-fault
proof-a6-open-isolation`` passed in ``build/`` (40 s, 214 s, 134 s and 189 s),
and ``make signoff`` from then on runs them among the own checks.

R60: the release bars
---------------------

``signoff run signoff/pcc_a6.toml --release`` on R59's layout and record, in
the same clone, took 42 minutes:

::

    PASS  mutants      2 of 2 items passed, 2531 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pcc_a6: 31 passed; not applicable: antenna, levels, faults

Mutants: 30 of 30 caught, and 19 of 20 in control logic. The survivor is
number 102 of this draw, the scheduler's candidate-clear inversion, which
``make proof-mutant105`` proves harmless.

R61: DRC draws
--------------

Sign-off's deck checks 97 of the smaller die's 484 windows a run (22 x 22,
9.573 x 9.622 um), 76 of them wholly in the notch. The ``drc`` check ran alone
on R57's final DEF with seeds 601 to 614, two at a time at 3 threads each,
each with its own output folder, about 20 minutes each. Every draw passed with
no failing rule. With R59's own draw that makes 15 draws, which ``make
a6-drc-windows`` located. Six clips were not counted: five on the line between
two windows of the notch's edge, and one whose only candidate another clip of
its run held.

Over the 15 draws 295 of the L's 408 windows were drawn (72.3%), short of the
90% asked for. The 113 never drawn are, by column,row from the die's origin:

- 73 at least half over an SRAM with its halo, where the deck sees only the
  supply straps above the black boxes: 0,13 to 0,15 0,18 to 0,21 1,13 to
  1,21 2,1 to 2,4 2,7 to 2,10 3,0 to 3,4 3,7 to 3,10 3,13 to 3,16 3,18 to
  3,20 4,0 4,1 4,3 4,4 4,7 to 4,10 4,14 to 4,16 4,18 4,19 4,21 5,1 8,18 8,19
  8,21 10,20 11,18 to 11,21 13,14 13,16 14,13 to 14,19 14,21.
- 22 in the die's outer rows and columns or on the notch's edges: 0,2 0,8
  0,12 5,21 6,21 7,21 9,21 12,21 15,0 17,0 18,0 19,0 19,10 20,0 20,10 21,0
  21,1 21,3 21,4 21,7 21,8 21,9.
- 18 in the field: 1,9 3,5 3,6 4,5 4,6 5,19 7,20 12,20 19,4 19,5 19,9 20,1
  20,3 20,5 to 20,9.

C20: CI
-------

``.ci/run`` on a clean clone of 7cf0071, with an empty HOME and build folder,
passed in 20 minutes 7 seconds beside R60, with seven digest lines (releases
1.0 to 6.0, release 3.0 in ``build/pcc``) and the area recovery's bench,
plants, operand toggles, layout and floorplan checks. It left 17 GB in the
build folder. C21 ran the same on de24c25, after the operand toggle targets
learned to skip a missing design file and the docs took their last figures,
and passed in 18 minutes 5 seconds on an idle machine, with 17 GB.

What went unchecked: the DRC windows never drawn (R61), the SRAM figures
beyond the kit's typical-only views, the engine's wiring of the lane groups
outside the lane proof, and whether the scheduler plant that the bench passes
can change the engine's output.

