R47 to R53: release 5.0, the memory derivative
==============================================

Release 5.0 (level ``pcc_m5``) is release 2.0's block with seven SRAMs in
place of ten. The above-row store is one ``fakeram7_256x256`` and the color
cache two ``fakeram_256x64``. The define ``PCC_WIDE_SRAMS`` in
``design_m5.json`` selects them, so the design files of releases 2.0 to 4.0
build the same netlists as before (checked byte for byte on the block's and
the four-lane derivative's synthesis). Its clock is the block's 1.5 GHz, and
its outline, pins and pin order are release 2.0's. ``make m5`` builds it in
``build/m5``.

RTL and bench
-------------

The two new wrappers follow release 2.0's: the clock gate at the macro's pin
is enabled by the access enable, and the read register at the pins by the
read issued the cycle before. Release 2.0's input logic stands ahead of every
macro with no register added, so the above-row read keeps its cycle (MD-1).

The color cache takes the macro by index bit 1, the half-word by bit 0 and
the word by bits 9:2. A miss writes a whole word. Its other half-word is the
entry of the latest earlier miss of the block at the sibling index, or the
half-word that its own lookup read (MD-2). The first pass searched for that
miss at the write, straight into the macro's data pins. The second pass
searches at each escape's decision, when every earlier escape is decided,
and keeps the result in a register (``table_other``, 256 flops), so the write
data reaches the pins through the write mux alone, as release 2.0's did.

The locked bench passes its 12 runs at eight lanes with the define (``make
m5-bench``), with 47.75 cycles a block. The directed bench of the escape
coder (``make cache-cases``) checks every escape's outcome against a reference
cache of its own in 11 cases, and ``make cache-plants`` runs it on eight
planted faults:

.. list-table::
   :header-rows: 1

   * - Plant
     - Change
     - Cases that fail
   * - ``stale_half_word``
     - other half-word from the macro's read register as it stands at the
       write
     - 1 to 10
   * - ``own_lookup_half``
     - other half-word always the own lookup's, no merge
     - 1, 2, 4, 6 to 10
   * - ``wrong_half_select``
     - own entry written to the sibling's half
     - 1 to 10
   * - ``macro_wrong_bit``
     - macro by index bit 0 for reads, writes and the hit decision
     - 1 to 10
   * - ``macro_write_bit``
     - macro by index bit 0 for the write alone
     - 1 to 10
   * - ``merge_from_hit``
     - the merge takes earlier hits as well as misses
     - none: a listed miss
   * - ``sram_same_cycle_read``
     - 256x64 read register clocked in the read cycle itself
     - 0 to 10
   * - ``sram_gate_write_only``
     - 256x64 macro clocked only in write cycles
     - 0 to 10

The cases are: 0 reset and sweep; 1 and 2 two misses of one block in one word,
each order; 3 a miss and a hit in one word, both orders; 4 two misses at one
index and a third at its sibling; 5 a word whose other half the block before
wrote; 6 a ``cache_clear`` sweep followed by cases 1, 2 and 4; 7 ``rst_n`` in
the write phase followed by case 1; 8 one word address in both macros; 9
repeats forwarded within a block; 10 400 random blocks over 16 indices. Each
writing block ends on a lookup of another word, so a design that takes the
other half-word from the read register writes a stale one, and every case from
1 to 10 fails on it. ``own_lookup_half`` passes cases 3 and 5 as it should,
since there no earlier miss of the block is at the sibling index.

The merge from a hit changes no outcome. A hit's color is what the sibling
entry holds at that point of the block: the latest earlier miss at that index
or, where there is none, the half-word that the own lookup read. The merge
writes the same entry either way. This is an argument, not a proof, and the
plant stays in the list as a miss.

Trial synthesis by unit
-----------------------

``make synth-units-m5`` keeps the modules at the block's clock, against
release 2.0's trial at eight lanes (``make synth-units-l8``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, release 2.0
     - um2, release 2.0
     - Cells, ``pcc_m5``
     - um2, ``pcc_m5``
   * - ``u_engine`` lanes
     - 30,232
     - 4,279.8
     - 28,348
     - 4,186.6
   * - ``u_coder``
     - 17,681
     - 2,774.2
     - 18,853
     - 2,971.7
   * - ``u_engine`` accumulators
     - 13,507
     - 1,923.2
     - 13,768
     - 1,928.3
   * - ``u_engine`` seeder
     - 3,896
     - 513.2
     - 3,895
     - 514.6
   * - ``u_engine`` above-row store
     - 1,279
     - 219.6
     - 1,271
     - 219.0
   * - every other unit
     - 8,706
     - 1,458.9
     - 8,999
     - 1,460.9
   * - standard cells
     - 75,301
     - 11,168.9
     - 75,134
     - 11,281.1

Only the coder grows (+197.5 um2): the 256 flops of the kept half-words and
the 64-bit read and write paths of the cache. The lanes and the accumulators
move by the synthesis tool's own variation. The flat netlist that is laid out
has 75,134 cells against release 2.0's 73,488 (+2.2%), 11,281.0 um2 against
11,048.1, 16,824 flops against 16,571, and 6.8% SLVT cells against 5.6%.

Floorplan
---------

.. list-table:: Macro places, lower-left and upper-right corners in um
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Box
   * - ``u_engine.store.store.u_macro``
     - ``fakeram7_256x256``
     - MY (pins east)
     - (1.296, 126.576) (34.546, 210.576)
   * - ``u_coder.u_escape.g_macro[0].u_cache.u_macro``
     - ``fakeram_256x64``
     - R0 (pins west)
     - (98.928, 168.576) (115.648, 210.576)
   * - ``u_coder.u_escape.g_macro[1].u_cache.u_macro``
     - ``fakeram_256x64``
     - R0 (pins west)
     - (130.032, 168.576) (146.752, 210.576)
   * - pixel buffer, output FIFO
     - as release 2.0
     - as release 2.0
     - as release 2.0

The 256x256 stands where release 2.0's first above-row bank stood, flush with
the core's west and north edges, and its channel of 14.04 um on its east side
faces the seeder. Release 2.0's pair reached 63.2 um from the west edge with
its two channels; the derivative's column ends at 48.6 um, so a strip of 14.6
x 84 um beside the seeder is core now. The two 256x64 take the span of the
four 256x32 (84.7 to 146.8 um), each with its pins on a 14 um channel of its
own on its west side. The core under macros and their halos falls from
9,889.2 to 9,300.6 um2, and the rows gain 588.6 um2. ``make
m5-check-floorplan`` passes 7 of 7 rules and fails each of its 7 faults.

R47: the first pass and the first whole sign-off
------------------------------------------------

The limits were copied unchanged (commit 2662c3d), and ``signoff run
signoff/pcc_m5.toml --only lock`` passed 3 of 3 on the level's first
configuration, before any RTL, flow or constraint changed.

The first pass (commit 1c82dca, the merge at the write) placed with +16.4 ps
of setup at SS and reached global route with +0.1 ps and 5 gcell edges over
the adjusted capacity (release 2.0: 6), every one with free tracks. Routed,
the flow's report read -3.6 ps on two endpoints: ``wd_in[2]`` of a cache macro
behind the search at the write, and ``addr_in[6]`` of an output-FIFO bank.
The post-route judgement on sign-off's terms held hold at +10.0 ps in every
mode.

``signoff run signoff/pcc_m5.toml`` on a frozen copy of that layout took 42
minutes::

    ERROR frozen       0 of 1 items passed, 166 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram7_256x32) ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pcc_m5 (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults

Sign-off's setup slack was +2.0 ps and hold +10.0 ps. ``frozen`` reads
release 2.0's final DEF with the level's LEFs, and the two macros that the
derivative drops have none there. ``pcc_m5`` now names the kit's LEFs under
``[platform]`` with those two macros' added; nothing in the derivative refers
to them. ``record`` asks for a recorded run.

R48: the second pass
--------------------

The second pass (commit 25306ec) runs the search at the decision. Synthesis
gave 75,134 cells. The stages, in the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - placed (ideal clocks, estimated wires)
     - +15.5 ps
     - +10.1 ps
     - every class positive
   * - global route
     - +7.0 ps
     - +10.0 ps
     - 19 gcell edges over the adjusted capacity, every one with free tracks
   * - routed, first hold round
     - n/a
     - +6.0 ps on sign-off's terms
     - 53 endpoints under 10 ps, each buffered
   * - routed, final
     - +8.1 ps
     - +10.0 ps on sign-off's terms, every mode
     - 136 router markers, the notch pins' known pair each

Setup paths by class (``make m5-path-classes``, and ``m5-path-classes-final``
on the routed layout with extracted wires), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed
     - Routed
   * - ports
     - 558
     - +28.0
     - +18.5
   * - clock-gate enables
     - 434
     - +94.0
     - +56.9
   * - above-row write (address, enable and data into the 256x256)
     - 258
     - +109.6
     - +86.7
   * - above-row read (from the read register at its pins)
     - 248
     - +467.9
     - +400.2
   * - cache write data
     - 128
     - +83.8
     - +25.4
   * - cache read to hit decision
     - 128
     - +391.2
     - +402.0
   * - other SRAM inputs
     - 662
     - +28.2
     - +24.4
   * - pixel-buffer read
     - 5,276
     - +107.5
     - +92.3
   * - distance
     - 1,536
     - +16.3
     - +8.1
   * - argmin
     - 144
     - +29.9
     - +16.3
   * - sums and counts
     - 1,695
     - +28.3
     - +18.9
   * - divider
     - 2,290
     - +15.7
     - +12.3
   * - palette broadcast
     - 3,837
     - +104.4
     - +113.0
   * - other
     - 17,896
     - +22.6
     - +18.3

No endpoint of any class is below zero, placed or routed. The two read classes
are timed from the registers at the macros' pins, whose worst paths are scan
shifts; the macros' own read paths into those registers are under Read setup
below. The cache write data, at +83.8 ps placed, had been the first pass's
worst class.

The congestion map below is OpenROAD's global route of R48's placed DEF with
the flow's layers and adjustments (``make m5-congestion-map``), since OpenROAD
cannot read the layout tool's database. It shows the top of the west column,
from x = 20 to 80 um and y = 110 um to the north edge. Beside the 256x256's
525-pin east edge the channel is mostly at 40 to 80% of its tracks, with
scattered gcells near 100%. OpenROAD's router wrote no congestion report,
which it writes only where an edge overflows. The flow's 19 edges over the
adjusted capacity all lie in the ingress column at the pixel-buffer channel's
mouth (x = 16.5 to 22.8 um, y = 45.6 to 63.3 um), as release 2.0's did.

.. image:: congestion_m5.png
   :alt: Congestion of the second pass's global route beside the 256x256 at
         the top of the west column: its pin channel mostly at 40 to 80%

SRAM clocks (``make m5-sram-clock``, one session a corner, in ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock arrival
     - Launch
     - Capture
     - Read setup
     - Input setup
     - Input hold
   * - SS
     - 371.9 to 404.1
     - -94.3 to -12.1
     - +31.1 to +72.2
     - 279.8 or more
     - 24.3 or more
     - 63.4 or more
   * - FF
     - 210.7 to 228.3
     - -62.6 to -3.6
     - +13.2 to +39.7
     - 337.2 or more
     - 285.1 or more
     - 13.8 or more

Input setup at SS and input hold at FF are derived again from the layout: the
least input setup is an output-FIFO bank's (+24.3 ps), and the least input
hold the 256x256's (+13.8 ps, against release 2.0's +12.2 ps).

Utilization is 58.0% of the L core (57.7% without the spare cells), SLVT
16.7% of 90,123 cells, and 99.6% of the flops are behind a clock gate (16,750
of 16,824, the 64 spare flops left out; the 74 others are listed in
``build/m5/power/idle/free_running.txt``). ``make m5-metrics`` passes 30 of
30.

Power
-----

``make m5-power`` on R48's netlist, and R53, release 2.0's final netlist from
``make r2`` under the same power rules, which gives R25's figures again. TT
unless noted, in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R25, R53)
     - ``pcc_m5`` (R48)
     - Bar
   * - idle, standard cells
     - 0.790 (1.6% of full)
     - 0.826 (1.7% of full)
     - at most 0.84 and 15% of full
   * - idle, with the SRAM views
     - 2.079
     - 1.728
     - at most 1.75
   * - partial, standard cells
     - 9.879 (20.5% of full)
     - 9.917 (20.4% of full)
     - at most 50% of full
   * - partial, with the SRAM views
     - 12.613
     - 12.209
     - at most 12.6
   * - full, standard cells
     - 48.253
     - 48.519
     - at most 48.8
   * - full, with the SRAM views
     - 57.110
     - 56.825
     - at most 57.1
   * - SRAM views alone, idle / partial / full
     - 1.289 / 2.734 / 8.856
     - 0.902 / 2.292 / 8.306
     - at least 0.38 below release 2.0 at each load
   * - full, standard cells, SS / FF
     - 41.219 / 62.659
     - 41.662 / 62.969
     -
   * - energy a block, standard cells (47.75 cycles of 666.7 ps)
     - 1.536 nJ
     - 1.545 nJ
     - against 1.536 nJ
   * - ``clk`` tree at full load
     - 18.533
     - 18.696
     -
   * - flops behind a clock gate
     - 99.6%
     - 99.6%
     - at least 98%
   * - SRAM clock pins toggling at idle
     - 0 of 10
     - 0 of 7
     - 0

Every bar is met. The SRAM views fall by 0.387, 0.442 and 0.550 mW. The
standard cells' idle floor is 0.826 mW: 0.446 mW in the tree up to the gates,
0.295 mW of leakage and 0.085 mW at the 74 free-running flops. Its leakage is
0.032 mW above release 2.0's, with 16.7% SLVT cells against 14.0%, and leaves
0.014 mW to the bar. ``make m5-idle-activity`` holds the seven SRAM clock pins
still in the idle window, and its fault (one gate held open) fails.

R49: the whole sign-off on the second pass
------------------------------------------

``signoff run signoff/pcc_m5.toml`` in the working tree (commit 145cbef, with
``views_m5/`` committed from R48) took 43 minutes::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 209 s
    PASS  slack        54 of 54 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2562 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pcc_m5 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Setup slack +11.9 ps, hold +10.0 ps. Static drop is 1.38% on ``VDD`` (9.64
mV at (92.99, 58.59) um) and 1.32% on ``VSS`` (9.26 mV at (79.22, 59.94) um),
with the 256x256 drawing 6 mW and each 256x64 3 mW, both in the lanes' field.
The drop map (``make m5-drop-map``) shows both rails on a scale from 0 (blue)
to 18 mV (red):

.. image:: drop_map_m5.png
   :alt: Static drop of the memory derivative, VDD and VSS, each titled with
         its run, net and worst drop, the worst point in the lanes' field

The mutants' survivor is number 103 of this draw, the scheduler's
candidate-clear inversion, which ``make proof-mutant105`` proves harmless.

R50: the recorded run
---------------------

``make signoff`` on a clean clone of 3a28231, with ``build/`` linked to an
empty folder and an empty HOME, took 106 minutes 48 seconds. It built the
block, releases 1.0, 1.1, 2.0 and 4.0 from the checkout, the derivative to
GDS with its views, ran the whole sign-off of ``pcc_m5`` with ``--record``,
and then every own check of the derivative. Its final DEF equals R48's
(sha256 d32fd5ec...), and so does its synthesis netlist::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 305 s
    PASS  slack        54 of 54 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 2658 s
    PASS  mutants      2 of 2 items passed, 2762 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcc_m5: 30 passed; not applicable: antenna, levels, faults, record

Setup slack is +11.9 ps at SS and hold +10.0 ps at FF (sign-off), the same
drop as R49, and the mutants' survivor is again number 103. The record's 20
rows are committed in ``runs/signoff.csv`` (6a1013f).

Every own check passed and every planted fault failed its check, but one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``m5-bench``, ``cache-cases``, ``cache-plants``
     - 12 of 12 runs; 11 of 11 cases; 7 plants caught, ``merge_from_hit`` a
       listed miss
   * - ``m5-check-floorplan``, ``m5-check-route``, ``m5-check-notch``
     - 7 of 7 rules and 7 of 7 faults; 11 passed, 136 router markers open as
       in ``signoff/pending``, both faults fail; every layer inside the L, the
       planted M4 shape fails
   * - ``m5-scan-sim``, ``m5-equiv``
     - 17 of 17 chains, the broken chain fails; EQUIVALENT (exit 0), the
       planted fault NOT-EQUIVALENT (exit 1)
   * - ``m5-power``, ``m5-idle-activity``, ``m5-metrics``
     - 31 passed, 7 faults refused; 0 of 7 SRAM clock pins toggling, the
       held-open gate fails; 30 passed, both faults fail
   * - ``m5-views-faults``, ``m5-lef-footprint``
     - every planted fault fails its read-back; the abstract equals release
       2.0's, the moved pin fails
   * - ``m5-path-classes-final``, ``m5-hold-terms``, ``m5-sram-clock``
     - as R48: no class below zero; +10.0 ps in every mode; input setup +24.3
       ps, input hold +13.8 ps
   * - ``proof-mutant105`` and its fault
     - equivalent in 0.83 s; the fault not equivalent
   * - ``base-check`` to ``r4-check``
     - five digests pass
   * - ``r5-check``
     - failed: ``release_5_0/final_def.sha256 is missing``. The digest is
       R50's own final DEF, so it could only be committed after the run
       (86fd1d6). ``make r5-check`` in R50's clone with that file then passed,
       and CI holds it (C18).

R51: the release bars
---------------------

``signoff run signoff/pcc_m5.toml --release`` in R50's clone, with the record
that R50 wrote, took 44 minutes 43 seconds. Nothing needed fixing::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 290 s
    PASS  slack        54 of 54 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 2564 s
    PASS  mutants      2 of 2 items passed, 2663 s
            note: survivor 103 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pcc_m5: 31 passed; not applicable: antenna, levels, faults

Mutants: 30 of 30 caught, and 19 of 20 in control logic.

R52: DRC draws
--------------

Sign-off's DRC deck checks 102 of the die's 506 windows a run (a grid of 23
x 22, 9.650 x 9.622 um), 76 of them wholly in the notch. R52 ran the ``drc``
check alone on the final DEF with seeds 501 to 514, two at a time at 4
threads each, each with its own output folder, about 15 minutes each. Every
draw passed with no failing rule. With R50's own draw (R51 drew the same
windows) that makes 15 draws, which ``make m5-drc-windows`` located; three
clips, each on the line between two windows of the notch's edge, were not
counted.

Over the 15 draws 310 of the L's 430 windows were drawn (72.1%), short of the
90% asked for. The 120 never drawn are, by column,row from the die's origin:

- 67 at least half over an SRAM with its halo, where the deck sees only the
  supply straps above the black boxes: 0,13 to 0,21, 1,13 to 1,20, 2,0 2,1
  2,3 2,4 2,7 2,8 2,9 2,10 2,14 2,16 2,18 2,19 2,20 2,21 3,0 3,1 3,3 3,4 3,7
  3,8 3,9 3,10 3,18 4,0 4,1 4,2 4,3 4,4 4,7 4,8 4,10 10,17 10,19 10,20 10,21
  11,18 11,19 11,20 11,21 13,17 13,18 14,13 to 14,21.
- 32 in the die's outer rows and columns or on the notch's edges: 0,0 0,1
  0,2 0,6 0,8 0,12 5,21 6,21 7,21 8,21 9,21 12,0 15,13 15,14 15,15 15,18
  15,19 15,20 15,21 16,0 18,0 19,0 20,0 21,0 22,0 to 22,7.
- 21 in the field: 1,2 1,12 3,6 4,5 4,6 6,10 6,20 7,5 7,20 8,20 9,20 10,14
  10,16 17,1 18,2 19,1 19,2 20,2 21,1 21,2 21,8.

These windows are unchecked by sign-off's deck. The router's own check found
no marker in the final stage but the 136 of the notch pins (R50,
``m5-check-route``).

C18: continuous integration
---------------------------

``.ci/run`` on a clean clone of 86fd1d6, the commit that adds release 5.0's
digest, with an empty HOME and ``build/`` linked to an empty folder, passed in
16 minutes 22 seconds, while R50 ran its own checks on the same machine. It
left 14 GB in the build folder. Its digest lines::

    PASS base: build/base/9_final.def is release 1.0's final DEF (sha256 457fa9df33a29ec9)
    PASS eco1: build/eco1/9_final.def is release 1.1's final DEF (sha256 21f081b0912ad144)
    PASS r2: build/r2/9_final.def is release 2.0's final DEF (sha256 a7108b02772e3034)
    PASS r3: build/pcc/9_final.def is release 3.0's final DEF (sha256 ef1af33fbd765126)
    PASS r4: build/l4/9_final.def is release 4.0's final DEF (sha256 7276d0cbe7080581)
    PASS r5: build/m5/9_final.def is release 5.0's final DEF (sha256 d32fd5ec0d8f2110)

C19, the same on a clean clone of b899486, the commit that names release
5.0, passed in 15 minutes 2 seconds on an otherwise idle machine, with the
same six digest lines and 14 GB in the build folder.

What failed or went unchecked
-----------------------------

- R47's ``frozen`` could not read release 2.0's DEF until the level named the
  dropped macros' LEFs; R50's ``r5-check`` ran before its digest existed.
- The DRC windows listed under R52 were never drawn.
- ``merge_from_hit`` survives the directed bench; its harmlessness is argued,
  not proved.
- The congestion map is OpenROAD's global route of the placed DEF, not the
  flow's router's own.
- The SRAM figures rest on typical-only views with 10% derates.
