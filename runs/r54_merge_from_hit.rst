R54: proof of the merge from a hit
==================================

The plant ``merge_from_hit`` lets the escape coder of release 5.0 take the
other half-word of a miss from the latest earlier escape of the block at the
sibling index, hit or miss, where the design takes the latest earlier miss. It
survives every case of the directed cache bench. ``make proof-merge-from-hit``
now proves that it changes no outcome. The escape coder (``pcc_escape_coder``
under ``PCC_WIDE_SRAMS``, with both ``pcc_sram_256x64`` wrappers and their
clock gates) and its planted copy give the same value on every output in every
cycle, from any power-up state that both copies share. Pairing the power-up
state is needed because ``hit_write_slot`` has no reset.

The two copies stand side by side in one harness, with the same inputs and
clocks. SymbiYosys reads them with Yosys's ``read_slang``, turns every clock
gate into a flip-flop enable (``formalff -declockgate``), so that a solver
step is one cycle, and proves the harness by k-induction at depth 2 with
Yices. A plain miter does not close. ``abc pdr`` on it had no result after 15
minutes, because the merge from a hit is harmless only through a fact that
spans the block: a hit's color equals what the cache held for that entry when
the block started, or the color of the latest earlier escape at that index.
The harness therefore also proves 49 assertions of invariants of the
reference copy and the equality of all 55 registers of both copies apart from
``table_other``, whose words must be equal once their escape is decided in a
tracked word.

Reduction of the memories
-------------------------

Each of the four macros (two in each copy) is replaced by a model that holds
one word, at an address chosen freely at the start and the same for every
macro. A read of any other address returns a free word, the same in both
copies when both read the same address. This is sound for the claim. Take any
run of the real design in which an output differs, and the first cycle in
which an output or a word of the cache differs between the copies. Choose that
word as the tracked one. Up to that cycle both copies hold the same cache, so
the free words can follow the real contents and the model repeats the run. In
that cycle either an output or the tracked word differs, and both are
asserted. The model drops the writes made before the first reset ends. They
come from the power-up state, and the sweep that follows every reset rewrites
each word before the first lookup.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - ``scan_en`` is low
     - The flops form scan chains when it is high, which the RTL does not
       model (*Lovell-PCC interface*, section Scan test).
   * - The coder clock is gated as in ``pcc_coder``, by a register on the
       free clock that is set during reset and while ``busy`` was high at
       the edge before
     - The gate's other terms (open blocks, block start, mapper busy) are
       left free. Without the gate, a stopped coder clock could let the next
       lookup overwrite a read register before its decision. That is
       reasoned, not shown: a search for such a trace with a free gate ran
       out of its 10 minutes.
   * - The core reset is asserted at the first two edges and free after
     - Two edges reach the escape coder through the coder gate from any
       start. The interface asks for four (*Lovell-PCC interface*, section
       Resets).
   * - ``slot_count`` is at most 8 when a block starts
     - The escape selector marks at most the first eight distant pixels of a
       block, and the result buffer's count is their sum (*Lovell-PCC
       interface*, section Palette computation). With 9 to 15 the read counter
       wraps and slot 0 is looked up twice.
   * - Both copies start in the same state
     - All 63 registers of each copy are paired at the first step.

A stop of the coder's own free clock (the engine gate) stops both clocks of
the escape coder together, and the proof does not see it. The escape coder's
own assertions (``sweep_start`` only when idle, a shift of at most 9) are left
out of both copies and not assumed, so the proof does not depend on them.

Results
-------

::

    proof merge_from_hit: engine_0 (smtbmc yices) returned pass for basecase
    proof merge_from_hit: engine_0 (smtbmc yices) returned pass for induction
    proof merge_from_hit: successful proof by k-induction.
    proof merge_from_hit: DONE (PASS, rc=0)
    proof merge_from_hit: PASS (equivalent as expected, 161 s)

    proof stale_half_word: Output 2 of miter "model/design_aiger" was asserted in frame 270
    proof stale_half_word: the simulator confirms the trace, build/proofs/merge/stale_half_word/cache/deep.vcd
    proof stale_half_word: counterexample: (planted_hit_write == reference_hit_write) fails at cycle 270
    proof stale_half_word: PASS (different as expected, 80 s)

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``proof-merge-from-hit``
     - equivalent, base case 2 s, induction 158 s
     - 161 to 176 s over three runs
   * - ``proof-merge-from-hit-fault``
     - counterexample at cycle 270, ABC search 67 s
     - 70 to 80 s over three runs
   * - ``proof-mutant105``, ``proof-mutant105-fault``
     - equivalent, and the fault not equivalent, unchanged
     - 2 s and 3 s

The fault target runs the same harness on ``stale_half_word``, which the
directed bench catches in cases 1 to 10. A refutation checks the outputs
alone and keeps to traces of the real macros: every word but the tracked one
holds the sweep's zeros, and misses may write the tracked word only. Both
copies start from all zeros. After a one-cycle job that writes the model, ABC
merges what both copies share (``scorr``) and runs BMC to 320 cycles. Without
``scorr``, BMC on a first version of this model had reached cycle 138 after
200 s. The trace is replayed
in Yosys's simulator on the whole model. After the reset and the 256-cycle
sweep, a block of two escapes at indices 1 and 0, both misses, writes word 0
of macro 0 twice. The planted copy takes the second write's other half from
the read register, which still holds the word's swept zeros, and so erases the
first miss's entry. A block with one escape of that color at index 1 then hits
in the reference and misses in the planted copy, and ``hit_write`` differs at
cycle 270. This is directed case 1.

Checks of the proof
-------------------

The plants ``own_lookup_half`` and ``wrong_half_select`` fail the same
induction (the other half-word's equality and the tracked word's equality
break), so the target fails on them. A time-out (``PROOF_TIMEOUT=30``) and an
induction that fails fail the target too. A copy of the harness that asserts
the two merge searches always choose the same slot gave a real trace at cycle
264. A block of three escapes has a miss at index 0, a hit of the same color
at index 0 and an escape at index 1. The reference merges from the miss and
the planted copy from the hit, with the same other half-word. So the plant's
changed search is reached, and the proof covers it. That copy is not part of
the make targets.

Not checked
-----------

- The proof is of the RTL. The netlist's equality with the RTL is the
  equivalence check's.
- The soundness of the memory reduction and of dropping the writes before the
  first reset is argued above, not proved by a tool.
- Scan mode, and a coder clock gated in other ways than ``pcc_coder`` does,
  are not covered.
- The refutation's trace starts from all zeros with the tracked word at
  address 0. It shows one counterexample, not every one.
