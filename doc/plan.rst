Lovell-PCC design plan
======================

Lovell-PCC is the palette and color-cache coding engine of the screen-content
encoder. It is one flat ASAP7 macro, level and top module ``pcc``, clocked at
1.5 GHz (``clk``, 666.7 ps) with a register port on its own 200 MHz clock
(``reg_clk``). It holds ten SRAMs and, at eight lanes, about 84,000 cells. The
behaviour at the ports is specified in the interface page. This page gives the
units, their schedule and the contracts between them, the memories, the clocks
and resets, and the floorplan.

Units
-----

Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Reset synchronizers
     - ``pcc_reset_sync``
     - Two-flop synchronizer of each reset, with the ``scan_mode`` bypass
   * - Register file
     - ``pcc_regfile``
     - Registers on ``reg_clk`` and the requesting half of the configuration
       handshake
   * - Configuration copy
     - ``pcc_config_core``
     - Core half of the handshake, the configuration copy and the pending
       cache clear
   * - Ingress
     - ``pcc_ingress``
     - Framing, slot allocation, beat writes and block descriptors
   * - Pixel buffer
     - ``pcc_pixel_buffer``
     - Two 64x256 banks, read priority and the two-beat write skid
   * - Engine
     - ``pcc_engine``
     - Pass scheduler, seeder, above-row store, lanes, accumulators,
       dividers, central palette and escape selector
   * - Coder
     - ``pcc_coder``
     - Result buffers, predictor, palette mapping, run coder, escape coder
       with the color cache, packer and output FIFO

Every SRAM sits behind a wrapper (``pcc_sram_64x256``, ``pcc_sram_256x128``,
``pcc_sram_256x32``, ``pcc_sram_128x64``), every clock gate behind
``pcc_clock_gate`` and every synchronizer behind ``pcc_sync``.

Common conventions
^^^^^^^^^^^^^^^^^^

Every register of the core is clocked by ``clk`` (or a gated copy of it) and
takes the synchronized reset ``core_rst_n`` as a synchronous input. The package
``pcc_pkg`` holds the shared types and constants.

.. code-block:: systemverilog

   typedef struct packed {
     logic        escape_enable;
     logic        copy_above_enable;
     logic        cache_enable;
     logic        cache_clear;
     logic [11:0] seed_threshold;
     logic [11:0] escape_threshold;
     logic [3:0]  escape_shift;
     logic [2:0]  max_passes;
   } block_config_t;

``LANES`` (4 or 8) is a parameter of ``pcc`` whose default, ``DEFAULT_LANES`` in
the package, comes from the macro ``PCC_LANES`` (8 when not defined). The
testbench instantiates ``pcc`` without an override, so a four-lane simulation
is built with ``+define+PCC_LANES=4``.

``pcc_clock_gate`` has the ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. Every instance has ``test_enable`` tied to ``scan_en``.
``pcc_sync`` has the parameter ``WIDTH`` and the ports ``clk``, ``rst_n``, ``d``
and ``q``.

An SRAM wrapper has the ports ``clk``, ``enable``, ``write``, ``addr``,
``wdata`` and ``rdata``. A read request in cycle c (``enable`` high, ``write``
low) gives ``rdata`` in cycle c+2: the macro's output is registered at its
pins inside the wrapper. ``rdata`` holds its value until the next read.

Ingress to engine
^^^^^^^^^^^^^^^^^

The ingress offers a descriptor once all eight beats of a block are in the
pixel buffer. The engine takes it with ``desc_ready`` when it starts the
block's seed pass.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (engine)
     - Width
     - Meaning
   * - ``desc_valid``
     - in
     - 1
     - A complete block waits
   * - ``desc_ready``
     - out
     - 1
     - The engine starts that block in this cycle
   * - ``desc_slot``
     - in
     - 4
     - Pixel-buffer slot of the block
   * - ``desc_col``
     - in
     - 8
     - ``pix_col`` of the block
   * - ``desc_top``
     - in
     - 1
     - ``pix_top`` of the block
   * - ``desc_tile_start``
     - in
     - 1
     - ``pix_tile_start`` of the block
   * - ``desc_config``
     - in
     - ``block_config_t``
     - Configuration snapshot of the block
   * - ``pbuf_rd_en``
     - out
     - 1
     - Read one beat
   * - ``pbuf_rd_slot``
     - out
     - 4
     - Slot to read
   * - ``pbuf_rd_beat``
     - out
     - 3
     - Beat (row) to read, bank is bit 0
   * - ``pbuf_rd_data``
     - in
     - 240
     - Beat data, two cycles after ``pbuf_rd_en``
   * - ``slot_release``
     - out
     - 1
     - The block in ``slot_release_id`` has been read for the last time
   * - ``slot_release_id``
     - out
     - 4
     - Slot that is free again

Engine to coder
^^^^^^^^^^^^^^^

The engine never stalls once a block has started. It starts a block only while
``coder_admit`` is high, and pulses ``block_start`` when it does, with
``block_start_clear`` when the block carries a cache clear. The coder keeps
``coder_admit`` high only while the output FIFO has room for every admitted
block that has not yet been written into it, plus one, at 16 words each. The
coder has two result buffers and codes any block within 44 cycles of its last
result row, so a result never meets a full buffer.

A block that carries a cache clear is started only while ``coder_idle`` is
high, that is, when the coder holds no block and the output FIFO is empty. The
coder then sweeps the color cache for 256 cycles and holds ``coder_admit`` low
meanwhile, so a clear costs about five block times once.

During a block's final pass the engine sends ``res_block`` once, then eight
rows in order with ``res_row_valid``. At eight lanes the rows come on eight
consecutive cycles, at four lanes every second cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (engine)
     - Width
     - Meaning
   * - ``coder_admit``
     - in
     - 1
     - A new block may start
   * - ``block_start``
     - out
     - 1
     - A block was started (one cycle)
   * - ``res_block``
     - out
     - 1
     - Block header valid (one cycle, before row 0)
   * - ``res_palette``
     - out
     - 8 x 30
     - Palette of the final pass, entry e at bits ``30e+29:30e``
   * - ``res_palette_valid``
     - out
     - 8
     - Valid flags of the palette
   * - ``res_tile_start``
     - out
     - 1
     - ``pix_tile_start`` of the block
   * - ``res_config``
     - out
     - ``block_config_t``
     - Snapshot of the block
   * - ``res_row_valid``
     - out
     - 1
     - One row of results valid
   * - ``res_row``
     - out
     - 3
     - Row number
   * - ``res_index``
     - out
     - 8 x 3
     - Nearest entry of pixel p at bits ``3p+2:3p``
   * - ``res_escape``
     - out
     - 8
     - Pixel p is an escape
   * - ``res_pixels``
     - out
     - 240
     - The row's pixels, laid out as on ``pix_data``

The escape selector in the engine applies ``escape_enable``, the threshold and
the limit of eight per block. The coder quantizes escapes, works out the used
entries and codes the block.

Coder to the rest
^^^^^^^^^^^^^^^^^

The coder gives ``cache_ready``, high once the color-cache sweep after reset has
ended, and ``coder_idle``, high when it holds no block and the output FIFO is
empty. The top gates ``pix_ready`` with ``cache_ready`` and with the
configuration copy's ``config_loaded``.

Schedule
--------

Each block takes six pass slots: the seed pass S, refinement passes R1 to R4
and the final pass F. Two blocks, A and B, alternate slots (A:S, B:S, A:R1,
B:R1 and so on), so twelve slots carry two blocks. A slot lasts 64 / ``LANES``
cycles, 8 at eight lanes, so a new block starts every 48 cycles. At 1.5 GHz,
1.99 Gpixel/s needs at most 48.2 cycles per block.

A slot whose block has settled, has no block, or lies past ``MAX_PASSES`` is
idle: the lanes, distance units, accumulators and SRAM reads stop for it.

The refinement loop has the eight cycles of the partner block's pass. At eight
lanes the registers are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register contents
   * - t
     - Last beat of a pass in the per-entry operand registers
   * - t+1
     - Distance per entry
   * - t+2
     - Argmin as a one-hot index, minimum distance, index-change flag
   * - t+3
     - 24 sums in carry-save form and 8 counts
   * - t+4
     - Sums after the carry-propagate add, count/2 added, first quotient bit
   * - t+5 to t+7
     - Three quotient bits each (10 in all)
   * - t+8
     - Central palette updated, zero-count entries dropped
   * - t+9
     - Lane palette copies loaded, with the first beat of the next pass

The lane palette copies change only on the edge between passes, so the choice
between blocks A and B never sits in the distance path.
