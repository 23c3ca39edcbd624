Interface corrections after release 6.1
=======================================

*Lovell-PCC interface* and the integration notes were corrected in nine
places where they said something that the design does not do, or left a
reader to guess. Only those two documents changed: no RTL, constraint, flow,
test, view or layout file, and no run of the flow or of sign-off. Release
6.1's figures and digests stand as recorded in ``r62_r68_release_6_1.rst``.

Where each point came from
--------------------------

Points 1 to 5, 7 and 9 were found by simulations at the ports of releases
3.0 to 6.0 (eight and four lanes, ten and seven SRAMs) that are not part of
this repository. They were not repeated here. For points 3 and 4 the RTL was
read and agrees: the ingress takes ``tile_start`` from the first beat's
``pix_tile_start`` and passes a cut block's cache clear, not its tile start,
to the block that cut it; the escape coder skips lookups when the block's
``cache_enable`` is 0, while the clear sweep runs for any block that takes a
pending clear.

1. ``pix_ready`` alternates 1, 0 while a started block lacks only its last
   beat and no block may start after it, since the ingress decides ready one
   cycle before it frames the beat on the ports. The Pixel stream paragraph
   now says that its list of low cases is complete and names this one (one
   more case was named later, below).
2. The claim that blocks at the engine's rate never see ``pix_ready`` low
   held only with no two consecutive blocks in one column (a tile one block
   wide ran at 78 to 81 cycles a block) and no cache clear.
3. The header's ``tile_start`` and ``cache_clear`` describe the block's own
   request, not the state after ``rst_n``; a cut block's ``pix_tile_start``
   is dropped with it.
4. With ``cache_enable`` at 0 a pending clear is still taken and empties the
   cache.
5. ``STATUS.idle`` reads 0 from a block's first beat and briefly after any
   accepted beat; ``config_busy`` is 1 after a core reset until the reload;
   ``core_in_reset`` follows the synchronized ``rst_n`` only; ``DROPPED``
   counts a run of stray beats at its first beat.
6. The write time. See below.
7. ``syn_valid`` itself holds while stalled, until ``rst_n`` falls.
8. The register reset's length and the clocks' range. See below.
9. Scan inputs may change from the mean clock arrival at the registers, as
   the integration notes' port budgets say, not from the edge at the pin.

Points 6 and 8: the write bound and the clocks
----------------------------------------------

Both figures were derived from ``rtl/pcc_regfile.sv`` and
``rtl/pcc_config_core.sv``. A write seen at ``reg_clk`` edge 0 loads the
holding register at edge 1, or once the earlier transfer's handshake is back
at idle: its request fell at that transfer's completing edge, the core drops
``config_done`` at the third ``clk`` edge after (two synchronizer stages and
one register), the register file's two-stage synchronizer takes that in, and
the handshake returns to idle one edge later. The new request then crosses
the same way, the core loads the copy at the edge that raises
``config_done``, and ``reg_ack`` is seen three ``reg_clk`` edges after the
first edge that samples it. With the earlier transfer completing two edges
before edge 0 (the least that the port rules allow) this gives at most 6 +
2 floor(3 T_clk / T_reg_clk) edges, and with each of the four synchronizers
resolving one edge late at most 8 + 2 floor(4 T_clk / T_reg_clk): the
interface's "at most 8 ``reg_clk`` cycles plus 8 ``clk`` cycles".

The register reset must outlast the core's answer to a transfer that it
cuts: the register file's status synchronizer is cleared by the reset and
takes the core's ``config_done`` afresh from the first edge after release,
while the core needs up to three ``clk`` edges after the request falls to
drop it, four with a late synchronizer. Hence "4 ``reg_clk`` cycles and 6
``clk`` cycles, whichever is longer".

Several figures of the interface are counted in ``reg_clk`` edges around a
core reset: ``DROPPED`` may read any value only at reads started in the
first three ``reg_clk`` edges after ``rst_n`` falls, and a write that the
core had loaded may still be acknowledged in the next five. Both assume that
the core's reset takes hold (three ``clk`` edges) well inside a ``reg_clk``
cycle or two. The functional range stated at the ports is therefore any rate up to each
clock's rated one, with ``clk`` at least twice as fast as ``reg_clk``, which
the design supports at every rate inside it; slower ``clk`` rates are not
claimed.

These derivations were checked in a simulation of the two modules alone
(``cache_ready`` held at 1, behavioural clock gates), outside the repository
and not committed, since this change adds no test. Back-to-back writes, with
``reg_req`` low for one cycle between, took 5, 7, 9 to 11, 14 and 22
``reg_clk`` cycles at ``clk`` periods of 606 ps, 2.5, 5, 10 and 20 ns
(``reg_clk`` 5 ns, six clock phases each), within the bound. With ``rst_n``
falling at random times in 300 writes, the last acknowledge came at most 3,
3, 4, 4, 5 and 8 ``reg_clk`` edges after the fall at ``clk`` periods of
606 ps, 1.67, 2.5, 3.33, 5 and 12 ns, and ``DROPPED`` read from the fourth
edge after the fall was 0 in every case up to 3.33 ns and in none at 5 and
12 ns: the reason for the lower bound on ``clk``. The two-module simulation
has no synchronizer that resolves late, which the bound allows for.

The locked bench agrees at the rated clock: ``make bench-lanes8`` (working
tree, 12 of 12 runs pass) prints ``reset_reg: 14 register resets, 4
transfers cut, writes take 6 to 40 cycles``, counting the edges from the one
that sees the request to the one that sees ``reg_ack``, both included, so one
more than the cycles: 5 cycles for a write alone, and more only for writes held by the reload after a register
reset. The port-level measurement behind point 6 gave at most 9 cycles at 606 ps
back to back, where this derivation allows 8. That difference was not
resolved here: if that measurement counted edges as the locked bench does, the two
agree.

A later correction: ``pix_ready`` after a block's first beat
------------------------------------------------------------

The same port-level simulations later found ``pix_ready`` low for one cycle
right after a block's first beat, in two cases: the beat cut a block that
lacked only its last beat while no block could start after it (``CONTROL.enable``
0, or every slot in use with ``syn_ready`` held at 0), or it was taken at a
boundary in the last cycle before a load of ``CONTROL.enable`` 0 took effect.
The block's second beat waits one cycle; the block is taken whole and codes
correctly. Only the Pixel stream paragraph changed, to say that two beats of
a block can wait one cycle each and to name these two cases.

The cause was read from ``rtl/pcc_ingress.sv`` and not simulated here. The
register that drives ``pix_ready`` in cycle c+1 is loaded at the end of
cycle c from the frame state after the beat taken in cycle c-1, so a first
beat taken in cycle c is not yet counted. In the cut case the state is still
the cut block's, lacking its last beat, where ready is ``start_allowed`` (0)
or the inverse of the current ready (0, since the first beat was just taken).
In the boundary case ready is ``start_allowed``, which the load of
``CONTROL.enable`` 0 has just cleared. In cycle c+1 the new block's first beat
is framed, and with fewer than seven beats framed ready is 1 again. At a
boundary the slot count cannot make ``start_allowed`` fall in cycle c, since
``occupied`` changes there only by a slot release or by the first beat framed
in cycle c-1, and ``cache_ready`` and ``config_loaded`` fall only at a core
reset, so no other case makes ``pix_ready`` low inside a started block.
