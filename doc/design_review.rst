Design review
=============

The plan was reviewed twice against the requirements, the first time before
the RTL was written and the second once it stood. Each row gives a failing case that was shown on the plan, its
severity, the fix now in the specification, and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` plusarg. Flow runs are
recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - The lane palette copies loaded at t+8 while the partner block's row 7
       was still in the lanes, so row 7 of every pass was scored against the
       other block's palette.
     - The copies load on the edge into t+9, with the first beat of the next
       pass.
     - Bit-exact comparison in every run; the assertion that the lane copies
       change only on a pass boundary.
   * - DR-02
     - high
     - The 8-way masked sum, the 16-bit accumulation and the rounding in one
       stage, and a 4-bit divider stage, needed about 560 to 650 ps at SS.
     - Carry-save accumulation at t+3, carry-propagate add with rounding and
       one quotient bit at t+4, three quotient bits per cycle at t+5 to t+7.
     - Placed timing at SS of the trial netlist (run record of the first
       placement).
   * - DR-03
     - high
     - A block arriving in phase with the lane reads sent all eight writes to
       the single-port bank being read.
     - Reads have priority, and each write waits at most one cycle in a
       two-beat skid.
     - ``workload`` (blocks back to back, ``pix_ready`` must stay high) and
       ``backpressure``.
   * - DR-04
     - medium
     - The output FIFO's alternating banks collided after one cycle of
       back-pressure, and ``syn_last`` had no storage.
     - Word pairs at one address of both banks on alternate cycles, with
       block ends in a side FIFO.
     - ``backpressure``.
   * - DR-05
     - medium
     - A white page with black text seeded eight whites, and a threshold of
       4095 with no seeded entry gave an empty palette.
     - Unused entries are infinitely far, one append per beat, no append equal
       to an earlier append, so a block always has an entry.
     - ``seed``.
   * - DR-06
     - high
     - In a tile one block wide a block read the stored palette before the
       block above had written it.
     - A block's seed pass waits for an earlier block of the same column to
       store its palette.
     - ``tiles``.
   * - DR-07
     - high
     - A configuration change or cache clear in mid-traffic landed on a block
       that depended on clock timing, and the header did not say which
       settings applied.
     - Each block carries a configuration snapshot, the header carries the
       shift, the enables and the clear.
     - ``config``.
   * - DR-08
     - high
     - Port handshakes completed in the cycle in which a reset was asserted,
       and beat counting could not reframe after a core reset.
     - Ports gated by the synchronized reset, ``pix_first`` framing with
       discard until the next first beat.
     - ``reset_core``, ``reset_reg``, ``reset_both``, ``framing``.
   * - DR-09
     - medium
     - ``reg_rst_n`` in mid-transfer cleared the register file while the core
       sampled it, so the core could load a mix of values.
     - A holding register that the register reset does not clear, loaded only
       while the handshake is idle.
     - ``reset_reg``.
   * - DR-10
     - high
     - The region plan put about 110% of the area below the notch.
     - The coder, predictor, color cache, packer and output FIFO moved to the
       north band.
     - The floorplan run and its layout picture.
   * - DR-11
     - medium
     - One input register per lane could not hold the operands of unused
       entries, and isolation gates added about 35 ps.
     - A pixel operand register per distance unit behind its entry's clock
       gate.
     - ``partial`` power run.
   * - DR-12
     - medium
     - One field per cycle could not code a checkerboard's 64 runs in 48
       cycles.
     - The coder codes one snake row per cycle as one chunk.
     - ``workload`` (checkerboards, ``FIGURE cycles_per_block``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - Refinement can leave two entries with one color (``MAX_PASSES`` 1, three
       colors split unevenly between two entries), so a reuse flag covers two
       entries and the stream cannot be decoded.
     - An entry that no non-escape pixel uses in the final pass is left out of
       the palette, the syntax and the predictor. Ties go to the lower index,
       so the higher of two equal entries is never used.
     - ``seed`` (the directed block), and the bench's own decoder in every
       run.
   * - SR-2
     - high
     - A self-clearing ``cache_clear`` was overwritten by the next transfer
       before any block took it, and a sticky one would clear on every block.
     - The register bit self-clears. The core keeps a pending clear that only
       the next accepted block takes.
     - ``config``.
   * - SR-3
     - high
     - After a core reset alone, blocks were accepted before the register
       file had sent the programmed configuration, so they used reset values.
     - ``pix_ready`` stays low until the core has loaded a configuration, which
       the register file sends whenever the core asks for one.
     - ``reset_core``.
   * - SR-4
     - high
     - The reset's assertion reached port outputs and plain flops with no
       timing relation to ``clk``.
     - Both resets are synchronized for assertion and release. Only the second
       synchronizer flop gates the ports and resets the logic.
     - The crossings check of the sign-off run and ``reset_core``.
   * - SR-5
     - medium
     - After a core reset cut a block, the receiver took the next block's words
       as part of the cut block.
     - A new output ``syn_first`` marks each block's first word.
     - ``reset_core``, ``reset_both``.

Closure review
--------------

These findings were raised on the routed block before hand-off, against what a
parent and a tester need from it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - high
     - In scan capture the tester holds ``scan_mode`` at 1 and ``scan_en`` at
       0. ``func`` holds ``scan_mode`` at 0 and ``shift`` holds ``scan_en`` at
       1, so the paths from the raw resets through the synchronizer bypass to
       the D inputs were timed in neither mode. Hold at FF was the concern,
       with ``rst_n`` at a minimum input delay of 0.
     - A ``capture`` mode with both clocks at 10 ns, the scan port budgets and
       the two test inputs held by case analysis. The tester's side and each
       reset's effect are in the interface specification, section Scan test.
       The flow's hold repair covers every register path of the mode, and the
       reset paths are measured at every corner.
     - Sign-off's slack, constrained and crossings checks in ``capture``
       (R17, R19); the metrics sessions' worst hold from each reset port.
   * - CR-2
     - medium
     - The block had no spare cells, so a change after release would need new
       base layers.
     - 64 groups of spare cells, 960 cells, spread over the units most likely
       to change and the rest of the core, as described in the plan, section
       Spare cells.
     - Flow runs R14 and R16; sign-off's structure, equivalence, parasitics and
       gatesim checks on R16's layout (R17, R19); the scan shift check, which
       counts the spare flops apart.
   * - CR-3
     - low
     - The router's own check marks the 68 notch pins, which could have meant
       a pin reaching into the parent's area.
     - None needed: the stream was measured against the notch, and the
       routed-layout check now fails a pin shape that crosses the outline.
     - ``check-notch`` and ``check-route`` with their planted faults (R19).

Release 1.1 review
------------------

These findings were raised on the plan for the first metal revision, against
the released RTL, bench and spare cells. The revision saturates ``DROPPED`` and
adds ``REVISION`` at 0x08, in metal only, on release 1.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ER-1
     - high
     - Once the RTL holds the revision, the flow synthesizes and places it
       afresh, so the start of the change is no longer release 1.0 and the
       frozen check compares against the wrong base.
     - Release 1.0's ingress and register file stay under ``release_1_0/``,
       with the digest of R19's final DEF. ``make base`` builds the base from
       them, and the change stage stops unless the base's DEF matches.
     - ``make base-check`` in CI and in R23; sign-off's ``frozen`` on R23,
       started from the rebuilt base.
   * - ER-2
     - high
     - The bench treated 0x08 as unused and checked ``DROPPED`` modulo 256,
       and no run sent 256 framing errors, so a mutant of the 255 compare
       could survive.
     - The bench expects the saturating count and ``REVISION``. The
       ``dropped`` run raises 300 framing errors and reads ``DROPPED`` at 254,
       255, 256 and 300, then after ``rst_n`` and ``reg_rst_n`` alone.
     - ``dropped`` and ``config``; sign-off's bench, coverage, mutants and
       gatesim (R23). Hand-planted mutants of the compare (254), of the
       revision and of the window each failed the bench.
   * - ER-3
     - medium
     - The counter flops run on the free-running clock with a hold mux in
       each input cone. Gating a net that also carries the reset would leave
       255 after ``rst_n``, and gating the binary flops alone would let the
       Gray count wrap.
     - ``net9029``, the buffered OR of ``cut_block`` and ``discard_run``,
       alone selects hold or increment in all 16 cones and carries no reset.
       Its three loads take the gated enable.
     - Equivalence of the changed netlist with the changed RTL (own check
       and sign-off's ``equiv`` and ``rtl``, R23); ``dropped`` in gatesim.
   * - ER-4
     - medium
     - ``reg_rst_n`` alone clears the Gray synchronizer, so a read in the
       first ``reg_clk`` cycles after it returns 0 with 255 counted.
     - The interface specification gives the window of three ``reg_clk``
       edges after either reset, and the bench allows exactly that window.
     - ``dropped``: ten ``reg_rst_n`` and five ``rst_n`` resets with reads
       at each edge of the window. A bench copy with the window one edge
       shorter or longer failed.
   * - ER-5
     - medium
     - Sign-off's DRC draws about a fifth of the windows, so a window that a
       changed net crosses is checked with a chance of about 0.2.
     - Further draws with other seeds until each window that a changed shape
       touches has been checked, then the rest of the die.
     - ``make eco1-drc-windows`` over the draws of R22, recorded in
       ``runs/r21_r24_revision.rst``.

Release 2.0 review
------------------

These findings were raised on the plan for the power recovery, against the
released RTL, flow and bench of release 1.1. Release 2.0 gates the SRAM clocks,
the wrappers' read registers and the engine's trunk, with the bench and the
reference model of release 1.1 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - After idle, the first accepted beat is written to the pixel buffer in
       the next cycle, before any planned enable term is true, so row 0 is
       lost and a pending cache clear is not taken. After the last word
       leaves, the end-of-block flags and ``STATUS`` idle need two more edges.
     - The engine gate's enable takes the ingress's ``ingress_empty``, which
       falls with its ``beat_valid`` register and its slot count, and the
       coder's idle register, and it stays open for eight cycles after its
       terms fall, counted on ``clk``.
     - ``idle`` and ``partial`` (wake-up and wind-down), and every run that
       starts from idle. ``make bench-plants``: with ``beat_valid`` left out
       of the enable (``no_beat_term``) every run but one fails. With the
       hold count removed (``no_hold``) the bench passes: the coder's idle
       register already covers the last word, so that plant was a listed
       miss until release 6.1, whose ``make engine-hold-fault`` catches it
       (BE-1).
   * - PR-2
     - high
     - ``rst_n`` asserted after traffic has drained gives the gated logic no
       edge, so its synchronous resets never act. From power-up, whether the
       engine is reset depends on the enable registers' random state.
     - The engine gate's enable takes the synchronized core reset, and the
       cache sweep that follows keeps it open.
     - ``reset_core`` and ``dropped`` (``rst_n`` alone after drained traffic);
       gatesim from three random starts and from all ones. The plant
       ``no_reset_term`` fails both runs.
   * - PR-3
     - high
     - A ``DROPPED`` gate enabled only by its increment passes no edge while
       ``rst_n`` clears ``beat_valid``, so the count survives ``rst_n``.
     - The ``DROPPED`` gate opens on a count step or while the core reset is
       asserted. No other new gate sits ahead of flops with a synchronous
       reset: the SRAM and read-register gates drive flops and macros
       without one.
     - ``dropped``. The plant ``dropped_no_reset`` fails it.
   * - PR-4
     - high
     - The SRAM gate as ``ICGx1`` driving the 25 fF pin alone gives about
       200 ps of transition, makes the macro a late branch and eats the FF
       hold margin on its inputs.
     - The gate takes the place of release 1.1's SRAM buffer, fed from the
       net of the nearest leaf of its clock, placed at the pin and sized to
       ``ICGx4``. ``make sram-clock`` reports each SRAM's arrival against the
       registers at its pins, its read setup and its input hold at SS and FF.
     - Sign-off's ``clocks``, ``slack`` and ``electrical`` (R25);
       ``make sram-clock`` in R25.
   * - PR-5
     - medium
     - Once release 2.0's RTL is in ``rtl/``, release 1.1's layout is compared
       with 2.0's RTL, and a 2.0 edit of a flow script enters the 1.0 base
       build and stops its digest check.
     - Release 1.1 keeps a full source set under ``release_1_1/`` with its
       own synthesis, and release 1.0's files lie over it. Each release is
       built in a source tree of its own, and both final DEFs are held to
       committed digests.
     - ``make base`` and ``make eco1`` with their digest checks, in CI and in
       R25; ``pcc_eco1``'s equivalence against release 1.1's synthesis.

Release 3.0 review
------------------

These findings were raised on the plan for the speed grade at 1.65 GHz,
against the released RTL, constraints, flow and run records of release 2.0.
The plan was to change the RTL class by class after a trial of release 2.0's
RTL at 606.1 ps. The trial (R29) found no failing path in any class, placed or
routed, so release 3.0 keeps release 2.0's RTL, and the findings that were
about planned RTL changes are covered by keeping the logic that they protect.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - Each SRAM gate hangs above its nearest leaf, so the macro is clocked
       before the registers that drive its address, data and enable; input
       setup was expected near -44 ps at 606.1 ps, and a later macro clock
       costs input hold at FF.
     - The SRAM inputs are the class with the least margin but do not fail:
       +2.8 ps in the flow and +7.9 ps in sign-off for output FIFO bank 0 in
       R29, input hold at FF 18.6 ps or more. A later SRAM clock (R30) moved
       that macro's margin to its read path into the port registers (-3.5 ps)
       and was taken out. The inputs still come from registers through two or
       three gates, as in release 2.0; no stage was added.
     - Sign-off's ``slack`` and ``make sram-clock`` (input setup at SS, input
       hold at FF) in R29 and R32.
   * - SR-2
     - high
     - Registering ``syn_ready`` before any fan-out sends a word twice, or
       halves the peak rate.
     - ``syn_ready`` keeps selecting the port and queue registers and the
       FIFO's read bookkeeping in the cycle a word is taken, within the 286 ps
       left inside (*Lovell-PCC interface*, section Clock rate and port
       timing). No load takes a registered copy.
     - ``workload`` (``syn_ready`` held high through back-to-back words, each
       word checked once by the scoreboard) and ``backpressure``; sign-off's
       ``slack`` on the ``syn_*`` ports (R32).
   * - SR-3
     - medium
     - Taking the AND with the synchronized reset off ``pix_ready`` and
       ``syn_valid`` makes both fall a cycle late, and in that cycle a beat
       is accepted as the ingress clears and a word is offered by a coder in
       reset.
     - Both outputs keep the AND with the synchronized core reset, as in
       release 2.0, timed within the port budgets.
     - ``reset_core`` (``rst_n`` alone in mid-traffic) and ``reset_both``;
       sign-off's ``slack`` on ``pix_ready`` and ``syn_valid`` (R32).
   * - SR-4
     - high
     - An engine gate enable computed a cycle ahead into one register opens
       the gate one edge after ``beat_valid``, so row 0 of the first block
       after idle is lost.
     - The engine gate's enable is release 2.0's: ``beat_valid`` and the
       other terms join it through gates after their registers, and its
       setup at 606.1 ps passes (clock-gate enables +51.2 ps in R29).
     - ``idle`` and ``partial`` (the first block after each idle period);
       ``make bench-plants`` and ``make idle-activity`` with their faults
       (R32).
   * - SR-5
     - medium
     - The outline is fixed at 57.5% utilization, leaving about 950 um2 within
       the project's bound, against some 615 um2 of planned stages before
       repair and 1,900 um2 for a reciprocal divider.
     - No RTL stage is added. The trial gives each class's logic area as the
       estimate of a change to it. The layout's growth is repair and 28
       post-route hold buffers: 58.1% of the L core.
     - R29 (class areas); R32 (utilization).

Release 4.0 review
------------------

These findings were raised on the plan for the four-lane derivative ``pcc_l4``,
against the released RTL, bench, flow and run records of releases 2.0 and 3.0.
The derivative takes release 3.0's RTL with ``PCC_LANES`` at 4 into a
rectangular outline at 1.5 GHz.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DL-1
     - medium
     - Pixel-buffer banks side by side in a square die would put the ingress
       write data (some 700 nets) and bank 0's 256 read outputs over one
       46.8 um band of M6, which overflowed in the L even with the banks
       stacked.
     - The banks stay stacked with their 16.2 um channel. The rectangle keeps
       the L's whole west column, the above-row banks on top of the
       pixel-buffer pair, which needs a core at least 197.1 um high: the
       derived die is 166.86 x 200.34 um (width over height 0.833).
     - R37 and R42: global routing without overflow, then 0 router DRC
       markers; sign-off's ``routing`` and ``drc`` pass in R43, and 17 DRC
       draws on the final layout pass (R45).
   * - DL-2
     - medium
     - The plan took the four-lane cells as two thirds of release 2.0's and a
       176 um square die, which no longer fits the west column once the lanes
       are known to hold a third of the cell area.
     - The outline comes from the block's derivation on the four-lane
       netlist, and the trial reports cells and area by unit against eight
       lanes.
     - R36 (``make synth-units``: the lanes 4,280 to 2,154 um2, all cells
       11,169 to 8,587 um2); the floorplan's derivation (10,547 um2 of cells
       expected, 32,623 um2 of core needed); ``make l4-check-floorplan`` in
       R43 (7 of 7 rules, 7 of 7 faults) and ``make l4-metrics`` (58.5%
       routed, within 3 points); sign-off's ``die_area_um2`` goal passes
       (R43).
   * - DL-3
     - medium
     - The energy bound was argued from two thirds of the flops, but four lanes
       keep 84% of them (13,912 of 16,571), which on that argument gives some
       27% more energy a block.
     - The lanes' own energy a block is unchanged, while the trunk, the
       free-running flops and leakage cost about twice as much a block. The
       power run reports the energy a block against release 2.0's and the
       idle floor by cause.
     - ``make l4-power`` (R43): 26.99 mW of standard cells at full load, 1.715
       nJ a block against 1.536 nJ (+11.7%, at most +20%); idle floor 0.688
       mW (free-running flops 0.086, tree up to the gates 0.436, leakage
       0.165). R37 read 1.703 nJ.
   * - DL-4
     - medium
     - The flow's own report read hold at FF 2 ps better than sign-off on a
       scan input (+10.0 against +8.0 ps in R37 and R38), so the post-route
       repair left a path at sign-off's bound. Its port budgets counted from a
       register chosen on estimated wires with both corners loaded, and its
       extraction gave 8.7% more wire capacitance and no via resistance.
     - The derivative's post-route repair judges each routed round as
       sign-off does: its own extraction with the via resistances, the fast
       corner alone, every mode, the constraints read after the parasitics.
     - R40 (the gap term by term); R42 (19 endpoints buffered, then +10.0 ps
       in every mode); R43 (sign-off +10.0 ps in every mode, ``make
       l4-hold-terms`` +10.0 ps).
   * - DL-5
     - low
     - Static drop on VSS read 2.56% against 1.28% on VDD at one clock buffer
       (R38), where the west column's rails ended at the pixel-buffer banks
       5.1 um past their last VSS strap.
     - Each rail end beside a macro gets a strap of a net whose last strap
       lies more than half a strap pitch away (eleven straps on M5).
     - R41 and R43 (VSS 1.00%, VDD 1.06%, both in the lanes' field).

Release 5.0 review
------------------

These findings were raised on the plan for the memory derivative ``pcc_m5``,
against release 2.0's RTL, bench, flow and run records. The derivative puts
the above-row store in one ``fakeram7_256x256`` and the color cache in two
``fakeram_256x64``, in release 2.0's outline at 1.5 GHz.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MD-1
     - high
     - A register ahead of each macro's address, write data and enable would
       move the above-row read a cycle late, since it is issued three cycles
       before the palette load and its gated read register holds the data
       one cycle before the load. Every seeded block below a tile's first
       block row would then load the previous column's palette. A register
       straight at a pin also loses the gates that give release 2.0 its
       input hold, about -7 ps on each of 414 new inputs.
     - Release 2.0's input logic stands ahead of every macro with no register
       added, and input setup at SS and hold at FF are derived again from
       the layout.
     - The locked bench's ``seed`` and ``tiles`` runs with the define (R49,
       R50: 16 of 16 bench items); ``make m5-sram-clock`` (R48: input setup
       +24.3 ps at SS, input hold +13.8 ps at FF); sign-off's ``slack`` (R49:
       +11.9 ps setup, +10.0 ps hold).
   * - MD-2
     - medium
     - "Written once with both entries, or twice" let a word with three misses
       of one block lose an entry: e0 at half 0 (A, miss), e1 at half 0 (C,
       forwarded against A, miss), e2 at half 1 (B, miss). A merge at e0's
       turn followed by e1's write with its own lookup's half-word leaves
       {C, old}, and a later lookup of B misses where the model hits.
     - Each miss's write carries, for the other half-word, the entry of the
       latest earlier miss of the block at the sibling index, or its own
       lookup's half-word where there is none.
     - ``make cache-cases`` (11 cases, case 4 the three-miss word) and ``make
       cache-plants`` (the stale half-word fails cases 1 to 10, the own
       lookup's half-word cases 1, 2, 4 and 6 to 10); the locked bench's
       ``cache`` run (R49).
   * - MD-3
     - medium
     - The power bars contradicted the kit's views: idle standard cells at
       0.85 mW and seven macros' leakage (0.902 mW) exceed 1.75 mW, the
       saving of 0.3867 mW missed a 0.387 mW bar by rounding, and with no
       clock edge saved in the color cache the SRAM views at full load fall
       only to about 8.30 mW.
     - Bars derived from the views: idle standard cells at most 0.84 mW,
       full-load standard cells at most 48.8 mW, SRAM views at least 0.38 mW
       below release 2.0's at each load.
     - ``make m5-power`` (R48: idle 0.826 mW, full 48.519 mW, SRAM views
       0.902 / 2.292 / 8.306 mW, 0.387 / 0.442 / 0.550 mW below release 2.0's
       R53 figures).

Release 6.0 review
------------------

These findings were raised on the plan for the area recovery ``pcc_a6``,
against release 2.0's netlists, flow and run records. The level is release
2.0's block with less standard-cell area in a smaller L at 1.5 GHz.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AR-1
     - high
     - The levers were overstated. The 6,926 hold buffers are 575 um2, of
       which the 2,634 on scan links are 204 um2, and only about 4,550 of the
       9,223 flop-output inverters are their flop's only load. The realistic
       sum needed both distance-stage levers, which both add delay to the
       distance stage. The chains were stitched at global placement, before
       any leaf exists, and a restitch after the tree stops on the spare
       flops' tied clock pins.
     - The lever table comes from the netlists (``make area-breakdown-r2``).
       Both distance-stage levers were judged together at the trial, with the
       repair they cost. The chains are stitched again after the tree in leaf
       order with the spares skipped, and hold waits for the tree.
     - R55 (the levers at global route, one at a time); R57 (271 scan-link
       hold buffers of 4,615, 12,291.7 um2 of standard cells); ``make
       a6-scan-sim`` and its fault; ``make proof-a6-lanes`` and ``make
       a6-plants`` for the two distance-stage levers.
   * - AR-2
     - high
     - An outline derived at 57% from a first pass that still carried release
       2.0's hold buffers would come out near 213 um wide and 45,090 um2,
       over the goal.
     - The outline is set once at the goal, 210.6 x 211.68 um (44,580.2
       um2), before the first full pass.
     - R56 and R57 (sign-off's ``goals``: die 44,580 um2; utilization
       56.5%).
   * - AR-3
     - medium
     - With release 2.0's abstract the 34 syntax pins on the notch's west edge
       stay at x = 147.92 um, outside the smaller die, and a free pin
       placement changes the order.
     - The pins are copied edge by edge from release 2.0's abstract, and the
       notch pins move with the inner corner. ``frozen`` keeps ports and pin
       order only.
     - Sign-off's ``frozen`` (R56, R57: 2 of 2); the pin table of the
       integration notes (1.5 to 23.34 um from the corner).
   * - AR-4
     - medium
     - The idle bar of 0.84 mW was 6.3% above release 2.0's 0.790 mW, and
       closing the distance stage with SLVT cells would break even that.
     - Idle standard cells at most 0.806 mW and partial load at most 10.08
       mW. Slack beyond the target goes to area and leakage, and after routing
       cells with slack go back from SLVT to LVT.
     - ``make a6-power`` (R58: idle 0.724 mW, SLVT 7.8%).
   * - AR-5
     - medium
     - Folding the flop-output inverters stores registers in the other
       polarity, which the register policy kept for the RTL checks forbids.
     - Shown on the trial netlist first, else only inverters that the logic
       absorbs count.
     - R55: synthesis without the same-polarity rule gave the same netlist,
       so no inverter is folded and the lever is not taken.

Release 6.1 review
------------------

These findings were raised on the plan for release 6.1, which adds checks for
four faults that passed every check before and changes no design file or
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - BE-1
     - high
     - A new bench file that binds an assertion into the RTL fails sign-off's
       ``design`` check, since the bench may not reach inside the design, and
       the same bench files run around the flat netlists, where the engine
       gate's hold signals do not exist. Releases 1.0 and 1.1 have no top
       engine gate.
     - The hold is checked by the project's own monitor in its own bound
       build of the bench, in CI and ``make signoff``, with ``no_hold`` as its
       planted fault, on releases 2.0 to 6.0 only.
     - R65: ``make engine-hold`` (30 runs pass) and ``make
       engine-hold-fault``; ``make bench-plants`` names the check that
       catches ``no_hold``.
   * - BE-2
     - high
     - The plan asserted that every gate below the engine gate has its
       enable low, not the specification's rule. The coder's enable and idle
       register fall on the same edge, so with the hold removed the lower
       enables are already low and that assertion passes on ``no_hold``. The
       engine module also has an inner gate named ``engine_gate``, which the
       plant does not touch.
     - The rule as written: ``u_engine_gate`` passes an edge in every cycle in
       which a term holds or held in the eight before, from the first cycle
       after the synchronized reset. The property on the gates below stays
       as a second check, and the record says whether ``no_hold`` changes an
       output.
     - R65: ``no_hold`` fails the first property in all six runs and passes
       the second. ``make engine-hold-outputs`` finds every output equal in
       all twelve bench runs, which is not a proof for all inputs.
   * - BE-3
     - medium
     - When the arrive stage holds a first beat, the waiting stage holds the
       same pass's second beat, so the scheduler plant differs only if the
       chain's palette flags change on that one edge. Drops are scheduled
       four cycles ahead, so no directed case reaches a difference, and a
       proof on the whole engine is far too large.
     - A local invariant proved on the scheduler, palette and seeder at both
       lane counts from reset with free inputs, with a late append or drop
       as its fault.
     - R66: ``make proof-first-beat`` (proved at eight and four lanes, the
       plant proved harmless) and ``make proof-first-beat-fault``. A drop one
       cycle late keeps the invariant, so the faults are a drop three cycles
       late and a seed two cycles late.
   * - BE-4
     - high
     - The four-lane design file already has twelve runs, sign-off's
       maximum, and the 40-second budget is for all runs together. Extra runs
       or a new stimulus file fail the ``design`` check, since the locked top
       dispatches a fixed test list.
     - The four-lane ``cache`` run takes the seed that kills mutant 108 in
       place of the default. Coverage and mutants at ``pcc_l4`` run again,
       and the extra bench is dropped.
     - R62 to R64: ``cache`` at ``+seed=3``, mutant 108 caught, control 19 of
       20 at a release, coverage unchanged, 5.4 s for the twelve runs.
   * - BE-5
     - high
     - The final netlists are flat, so units cannot be proved separately
       without a flow change. Synthesis already keeps register names and
       polarity, and the free-register job exists because synthesis drops
       unread bits and the layouts add spares. Changing synthesis would move
       the digests of releases 2.0 to 6.0. The plan showed the method on two
       levels only, though the check runs on more.
     - Synthesis and flow untouched. A paired job beside the free one accepts
       the dropped bits and spares as unread, with a clean proof and three
       deep faults on every level that the equivalence check judges, each
       bounded to a few minutes.
     - R67: ``make equiv-paired-checks`` proves all six clean netlists and
       refutes the fault before ``syn_valid``. The three deep faults end with
       no answer on every level and stay open as listed misses.
