R62 to R68: release 6.1, the bench's open faults and a decided equivalence
==========================================================================

Release 6.1 changes no RTL, constraint, flow setting or layout. It adds checks
for four faults that passed every check before: the top engine gate without
its eight-cycle hold (``no_hold``), the scheduler plant that takes a first
beat's distance enables from the chain's palette flags, mutant 108 at four
lanes, and a fault deep in the datapath that the equivalence check of a final
netlist could not decide. The locked bench files are unchanged: ``signoff
lock`` gives ``LOCK PASS``, and ``--only lock`` passes 3 of 3 at each of the
seven levels, on the working tree after R67.

Nothing built moved. ``make synth-digests`` holds the synthesis netlists of
releases 2.0 to 6.0 (``build/r2``, ``build/pcc``, ``build/l4``, ``build/m5``
and ``build/a6``) to ``release_6_1/synth_netlists.sha256``, which was written
from the netlists that CI built on a clean clone of d48fc15, release 6.0's
tip (C22). The working build's netlists are the same bytes. The seven final
DEF digests pass in CI and in ``make signoff``.

R62 to R64: mutant 108 at four lanes
------------------------------------

Sign-off's bench takes twelve runs at most, and ``design_l4.json`` already
had twelve. Its ``cache`` run now takes ``+seed=3``, the stimulus that R39
found to fail on mutant 108 (result buffer 0 marking the cache hits written
for buffer 1), in place of the default seed. The extra bench of
``signoff/pcc_l4.toml`` is gone. The twelve runs take 5.4 s of simulation
together, against 40 s allowed.

R62 ran ``signoff run signoff/pcc_l4.toml --only
lock,design,bench,coverage,mutants`` in the working tree at 5d77bcb (391 s)::

    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 389 s
            note: survivor 102 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
    108,control,caught,"test=cache,seed=3","rtl/pcc_result_buffer.sv:212: u_coder.u_buffer.hit_write_buffer stuck at 0 ..."

R63 was the whole run with ``--record`` on release 4.0's layout in
``build/l4`` (final DEF sha256 7276d0cb..., held by ``make r4-check``), in 36
minutes::

    PASS  mutants      2 of 2 items passed, 2132 s
            note: survivor 102 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pcc_l4: 29 passed; not applicable: frozen, antenna, levels, faults, record

No recorded figure moved, so ``runs/signoff.csv`` is unchanged. R64 ran
``signoff run signoff/pcc_l4.toml --release`` on the same layout and record,
in 41 minutes. At a release sign-off counts the design file's bench alone,
which now catches mutant 108::

    PASS  mutants      2 of 2 items passed, 2325 s
            note: survivor 102 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pcc_l4: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R43 and R44 (release 4.0)
     - R62 to R64
   * - Mutants, all
     - 30 of 30
     - 30 of 30
   * - Control mutants at a release
     - 18 of 20 (survivors 102 and 108); 19 of 20 with the extra bench (R43)
     - 19 of 20 (survivor 102)
   * - Line coverage
     - not recorded by R43 or R44; 99.857% in the working run before them
     - 99.857%, 1,395 of 1,397 lines
   * - Branch coverage
     - not recorded by R43 or R44; 99.56% in the working run before them
     - 99.56%, 453 of 455 branches
   * - Bench run time, twelve runs
     - not recorded
     - 5.4 s of simulation (at most 40 s)

Mutant 102, the scheduler's candidate-clear inversion, stays the one
survivor, proved to change no output of the scheduler at four lanes by
``make l4-proof-mutant105``.

R65: the engine gate's hold
---------------------------

Sign-off's bench may not reach inside the design, so the hold is checked by
a monitor of the project's own (``tb/pcc_engine_hold_monitor.sv``), bound
into the RTL in its own build of the locked bench. ``make engine-hold`` builds
it in the simulator's Verilator form for releases 2.0 to 6.0 at their defines
and clocks and runs the bench's ``idle``, ``partial``, ``workload``,
``reset_core``, ``reset_reg`` and ``reset_both`` runs. Releases 1.0 and 1.1
have no top engine gate and are left out.

The monitor checks two properties:

1. The rule of *Lovell-PCC interface*, section Clocks at idle, as written.
   ``u_engine_gate`` in the top module passes a ``clk`` edge in every cycle in
   which one of its terms is true or was true in any of the eight cycles
   before, counted from the first cycle after the synchronized core reset.
   The terms are computed from the top module's own nets, and the edge is
   counted at the gate's output.
2. Each gate below the top gate has its enable low in every cycle in which
   the top gate passes no edge. The gates below are found by tracing each
   gate's clock in the elaborated RTL (306 below, 23 on free clocks at
   release 6.0), and the monitor also checks that none of them takes an edge
   while the top gate is closed.

All 30 runs pass with no violation (23 s warm)::

    PASS engine-hold 2.0 idle: 5099 cycles judged, 674 of them held open by the rule, 4425 closed; 418 gates below judged ...
    PASS engine-hold 6.0 reset_both: 8091 cycles judged, 7792 of them held open by the rule, 299 closed; 306 gates below judged ...
    30 passed, 0 failed

``make engine-hold-fault`` plants ``no_hold`` in release 6.0's RTL. Property
1 fails in all six runs, property 2 holds in all of them::

    engine-hold-fault no_hold idle: property 1 violated 104 times (first at 200.100 ns), property 2 0 times over 1385874 gate cycles, BENCH PASS
    PASS engine-hold-fault: property 1 failed with the hold removed, in idle partial workload reset_core reset_reg reset_both
    engine-hold-fault: property 2 held in every run

``mk/plants.mk`` now names the check that catches each plant the bench
passes, and ``make bench-plants`` runs it: ``PASS bench-plants no_hold: the
bench passes it, caught by engine-hold-fault``. The list of misses is empty.
A second bad input, the monitor's hold count set to 9 on the correct design,
failed 6 of the 30 runs.

Because the plant fails only the first property, the question is whether it
changes an output. ``make engine-hold-outputs`` runs all twelve bench runs of
``design_a6.json`` on the design and on the plant and folds every output port
into a digest at each ``clk`` edge. The digests are equal in all twelve runs.
Only 25 registers (101 bits) sit directly on the engine gate's output rather
than behind a lower gate: the coder's admit, enable, idle and open-block
registers, the output FIFO's port registers, the SRAM wrappers' read-issued
flags and the pixel buffer's pending and bank-select registers. At the 104 to
680 edges per run that the design passes for the hold alone, none of them
changed. So ``no_hold`` changed no output in these runs. It was not proved for
all inputs: with a free start state each of those registers can load while
no term is true, and whether such a state is reachable was not decided.

R66: the scheduler's first beat
-------------------------------

When the arrive stage holds a pass's first beat, the design takes the
distance enables from ``pass_entries``, which the scheduler registered from
``valid_source`` as the waiting stage took that first beat. The plant
``a6_distance_from_source`` reads ``valid_source`` itself, the chain's palette
flags in the arrive cycle. ``make proof-first-beat`` proves, by k-induction
on the scheduler, the palette and the seeder wired as in the engine, from
reset with every other input free, that on every valid first beat of chain
k the palette flags of chain k equal ``pass_entries``. 58 strengthening
invariants (the stages' phases, chains and pass numbers, drops only at phase
6, appends seven edges behind their request) are asserted and proved beside
it, and cover tasks reach each chain's seed pass and second refinement.

.. list-table::
   :header-rows: 1

   * - Proof
     - Lanes
     - Result
   * - the design
     - 8 and 4
     - proved for all depths, 9 s and 7 s
   * - ``a6_distance_from_source``
     - 8 and 4
     - proved: its enables equal the design's on every first beat
   * - a drop one cycle late (``first_beat_drop_one_late``)
     - 8 and 4
     - proved: the invariant keeps its slack
   * - a drop with the new colors, three cycles late
       (``first_beat_drop_with_colors``)
     - 4
     - proved
   * - the same drop
     - 8
     - counterexample at step 43
   * - the seed palette two cycles late (``first_beat_seed_two_late``)
     - 8 and 4
     - counterexample at steps 11 and 19

The assumptions are ``scan_en`` low, the core reset asserted on the first
edge and free after it, and one clock for the three modules, which the engine
clocks from the same gated clock. The proofs take 50 s together
(``proof-first-beat``, 7 of 7) and the refutations 8 s
(``proof-first-beat-fault``, 3 of 3).

A fault one cycle late does not break the invariant. At eight lanes a chain's
last flag write lands at phase 6 of the next slot, three edges before that
chain next registers its entries, and at four lanes eleven. So the planted
faults that must fail are a drop three cycles late at eight lanes and a seed
load two cycles late at four, where only the seed load can reach that edge.
With the invariant proved, the scheduler plant is harmless: it gives the
design's enables on every first beat, from reset, at both lane counts.
``PCC_AREA_RECOVERY`` changes none of the three modules; each proof checks
that their netlists with and without the define are equal.

R67: equivalence with registers paired
--------------------------------------

The equivalence check of a final netlist leaves registers free, because
synthesis drops register bits that no output reads and the layouts add spare
flops and clock gates. With free registers it decides only a fault next to an
output. The paired job beside it (``make equiv-paired-checks``) matches the
registers by name. ``scripts/register_map.py`` pairs each register bit of the
reference with the netlist flip-flop of the same name, by the polarity that
the cell's state holds, and the pairs go to the checker as hints. The job
claims equality register by register (mode strict). The copy of the netlist
leaves out the spare clock gates, whose gated clock drives nothing, and the
checker accepts the dropped bits and the spare flops as unread.

.. list-table::
   :header-rows: 1

   * - Level
     - Pairs
     - Reference bits without a flop
     - Flops without a reference bit
   * - ``pcc_eco1``
     - 16,567
     - 69
     - 64
   * - ``pcc_r2``, ``pcc_r3``
     - 16,571
     - 69
     - 64
   * - ``pcc_l4``
     - 13,912
     - 69
     - 54
   * - ``pcc_m5``
     - 16,824
     - 69
     - 64
   * - ``pcc_a6``
     - 13,275
     - 69
     - 64

Each level gets four planted faults. The first is the free job's, the last
gate before ``syn_valid`` swapped for its dual. The other three invert the
first input of the gate before a register deep in the datapath, chosen by the
register's name, so each level gets the same fault: ``distance[5]`` of lane
0's unit 0, ``state[5]`` of entry 0's divider, and ``lookup_color[3]`` of
the escape coder. The gate-level bench on release 6.0's copies fails on all
three (distance in ``workload`` and ``seed``, divider in every run tried,
escape in ``cache``), and passes on the clean netlist, so the faults change
outputs.

R67 ran all six levels three jobs at a time (``make -j3 equiv-paired-all
equiv-paired-faults-all``, 300 s budget a job, 4 solver threads):

.. list-table:: Exit code and seconds of each job
   :header-rows: 1

   * - Level
     - Clean netlist
     - Before ``syn_valid``
     - Distance unit
     - Divider
     - Escape coder
     - Peak memory
   * - ``pcc_eco1``
     - exit 0 (proved), 12 s
     - exit 1 (refuted), 35 s
     - exit 2 (no answer), 63 s
     - exit 2 (no answer), 65 s
     - exit 2 (no answer), 68 s
     - 1.6 GB
   * - ``pcc_r2``
     - exit 0 (proved), 12 s
     - exit 1 (refuted), 35 s
     - exit 2 (no answer), 67 s
     - exit 2 (no answer), 63 s
     - exit 2 (no answer), 70 s
     - 1.7 GB
   * - ``pcc_r3``
     - exit 0 (proved), 10 s
     - exit 1 (refuted), 36 s
     - exit 2 (no answer), 71 s
     - exit 2 (no answer), 69 s
     - exit 2 (no answer), 71 s
     - 1.7 GB
   * - ``pcc_l4``
     - exit 0 (proved), 8 s
     - exit 1 (refuted), 34 s
     - exit 2 (no answer), 56 s
     - exit 2 (no answer), 73 s
     - exit 2 (no answer), 66 s
     - 1.5 GB
   * - ``pcc_m5``
     - exit 0 (proved), 12 s
     - exit 1 (refuted), 38 s
     - exit 2 (no answer), 71 s
     - exit 2 (no answer), 71 s
     - exit 2 (no answer), 66 s
     - 1.8 GB
   * - ``pcc_a6``
     - exit 0 (proved), 10 s
     - exit 1 (refuted), 36 s
     - exit 2 (no answer), 60 s
     - exit 2 (no answer), 69 s
     - exit 2 (no answer), 61 s
     - 1.7 GB

R67 took 616 s beside the start of R68 and C24. Every clean netlist is
proved, and the fault before ``syn_valid`` gives a counterexample on every
level. The three deep faults end with no answer
(exit 2, ``unmatched-registers``) on every level, after about a minute. The
checker takes the broken pair of the faulted register for a relation too weak
rather than for a difference, and reports a difference only with a trace from
power-up, which its search does not find through the two to six register
stages between these registers and an output. The free job on release 6.0's
divider fault, with the same 300 s budget, also ended with no answer (exit 2
after 272 s, 2.1 GB). On release 3.0, free registers with the name map as
hints decided the distance and divider faults after 249 s and 205 s and the
escape fault not within 600 s, too close to the budget to hold in CI. The
settled and reset modes gave no answer either.

The 18 deep-fault jobs therefore stay in the check as listed misses. Each
prints ``MISS``, and the check fails if one of them is decided without the
list changing, or if any other job fails. The check that each clean proof can
fail was seen on the faults themselves, which end with no answer and so would
fail as proofs.

In R67 and R68 the faults' summary line still read ``equiv-paired-faults-all:
PASS every planted fault of pcc_eco1 pcc_r2 pcc_r3 pcc_l4 pcc_m5 pcc_a6
found``, above the 18 ``MISS`` lines. A later commit adds ``but the listed
misses (distance divider escape)`` to it.

R68: the recorded run
---------------------

``make signoff`` on a clean clone of ba47f0e, with an empty build folder and
an empty HOME, in 148 minutes (beside C24 for its first 30). It rebuilt
releases 1.0 to 5.0 and release 6.0's layout from the checkout, ran the whole
sign-off of ``pcc_a6`` with ``--record`` and then 48 own checks, each with
its planted faults::

    PASS  mutants      2 of 2 items passed, 2611 s
            note: survivor 102 (control): rtl/pcc_scheduler.sv:214: u_engine.scheduler.candidate_clear inverted
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pcc_a6: 30 passed; not applicable: antenna, levels, faults, record
    PASS r6: build/a6/9_final.def is release 6.0's final DEF (sha256 08763fad1a6f772e)
    PASS bench-plants no_hold: the bench passes it, caught by engine-hold-fault
    PASS engine-hold-fault: property 1 failed with the hold removed, in idle partial workload reset_core reset_reg reset_both
    PASS proof-first-beat: 7 of 7 proved as expected, 57 s
    PASS proof-first-beat-fault: 3 of 3 refuted as expected, 8 s
    PASS synth-digests: the synthesis netlists of r2 pcc l4 m5 a6 equal release 6.0's
    equiv-paired-all: PASS the clean final netlists of pcc_eco1 pcc_r2 pcc_r3 pcc_l4 pcc_m5 pcc_a6
    signoff-a6: PASS the sign-off of pcc_a6 and every own check

The seven digests passed, and the sign-off's figures are R59's: setup +7.5 ps
at SS, hold +10.1 ps at FF, 12,291.7 um2 of standard cells, 71,327 cells at
synthesis, 47.75 cycles a block. ``runs/signoff.csv`` did not change. The
engine gate hold check passed 30 of 30 runs, its output comparison 12 of 12,
and the paired equivalence proved the six clean netlists, refuted the six
faults before ``syn_valid`` and printed the 18 listed misses.

C22 to C24: CI
--------------

``.ci/run`` on clean clones with an empty build folder and an empty HOME:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it added
     - Time
     - Build folder
   * - C22
     - d48fc15
     - release 6.0's CI, whose synthesis netlists gave the synthesis digests
     - 20 min 6 s, beside R62 and R63
     - 17 GB
   * - C23
     - 2a725c4
     - the engine gate hold check with its fault and output comparison, the
       first-beat proofs and the synthesis digests
     - 21 min 48 s, beside R67 and R68
     - 17 GB
   * - C24
     - ba47f0e
     - the paired equivalence on every level, three jobs at a time
     - 31 min 18 s, beside R68
     - 18 GB

Each printed the seven digest lines and ``PASS synth-digests``, and C24 the
six clean proofs, the six refuted faults before ``syn_valid`` and the 18
listed misses.
