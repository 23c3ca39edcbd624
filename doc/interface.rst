Lovell-PCC interface
====================

Lovell-PCC codes 8x8 blocks of 4:4:4 pixels as palette, index-run and escape
syntax. You send it blocks on the pixel stream, program it through the register
port, and take the syntax from a 64-bit stream. This page gives everything that
is visible at the ports and registers. A decoder or a testbench can be written
from it alone.

Ports
-----

All ports of the pixel and syntax streams are synchronous to ``clk``. The
register port is synchronous to ``reg_clk``. The two clocks are unrelated. In
functional operation each may run at any rate up to its rated one (table
below), with ``clk`` at least twice as fast as ``reg_clk``; scan test has its
own rates.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.65 GHz (release 3.0; 1.5 GHz up to release 2.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - Beat accepted when ``pix_valid`` and ``pix_ready`` are both high
   * - ``pix_data``
     - in
     - 240
     - ``clk``
     - Eight pixels of one block row
   * - ``pix_first``
     - in
     - 1
     - ``clk``
     - First beat of a block
   * - ``pix_col``
     - in
     - 8
     - ``clk``
     - Block column within its tile, sampled with the first beat
   * - ``pix_top``
     - in
     - 1
     - ``clk``
     - Block lies in the first block row of its tile, sampled with the first beat
   * - ``pix_tile_start``
     - in
     - 1
     - ``clk``
     - First block of a tile, sampled with the first beat
   * - ``syn_valid``
     - out
     - 1
     - ``clk``
     - Word valid
   * - ``syn_ready``
     - in
     - 1
     - ``clk``
     - Word taken when ``syn_valid`` and ``syn_ready`` are both high
   * - ``syn_data``
     - out
     - 64
     - ``clk``
     - Syntax word
   * - ``syn_first``
     - out
     - 1
     - ``clk``
     - First word of a block
   * - ``syn_last``
     - out
     - 1
     - ``clk``
     - Last word of a block
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Transfer request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Transfer done, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs (16 on ``clk``, bit 16 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs

``scan_en`` and ``scan_mode`` must be held at 0 in functional operation. The
scan outputs are driven low in the RTL and connected to the chains at layout.
Scan test is described under its own heading below.

Pixel stream
------------

A pixel has three 10-bit components. Pixel ``p`` of a beat (0 to 7, left to
right) occupies ``pix_data[30p+29:30p]``, and component ``c`` of it lies at bits
``10c+9:10c`` of the pixel. A block is eight beats, rows 0 to 7 from top to
bottom. ``pix_first`` is high on the first beat of each block and low on the
other seven. ``pix_col``, ``pix_top`` and ``pix_tile_start`` are read only on a
first beat.

The ingress counts beats from each accepted ``pix_first`` beat. The stream may
pause between any two beats (``pix_valid`` low). Framing errors are handled as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beats before the first ``pix_first`` after ``rst_n``
     - Accepted and discarded, not counted
   * - A ``pix_first`` beat arrives before the current block has eight beats
     - The cut block is discarded, its ``pix_tile_start`` is dropped with it, and
       ``DROPPED`` increments. The new beat starts a block.
   * - A beat without ``pix_first`` arrives after a complete block
     - Accepted and discarded, with the following beats up to the next
       ``pix_first``. ``DROPPED`` increments once, at the run's first beat.

``pix_ready`` is low only in these cases: while ``rst_n`` is asserted, until the
color cache has been cleared after reset, until the core holds a configuration
from the register file, while all sixteen block slots of the pixel buffer are in
use, and while ``CONTROL.enable`` is 0 at a block boundary. A block's slot is in
use from its first beat, and the rest of a started block is always taken.
Because ``pix_ready`` is decided a cycle ahead, two of its beats can wait one
cycle each. While the block lacks only its last beat and no block may start
after it (``CONTROL.enable`` 0 or every slot in use), ``pix_ready`` is high only
in every other cycle. In the cycle after a block's first beat, ``pix_ready`` can
be 0 if that beat cut a block in that state or was taken as ``CONTROL.enable`` 0
was loaded. The engine takes one block every 48 cycles at eight lanes. Beats
offered faster than that fill the sixteen slots, and ``pix_ready`` then falls
until a slot is free. Blocks offered at the
engine's rate or slower, with the syntax stream not held and no two consecutive
blocks in one column, never see ``pix_ready`` low: the pixel buffer's bank
conflicts are absorbed inside. In a tile one block wide each block waits for the
store of the block above it, and a cache clear holds the lookups for its
256-cycle sweep, so ``pix_ready`` can fall in the blocks after a clear.

Syntax stream
-------------

Each block is coded as one bit string. The string is cut into 64-bit words, with
the first bit of the block at ``syn_data[63]`` of its first word, and the last
word is padded with zeros. ``syn_first`` is high on a block's first word and
``syn_last`` on its last. A block of one word has both. While ``syn_valid`` is
high and ``syn_ready`` is low, ``syn_valid``, ``syn_data``, ``syn_first`` and
``syn_last`` hold their values until ``rst_n`` falls. Every field below is
written with its most significant bit first. Blocks leave in the order in which
they arrived.

.. list-table:: Block syntax
   :header-rows: 1

   * - Field
     - Bits
     - Description
   * - ``palette_size_minus_one``
     - 3
     - n - 1, where n (1 to 8) is the number of palette entries
   * - ``escape_count``
     - 4
     - Number of escape pixels, 0 to 8
   * - ``escape_shift``
     - 4
     - Quantization shift in force for the block
   * - ``tile_start``
     - 1
     - The block carried ``pix_tile_start``, so the predictor was emptied before
       it (``rst_n`` sets no bit)
   * - ``escape_enable``
     - 1
     - ``CONTROL.escape_enable`` in force for the block
   * - ``copy_above_enable``
     - 1
     - ``CONTROL.copy_above_enable`` in force for the block
   * - ``cache_enable``
     - 1
     - ``CONTROL.cache_enable`` in force for the block
   * - ``cache_clear``
     - 1
     - The block took a pending clear, so the cache was emptied before it
       (``rst_n`` sets no bit)
   * - reuse flags
     - 32
     - One per predictor entry, entry 0 first
   * - new entries
     - 30 each
     - The palette entries that the predictor does not hold
   * - index map
     - varies
     - Runs in snake order, row by row
   * - escapes
     - varies
     - One record per escape pixel, in raster order

The header is 16 bits.

Palette and predictor
^^^^^^^^^^^^^^^^^^^^^

The predictor is a list of up to 32 colors (30 bits each). It is empty after
``rst_n`` and is emptied before a block that carries ``pix_tile_start`` is
coded. Reuse flag ``j`` is 1 when predictor entry ``j`` exists and equals a
palette color. The coded palette lists the reused colors in predictor order,
followed by the new colors. A new entry is written as component 0, then 1, then
2, 10 bits each. After the block, the predictor holds the coded palette in its
order, followed by the earlier predictor entries whose reuse flag was 0, in
their order, cut at 32 entries. The palette colors of a block are distinct, so
no predictor color is listed twice.

Index map
^^^^^^^^^

Each pixel that is not an escape carries the coded index of its palette color.
An escape pixel carries index n. The number of symbols is n, plus one when
``escape_count`` is not 0. An index is written in ``index_bits`` =
ceil(log2(symbols)) bits, so a block with one symbol writes no index bits.

Rows are scanned in snake order: rows 0, 2, 4 and 6 from column 0 to 7, and rows
1, 3, 5 and 7 from column 7 to 0. Runs never cross a row. A run is one of two
kinds.

* An INDEX run: ``index`` (``index_bits``), then the run length minus one.
* A COPY_ABOVE run: the run length minus one. Each pixel of the run takes the
  index of the pixel directly above it (same column, previous row).

In rows 1 to 7, when ``copy_above_enable`` is 1, each run begins with a one-bit
kind, 1 for COPY_ABOVE and 0 for INDEX. In row 0, or when
``copy_above_enable`` is 0, every run is an INDEX run and has no kind bit.

A run length minus one, v (0 to 7), is written as an order-0 Exp-Golomb code:
m zeros, where m = floor(log2(v + 1)), followed by v + 1 in m + 1 bits. The
codes are ``1``, ``010``, ``011``, ``00100``, ``00101``, ``00110``, ``00111``
and ``0001000``.

The engine forms runs greedily. At the first pixel of a run in snake order, it
starts a COPY_ABOVE run if COPY_ABOVE is allowed there and the pixel's index
equals the index above it. That run grows while each next pixel of the row
equals the pixel above it. Otherwise it starts an INDEX run, which grows while
each next pixel has the same index.

Escapes
^^^^^^^

Each escape record starts with a hit flag. A hit (flag 1) is followed by a
10-bit cache index. A miss (flag 0) is followed by the quantized color,
component 0 first, 10 bits each. When ``cache_enable`` is 0 the flag is always
0 and escapes neither read nor write the cache. A pending clear is still taken
and empties it.

A component v is quantized with the block's shift s as v when s is 0, and as
(v + 2^(s-1)) >> s when s is 1 to 9.

Color cache
^^^^^^^^^^^

The color cache has 1,024 entries, each empty or holding a quantized color. It is
empty after ``rst_n``, and is emptied before a block whose ``cache_clear`` bit
is set is coded. The index of a quantized color (q0, q1, q2) is

  h = q0 XOR rotl10(q1, 3) XOR rotl10(q2, 7)

where rotl10(x, k) rotates the 10-bit value x left by k bits. An escape hits when
entry h holds the same quantized color, and is coded with index h. A miss writes
the color into entry h, replacing what was there. The escapes of a block are
looked up and written one after another in raster order, so a later escape of
the same block sees the writes of the earlier ones.

Palette computation
-------------------

The syntax depends on the palette that the engine finds, so a decoder does not
need this section, but a bit-exact reference model does.

The distance between a pixel and a palette entry is the sum of the absolute
differences of the three components (0 to 3,069). A pixel's nearest entry is
the valid entry with the smallest distance, and the lowest index among equal
distances. The palette has eight entries, each valid or not.

#. **Seed.** The palette starts with the palette stored for the block's column
   (its entries and valid flags), or with no valid entry when ``pix_top`` is
   set or when no block of that column has been processed since ``rst_n``. For
   each row in order, every pixel is a candidate whose distance to every
   seeded entry exceeds ``SEED_THRESHOLD`` (every pixel is a candidate when no
   entry was seeded). The lowest-column candidate whose color is not equal to
   a color appended earlier in this block is appended to the lowest invalid
   entry, while an invalid entry is left. At most one color is appended per
   row, and the distances always refer to the seeded entries only.
#. **Refinement.** Passes 1 to ``MAX_PASSES`` each assign every pixel to its
   nearest entry and then move each valid entry with a count c greater than 0
   to floor((sum + floor(c/2)) / c) in each component, where sum is the
   component sum of its pixels. An entry that no pixel chose becomes invalid.
   After pass 2, 3 or 4, when no pixel's nearest entry differs from the pass
   before, the remaining passes are skipped, since they would not change the
   palette.
#. **Store.** The palette after the last refinement pass, with its valid flags,
   is stored for the block's column.
#. **Final pass.** Each pixel is assigned to its nearest entry. When
   ``escape_enable`` is 1, the first eight pixels in raster order whose distance
   to their nearest entry exceeds ``ESCAPE_THRESHOLD`` become escapes. An entry
   is used when a pixel that is not an escape chose it. The block's palette is
   its used entries. An unused entry is left out of the palette, the syntax and
   the predictor. New entries are coded in increasing entry order.

Because ties go to the lower index, a valid entry equal to a lower one is
never chosen, so the palette never holds one color twice. At most eight pixels
are escapes, so n is at least 1.

Blocks are seeded, refined and stored in arrival order. A block waits before
its seed pass while an earlier block of the same column has not stored its
palette, so the result never depends on timing.

Register port
-------------

A transfer starts on the first ``reg_clk`` edge at which ``reg_req`` is high
after being low, with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
``reg_ack`` is high for exactly one cycle to end it, and ``reg_rdata`` holds the
read value in that cycle. You must hold ``reg_req`` and the other inputs until
``reg_ack``, and bring ``reg_req`` low for at least one cycle after it.

A read is acknowledged two cycles after its request is seen. A write updates the
register file, then sends the whole configuration to the core, and is
acknowledged once the core has loaded it: at most 8 ``reg_clk`` cycles plus 8
``clk`` cycles after its request is seen, unless a reset or the reload after one
holds it. The bound counts two synchronizer stages each way and the core's load,
for the transfer and for the earlier transfer's return to idle, and one late
edge at each synchronizer. Writes to read-only or unused addresses change no register
but are acknowledged the same way. Reads of unused addresses return 0, bits
outside a register's fields read 0, and writes to them are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5043_43nn
     - nn is ``LANES``
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_000F
     - bit 0 ``enable``, bit 1 ``escape_enable``, bit 2 ``copy_above_enable``,
       bit 3 ``cache_enable``, bit 4 ``cache_clear`` (write 1, reads 0)
   * - 0x02
     - ``SEED_THRESHOLD``
     - RW
     - 0x0000_0040
     - bits 11:0
   * - 0x03
     - ``ESCAPE_THRESHOLD``
     - RW
     - 0x0000_0100
     - bits 11:0
   * - 0x04
     - ``ESCAPE_SHIFT``
     - RW
     - 0x0000_0002
     - bits 3:0, a write above 9 stores 9 (only bits 3:0 of the write are
       read, so 0x10 stores 0)
   * - 0x05
     - ``MAX_PASSES``
     - RW
     - 0x0000_0004
     - bits 2:0, a write of 0 stores 1 and a write above 4 stores 4 (only
       bits 2:0 of the write are read)
   * - 0x06
     - ``STATUS``
     - RO
     - 
     - bit 0 ``idle``, bit 1 ``config_busy``, bit 2 ``core_in_reset``
   * - 0x07
     - ``DROPPED``
     - RO
     - 0
     - bits 7:0, framing errors seen, held at 255 until ``rst_n``
   * - 0x08
     - ``REVISION``
     - RO
     - 0x0000_0001
     - bits 7:0, metal revision of the macro, 1 in release 1.1 (release
       1.0 reads 0 here); writes are acknowledged and change nothing

``STATUS.idle`` is 1 when no block is held anywhere in the engine and every
syntax word has left. A block is held from its first beat, and ``idle`` can read
0 for a few cycles after any accepted beat, a discarded one too.
``config_busy`` is 1 while a configuration transfer is waiting or in progress.
After a core reset, ``config_busy`` is 1 until the core has loaded the register
file's contents. ``core_in_reset`` is 1 while the synchronized ``rst_n`` is
asserted, not during the sweep after it. The
status bits and ``DROPPED`` are synchronized into ``reg_clk`` and lag the core
by up to three ``reg_clk`` cycles. ``DROPPED`` counts in Gray code inside the
core, so a read returns a count that was true within that lag.

Either reset disturbs these reads for three ``reg_clk`` edges.

* ``rst_n`` clears the count in the core as it falls, and several Gray bits
  change at once. A read that starts at one of the first three ``reg_clk``
  edges after ``rst_n`` falls may return any value. A read that starts at a
  later edge returns 0 until the next framing error.
* ``reg_rst_n`` clears the synchronizers in the ``reg_clk`` domain, while the
  core keeps its count and its state. Count the ``reg_clk`` edges from the
  first one at which ``reg_rst_n`` is high. The port takes no transfer at the
  first two. A read that starts at the third returns 0 in ``DROPPED``, and
  ``STATUS`` reads 0 in ``idle`` and 1 in ``core_in_reset``, whatever the core
  holds. A read that starts at the fourth edge or later returns the values of
  the core. When ``reg_rst_n`` rises close to an edge, its synchronizer may
  take it one edge later, and the window moves with it.

Configuration in the core
^^^^^^^^^^^^^^^^^^^^^^^^^

The core holds a copy of ``CONTROL`` bits 0 to 3, ``SEED_THRESHOLD``,
``ESCAPE_THRESHOLD``, ``ESCAPE_SHIFT`` and ``MAX_PASSES``. A block takes the copy
that is in force when its first beat is accepted, and keeps it to the end. When
a write is acknowledged, every block whose first beat is accepted afterwards
uses the new values. Blocks whose first beat is accepted between the write's
request and its acknowledge may use either set, but the change lands on exactly
one block boundary: once a block has used the new set, every later block does.

A write of ``CONTROL`` with ``cache_clear`` at 1 makes the core clear the color
cache once. The core marks a clear as pending when it loads that transfer. The
next block whose first beat is accepted takes the pending clear, which then
ends. That block's header has ``cache_clear`` set, and the cache is emptied
before its first escape is looked up. A later transfer that does not carry the
bit leaves a pending clear in place. A clear that is still pending when
``rst_n`` is asserted is dropped, since the reset empties the cache anyway. A
block that is cut by a misplaced ``pix_first`` passes the clear that it took on
to the block that cut it.

Resets
------

Both resets are asynchronous inputs. Each is synchronized into its own clock
domain, for assertion and release alike, so the logic enters and leaves reset
on clock edges of its own domain. Assert both together at power-up, with both
clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the core: blocks in flight, the predictor, the stored palettes'
       valid flags, the pending cache clear and the core's configuration copy.
       The color cache is emptied in 256 cycles after release.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 6 ``clk`` cycles, whichever is longer
     - Sets the registers to their reset values and ends any transfer on the
       port without an acknowledge. The core keeps its configuration copy.

``pix_ready`` and ``syn_valid`` fall within two ``clk`` cycles of ``rst_n``
falling, since the reset is synchronized before it gates them. From then until
the color cache has been emptied and the core has loaded a configuration from
the register file, ``pix_ready`` is low and no write is acknowledged. The sweep
keeps ``pix_ready`` low for at least 256 cycles after the synchronized reset is
released. A write that the core had already loaded when ``rst_n`` fell may still
be acknowledged during the next five ``reg_clk`` cycles, since its acknowledge
was already crossing back. A block whose syntax was cut by the reset ends without
``syn_last``, and the next word after the reset is a first word, marked by
``syn_first``. A receiver discards an unfinished block when a word with
``syn_first`` arrives. Beats offered after the reset are discarded until one
carries ``pix_first``. The register file sends its whole contents to the core
after the core leaves reset, so the first block after a core reset uses the
programmed values.

``reg_ack`` falls within two ``reg_clk`` cycles of ``reg_rst_n`` falling and
stays low while the register reset lasts. A read that is raised as the
register reset ends is acknowledged up to four cycles after it is raised. A
write raised then waits for the transfer of the reset values, as described
below. A configuration transfer that was in progress either completes in the core with the whole set that was
sent, or is not loaded. When the register reset ends, the register file sends
its reset values to the core. A write that had been requested but not
acknowledged must be requested again.

Clocks at idle
--------------

In release 2.0 the block stops its own clocks when it has no work. Nothing of
this is visible at the ports: every port behaves cycle for cycle as in release
1.1, and the register map, ``REVISION`` included, is unchanged.

``clk`` reaches the block's logic through one engine gate and, below it, the
gates of each unit and register group. The engine gate feeds the pixel buffer,
the engine and the coder with the output FIFO. Each of the ten SRAMs has a gate
of its own below it, open only in the cycles in which the SRAM is read or
written, and each SRAM's read register is clocked only in the cycle after a
read.

.. list-table::
   :header-rows: 1

   * - Part
     - Clock
     - At idle
   * - Ingress (``pix_*`` handshake, framing, slot ring)
     - ``clk``
     - runs, so that the first beat after idle is taken and written at once
   * - Configuration core and the ``clk`` synchronizers
     - ``clk``
     - runs, so that a register write is loaded at idle
   * - Register file and the ``reg_clk`` synchronizers
     - ``reg_clk``
     - runs
   * - Pixel buffer, engine, coder, output FIFO
     - behind the engine gate
     - stopped
   * - SRAMs and their read registers
     - behind their own gates, below the engine gate
     - stopped
   * - ``DROPPED`` counter
     - behind its own gate, open on a count step or while the core reset is
       asserted
     - stopped

The engine gate is open while any of the following holds, and for eight
``clk`` cycles after the last of them ends:

- the synchronized ``rst_n`` is asserted,
- the ingress holds an accepted beat or a block in the pixel buffer,
- the engine or the coder has a block in flight,
- ``syn_valid`` is high,
- the color cache is being cleared,
- a configuration transfer is in progress in the core.

Each term comes from a register. A beat accepted at idle opens the gate in the
cycle in which it is written to the pixel buffer, so no beat is lost and
``pix_ready`` keeps the timing of release 1.1. The eight cycles after the last
word leaves let the coder's end-of-block flags and ``STATUS.idle`` settle.

Because the gate is open while the synchronized ``rst_n`` is asserted, a core
reset acts on every register of the engine and the coder also when it comes at
idle, and the color-cache sweep after it keeps the gate open. ``rst_n`` alone
still clears ``DROPPED``. A register reset (``reg_rst_n``) touches only the
register file, as before.

Clock rate and port timing
--------------------------

Release 3.0 is a speed grade of release 2.0: ``clk`` runs at up to 1.65 GHz
(606.1 ps) at SS, 0.63 V, 100 C, against 1.5 GHz (666.7 ps) in releases 1.0 to
2.0. Its function, handshakes, register map (``REVISION`` included), clock
gating and every latency in cycles are release 2.0's. Release 3.0 adds no
cycle anywhere: not from a block's last beat to its first syntax word, not in
any SRAM access, and not at wake-up from idle. A block still takes 48 cycles
at most at eight lanes, so the block codes 2.2 Gpixel/s at 1.65 GHz. The
refinement loop keeps its 8 cycles from a pass's last beat to the updated
palette at the lanes.

The port budgets are unchanged. Each counts from the mean clock arrival at the
registers behind the ports, and is the time that you may spend outside the
macro:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Left inside at 1.65 GHz
   * - ``pix_*`` inputs, ``pix_ready``
     - ``clk``
     - 270 ps
     - 316 ps (606.1 ps less 270 ps and 20 ps of setup uncertainty)
   * - ``syn_*`` outputs, ``syn_ready``
     - ``clk``
     - 300 ps
     - 286 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
     - 2.48 ns

Every port enters or leaves the block at a register, with three pieces of
logic between pin and register, as in release 2.0, each timed within the
budgets above:

- ``syn_ready`` selects, in the cycle in which a word is taken, between two
  next states prepared for the port registers (``syn_data``, ``syn_first``,
  ``syn_last`` and the valid bit behind ``syn_valid``), the one-word queue
  behind them and the output FIFO's read bookkeeping (the words held, the
  count of words downstream, the end-of-block flags). Registering it would
  send a word twice: a word taken at edge k would still be offered at edge
  k+1.
- ``pix_ready`` and ``syn_valid`` are each the AND of a register with the
  synchronized core reset, so that both fall within two ``clk`` cycles of
  ``rst_n`` falling (section Resets).
- ``pix_valid`` meets ``pix_ready`` in one AND gate, whose output is the beat
  register's valid bit and the enable of the clock gate of the beat registers,
  which take ``pix_data``, ``pix_first``, ``pix_col``, ``pix_top`` and
  ``pix_tile_start`` at the pins.

Scan test
---------

The macro has 17 scan chains, 16 on ``clk`` and one on ``reg_clk``. The tester
runs every pattern at 100 MHz on both clocks, in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - What the tester does
   * - Shift
     - 1
     - 1
     - Pulses ``clk`` and ``reg_clk`` to load each chain from ``scan_in`` and
       unload it at ``scan_out``. Every clock gate is open.
   * - Capture
     - 1
     - 0
     - Pulses ``clk`` and ``reg_clk`` in separate tester cycles, never both in
       one, so that each flop captures its functional D input once. The clock
       gates follow their functional enables.

Hold ``scan_mode`` at 1 through the whole pattern, shift and capture alike.
While it is 1 the synchronizers are bypassed, and each reset pin acts on its
domain's registers directly, as a synchronous input of that clock. In shift
every scan flop takes its ``SI`` input, so the reset pins do not disturb the
chains. In capture, a reset pin at 0 clears its domain's registers on the next
pulse of its clock, as in functional operation, and a reset pin at 1 leaves
them to the functional logic. Change a reset pin only between clock pulses.

Every input, the resets included, may change from the mean clock arrival at the
registers behind the ports (the Liberty models give each pin's hold time) and
must be stable 4.0 ns before the next edge. Every output changes after the
clock edge and is stable 4.0 ns before the next edge.

The flops of the two synchronizers are not scan flops and sit on no chain. In
both modes they still sample the reset pins, but their outputs reach no
register while ``scan_mode`` is 1.

Shared resources
----------------

Requests that meet on one resource inside the engine are resolved as follows.
None of them changes the syntax.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Pixel-buffer bank
     - A beat write and a lane read on the same single-port bank
     - The read goes first. The write waits one cycle in a two-beat skid, so
       ``pix_ready`` does not fall.
   * - Stored palette of a column
     - A block's seed read and an earlier block's store of the same column
     - The seed waits until the store is written.
   * - Color-cache entry
     - An escape's lookup and an earlier escape's write of the same entry
     - The lookup sees the write (forwarded), as in sequential order.
   * - Color cache
     - A lookup and the clear sweep
     - The lookups of a block that carries ``cache_clear`` wait for the sweep.
   * - Output-FIFO bank pair
     - A word pair write and a word pair read
     - Writes and reads alternate cycles. Order is kept.
   * - Core configuration copy
     - A transfer load and a block's first beat in one cycle
     - The block takes the copy from before the load. Both orders are allowed
       at the ports, as described under the configuration.
