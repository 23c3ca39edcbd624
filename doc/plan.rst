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

Memories
--------

The design holds ten single-port SRAMs of four kinds, all clocked by the free
``clk``. A macro does one read or one write per cycle. Its read data goes
straight into the wrapper's output register, with no logic in between, so that
register must be placed at the macro's data pins.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Words x bits
     - Count
     - Read latency
     - Unit
     - Placement
   * - Pixel buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - 2
     - 2 cycles
     - Pixel buffer
     - South band, west, stacked beside the ingress column, pins east (MY)
   * - Above-row palettes
     - ``fakeram_256x128``
     - 256 x 128
     - 2
     - 2 cycles
     - Engine (above-row store)
     - North band, west corner, upright side by side, pins east (MY)
   * - Color cache
     - ``fakeram7_256x32``
     - 256 x 32
     - 4
     - 2 cycles
     - Coder (escape coder)
     - North band, in a row that ends at the notch, two pairs each facing a
       channel (MY, R0, MY, R0 from the west)
   * - Output FIFO
     - ``fakeram7_128x64``
     - 128 x 64
     - 2
     - 2 cycles
     - Coder (output FIFO)
     - Stacked under the color cache against the notch, pins west (R0)

The words are laid out as follows:

- Pixel buffer. Beat b of slot s is in bank b[0] at address 4s + b[2:1]. A word
  holds one 240-bit beat, and its upper 16 bits are written as 0.
- Above-row palettes. The address is the block column. Bank 0 holds entries 0
  to 3 and bank 1 entries 4 to 7, as 30-bit colors at bits 119:0 with their
  valid flags at bits 123:120. A register per column records whether the column
  has been written since reset.
- Color cache. Entry h is in bank h[1:0] at address h[9:2]. Bit 31 marks a full
  entry, and the quantized components 0, 1 and 2 are at bits 29:20, 19:10 and
  9:0. The sweep writes 0 at one address of all four banks each cycle, 256
  cycles in all.
- Output FIFO. Word w of the 256 is in bank w[0] at address w[7:1], so a pair of
  words shares one address.

Where two requests meet on one bank, the outcome is specified in *Lovell-PCC
interface*, section Shared resources. The 64x256 wrapper clocks its 256-bit
output register through a separate clock gate, which opens in the cycle after a
read, so that wrapper also has a ``scan_en`` port. The other wrappers load their
output register with an enable.

Clocks and resets
-----------------

The core runs on ``clk`` and the register file on ``reg_clk``. The two clocks
are unrelated. In the ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0.
In the ``shift`` mode both are held at 1, and in the ``capture`` mode
``scan_mode`` is held at 1 and ``scan_en`` at 0. Both clocks run at 10 ns in the
two test modes, and every port has a budget of 4.0 ns there.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Registers
   * - ``clk``
     - 666.7 ps
     - All registers of the core
   * - ``reg_clk``
     - 5 ns
     - Register file, its half of the configuration handshake and its reset
       synchronizer

Clock gates
^^^^^^^^^^^

All clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``pcc_clock_gate`` with
``scan_en`` on the test enable, so all gates are open during shift. The gates
stand in two levels. A unit gate near the root stops a whole unit. The engine's
gate closes while no block is in flight, and the coder's gate closes while no
block is open and no coder stage has work. The coder's enable comes from a
register on the free clock, because the gate sits early in the tree and leaves
little time for logic in front of it.

Below the unit gates, a group gate serves each register group, for example a
lane's input, operand and select registers, the operand register of each
distance unit, an entry's accumulator and divider, a palette entry and each
coder stage. The ingress, the pixel buffer, the configuration copy and the
register file have group gates only, on the free clock of their domain. The
SRAMs, the read-tracking flop of each wrapper and the syntax output register
stay on the free clock, the last so that no gate delay adds to the output time.

Clock tree
^^^^^^^^^^

The tree is built on the placed and repaired design. Clock wires are estimated
on M5 (19 ohm/um), because the platform's estimate for clock wires is close to
M2 (51 ohm/um) while the tree is routed on M4 to M7. The root buffer is a
``BUFx12_ASAP7_75t_L``, the tree uses the ``BUFx4``, ``BUFx8`` and ``BUFx12``
cells of the same flavour, and skew is bounded at 25 ps, below the 30 ps that
sign-off allows between the port registers and the mean clock arrival.

The SRAM clock pins are taken off the clock net before the tree is built. Left
on, they would form a separate branch, balanced apart from the registers that
they talk to. Once the tree stands, each SRAM clock pin gets a separate
``BUFx4_ASAP7_75t_L``, placed at the pin and driven by the net that drives the
nearest ungated leaf buffer of ``clk``. The SRAM is then clocked like the
registers of that leaf. Hung on the leaf net itself, with 35 to 57 um of wire,
an SRAM clock arrived 50 ps late and slowed the leaf's edge to 140 ps at SS.

From the tree on, the stages time with propagated clocks and read the
constraints again, since the port budgets count from the mean clock arrival at
the registers.

Scan
^^^^

All flops except the synchronizer stages are scan flops. At the end of the
floorplan stage each ``DFFHQNxN`` is swapped for its twin ``SDFHxN`` of the same
drive and threshold flavour, which has the same polarity at ``QN``. ``SE`` is
connected to ``scan_en`` and ``SI`` is left open. The stages of the ``pcc_sync``
instances (``first_stage`` and ``q``) keep their plain flops and stay off the
chains.

After global placement the scan flops of each clock, traced back to the clock
port through gates and buffers, are ordered along a Hilbert curve over the die
and cut into chains of equal length. Chains 0 to 15 are on ``clk`` and chain 16
is on ``reg_clk``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and
starts at the end nearer its ``scan_in`` pin. Each ``SI`` takes the ``QN`` of
the flop before it, so the data inverts at each flop. The chain list is written
to ``scan_chains.txt`` in the build folder, where the scan shift simulation
reads it. In the current layout 16,536 flops are swapped and 30 synchronizer
stages kept, and the chains on ``clk`` hold 1,026 or 1,027 flops each and the
chain on ``reg_clk`` 111.

``scan_en`` drives the ``SE`` pins of all scan flops and the test enables of all
clock gates. The layout stages drop the case analysis that holds it at 0, so
electrical repair gives the net a separate buffer tree, and hold repair covers
the shift paths from ``QN`` to ``SI`` and from ``scan_in`` to the first flop of
each chain.

Resets
^^^^^^

Each reset enters a ``pcc_reset_sync`` on its clock (``u_core_reset`` on
``clk``, ``u_register_reset`` on ``reg_clk``). There a two-flop ``pcc_sync``
samples the raw reset, so assertion and release alike reach the logic on the
second edge of that clock after the pin changes. All other registers take the
synchronized reset as a synchronous input, so they can be plain scan flops.
``pix_ready``, ``syn_valid`` and ``reg_ack`` are gated by the synchronized reset
itself, so no port completes a transfer once the reset has reached its domain.
While ``scan_mode`` is 1, a multiplexer behind each synchronizer passes the raw
reset, so the tester controls reset. The minimum length of each reset is given
in *Lovell-PCC interface*, section Resets.

In ``func`` the wire from each reset pin to its first synchronizer stage is
bounded by one period of that clock (666.7 ps and 5 ns, clock latency ignored),
and hold is not checked on it. In ``shift`` and ``capture`` the raw reset reaches
the registers through the bypass and is timed as a data input of its clock,
setup and hold alike. Only in ``capture`` does it reach their D inputs, since
``scan_en`` at 1 selects ``SI`` in ``shift``. The tester's side of both modes is
given in *Lovell-PCC interface*, section Scan test.

The flow repairs hold against ``func`` with ``scan_en`` left free, which covers
every register-to-register path of ``capture`` too. The paths that only
``capture`` opens run from the reset pins through the bypass and the reset's
buffer tree, and their hold is measured in the metrics sessions of each corner
rather than repaired. On the layout of flow run R14 the worst of them had
+52 ps at FF (``reg_rst_n`` into the DROPPED count's synchronizer, which the
register reset clears) and +97 ps (``rst_n`` into the scheduler), so no repair
was needed.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

All paths between ``clk`` and ``reg_clk`` end in a two-flop synchronizer or in
the core's configuration copy.

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - To
     - Receiver
   * - ``config_request``
     - ``reg_clk``
     - ``clk``
     - ``u_config_core.u_request_sync``, 1 bit
   * - ``config_transfer`` (the configuration)
     - ``reg_clk``
     - ``clk``
     - Core configuration copy, loaded after the synchronized request
   * - ``config_done``, ``need_config``, ``status_idle``, ``core_rst_n``
     - ``clk``
     - ``reg_clk``
     - ``u_regfile.u_status_sync``, 4 bits
   * - ``dropped_gray`` (the Gray-coded ``DROPPED`` count)
     - ``clk``
     - ``reg_clk``
     - ``u_regfile.u_dropped_sync``, 8 bits

The configuration travels in a holding register on ``reg_clk``, which is loaded
only while the handshake is idle. The core loads its copy only after the
synchronized request has arrived, at least two ``clk`` cycles after the data
settled. In ``func`` the constraints bound all crossings in both directions by
one ``clk`` period (666.7 ps, clock latency ignored), which keeps the bits of
the configuration and of the Gray count within one cycle of each other, and hold
is not checked on the crossings. In ``shift`` the bound is one shift period
(10 ns).

Floorplan
---------

The die is an L. The north-east corner of the bounding box, a third of the width
and half of the height, is left to the entropy coder. Data flows from west to
east. Pixels enter on the west edge and the syntax leaves on the two notch edges
near the inner corner. The register port, the clock and reset pins and the scan
pins are on the south edge.

Size
^^^^

The outline is derived from the synthesized netlist each time the floorplan is
built, until you freeze it by setting ``die_size`` in ``flow/settings.tcl``. The
standard-cell area is grown by 8% for placement and timing repair and by 3% for
the clock tree, and each flop adds the difference to its scan twin. Cells and
macros must then fill 57% of the L-shaped core. For the current netlist:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Area (um2)
     - Derivation
   * - Standard cells
     - 11,290.7
     - Synthesized netlist, 16,566 flops among them
   * - Repair and clock tree
     - 1,242.0
     - 11% of the standard cells
   * - Scan twins
     - 1,207.7
     - ``SDFHxN`` less ``DFFHQNxN``, summed over the flops
   * - Cells at the end
     - 13,740.4
     - Sum of the three rows above
   * - Macros
     - 8,047.9
     - The ten SRAMs
   * - L core needed
     - 38,225.1
     - (13,740.4 + 8,047.9) / 0.57

The core is the die less a margin m of 1.08 um (four rows) on each edge, the
notch edges included. For a die of width W and height H = aW, the notch is W/3
by H/2 and the L core is (W - 2m)(aW - 2m) - aW²/6. The aspect a is 205/215,
that of the first estimate of the outline. Setting the L core to the area needed
gives a quadratic in W, whose root (221.99 um) is rounded to the outline step of
0.54 um, and H and the notch are rounded to the same step. The current result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Current value
   * - Die bounding box
     - 221.94 x 211.68 um, 46,980 um2
   * - Notch
     - 73.98 x 105.84 um, from (147.96, 105.84) to the north-east corner
   * - Die
     - 39,150 um2
   * - Core bounding box
     - (1.08, 1.08) to (220.86, 210.60), 46,048 um2
   * - L core
     - 38,218 um2, filled to 57.0% by the cells and macros expected

Taps come on top of the 57%. The current layout has 54.2% of the L core in use
after the scan swap, before any repair, and 57.7% once routed. Note that the
floorplan step reports the area of the core's bounding box as the core area, and
a utilization of 42% against it. Read the utilization from the stage reports
(``1_floorplan.rpt`` and so on), which count cells, taps and macros against the
L.

Macros
^^^^^^

Each SRAM has its pins on one side edge, at the west as drawn (R0) and at the
east when mirrored (MY). Each macro is turned to face the logic that it serves,
its corner is snapped to the grid of the M4 pins (0.432 by 0.048 um), and it is
fixed before the taps are placed.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Outline (um)
     - Orientation
     - Lower-left corners in the current layout (um)
   * - Pixel buffer, banks 0 and 1
     - 33.25 x 46.80
     - MY
     - (19.44, 1.10), (19.44, 64.13)
   * - Above-row palettes, banks 0 and 1
     - 16.72 x 84.00
     - MY
     - (1.30, 126.58), (32.40, 126.58)
   * - Color cache, banks 0 to 3
     - 8.36 x 42.00
     - MY, R0, MY, R0
     - (84.67, 168.58), (107.14, 168.58), (115.78, 168.58), (138.24, 168.58)
   * - Output FIFO, banks 0 and 1
     - 16.72 x 21.60
     - R0
     - (130.03, 144.82), (130.03, 121.06)

The pixel-buffer banks stand 18.36 um in from the west edge of the core, with
their pins facing the lanes. The column west of them holds the ingress's beat
registers and write skid, about 1,000 flops. Their write data, some 700 nets,
crosses the banks to the pins. Over a bank only M6 runs east and west, so the
16.2 um channel between the banks carries the rest on M2 and M4.

The above-row banks stand upright in the north-west corner with their pins
facing the seeder, and the western bank keeps a 14.04 um channel for its pins
and registers. The color-cache banks stand in two back-to-back pairs along the
north edge, the last with its back to the notch. Each pair faces a 14.04 um
channel, which holds the lookup and forwarding registers of both banks. A 14 um
channel has about 10 um of rows and some 290 M5 tracks, enough for the 267 pins
of an above-row bank or the 150 of two color-cache banks.

The output-FIFO banks are stacked under the color cache against the notch, with
their pins facing west to the packer. The corner below them is left to the
output registers at the syntax pins. The two banks stand two halos (2.16 um)
apart, because the lowest pin of the upper bank lies 0.05 um above its edge and
its wire shorted to the lower bank's rail when the banks touched.

Two placement blockages protect the pixel-buffer channel. A soft blockage over
the channel keeps global placement out, while legalization and repair may still
use it, because the channel overflowed at its west mouth when it was filled with
logic. A blockage at 50% density covers the ingress column over the channel's
height and 4.32 um beyond it on either side, where the crossing wires gather. It
stops 0.54 um short of the row ends, whose end caps are fixed.

Rows are cut 2.16 um beside each macro, which lets its M4 pins drop to M5 before
the first cell, and 1.08 um above and below it, which leaves room for the rail
ends. Tap cells (``TAPCELL_ASAP7_75t_R``) are placed every 25 um along the rows
and also serve as end caps. The current layout has 1,706 taps and 3,180 end
caps.

Pins
^^^^

The syntax pins are placed one by one near the notch's inner corner, where the
output registers stand. The other groups are spread over their edge ranges at
least four tracks apart, on M4 and M6 on the west edge and on M5 and M7 on the
south edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Range
   * - ``pix_*``
     - 253
     - West
     - From the core's south edge to the height of the notch (1.08 to
       104.76 um)
   * - ``syn_data[63:32]``, ``syn_valid``, ``syn_ready``
     - 34
     - West notch edge, M4
     - 1.5 to 24 um above the inner corner
   * - ``syn_data[31:0]``, ``syn_first``, ``syn_last``
     - 34
     - South notch edge, M5
     - 1.5 to 24 um east of the inner corner
   * - ``reg_*``
     - 75
     - South
     - 5 to 60 um west of the middle
   * - ``clk``, ``rst_n``
     - 2
     - South
     - Within 3 um of the middle
   * - ``scan_*``
     - 36
     - South
     - 5 to 60 um east of the middle

Power grid
^^^^^^^^^^

The block has one VDD and one VSS. Straps of the two nets alternate, so on M5
and M6 a VDD and a VSS strap lie 2.7 um apart, and on M8 and M9 they form pairs
2.7 um apart, centre to centre. Each M8 strap lies midway between two M6 straps,
so the via stacks from M5 to M8 meet no M6 strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.27 (rows)
     -
   * - M5
     - Vertical straps
     - 0.12
     - 5.4
     - 0.3
   * - M6
     - Horizontal straps
     - 0.288
     - 5.4
     - 0.513
   * - M8
     - Horizontal mesh
     - 1.6
     - 21.6
     - 1.863
   * - M9
     - Vertical mesh, supply pins
     - 1.6
     - 21.6
     - 10.8

The rails on M1 and M2 are joined to each other and to the M5 straps, the M5
straps to M6 and to the M8 mesh, and M8 to M9. The stack from M5 to M8 and the
M8 to M9 vias are laid with wider cut pitches (0.078 and 0.114 um), because the
default cuts stand closer than the rules allow. The SRAM supply pins on M4
connect to the M5 straps above them. The technology view gives M8 and M9 no
resistance, which stops IR analysis, so the flow sets the extraction rules'
values for them.

Spare cells
^^^^^^^^^^^

Metal-only changes after release take their gates from a set of spare cells,
placed once timing is repaired at placement, after the scan chains are stitched
(``flow/spares.tcl``). A group holds 14 cells and a tie cell
(``TIELOx1_ASAP7_75t_R``) that holds every input low. All are RVT.

.. list-table::
   :header-rows: 1

   * - Cells in each group
     - Count
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AOI22x1``, ``AOI21x1``
     - 1 each
   * - 2:1 mux, ``AO22x1`` and ``INVx1``
     - 1
   * - Scan flop ``SDFHx1``, clock gate ``ICGx1``
     - 1 each
   * - ``TIELOx1``
     - 1

The kit has no mux cell, so the mux is built as the design's own test mux is:
the inverter drives ``B1`` of the ``AO22x1``, and an ECO joins the select to the
inverter's ``A`` and to ``A1``, data 1 to ``A2`` and data 0 to ``B2``. Outputs
are left open. The flop and the clock gate have their clock pins tied low, sit
on no scan chain and are not set ``dont_touch``, since the tree builder stops on
a ``dont_touch`` register. The other spares, the tie cells and their nets are
``dont_touch``, so repair leaves them alone. Every spare is named
``spare_gNN_UNIT_ROLE`` (for example ``spare_g40_scheduler_nand2_0``), so an ECO
script finds them with ``get_cells spare_*_nand2_*``.

There are 64 groups, 960 cells in all, about 1% of the instances. 48 groups
are shared among the units most likely to change, at least four each and the
rest by their count of named registers: the coder 30, the packer, the seeder
and the scheduler 4 or 5 each, and the register file 4. Each unit's groups
stand at the centres of its registers, found by k-means, and 16 more groups are
spread over the rest of the core in the same way. They add 110 um2, 0.3 points
of utilization.

Release 1.1 took 14 of them (``make eco1``): groups g47 and g45 of the register
file, nearest to the counter's enable and to ``reg_rdata[0]``, gave seven each.
The DROPPED counter's flops stand in the ingress column, but its next-state
logic and the enable's loads stand beside the register file, so no group of
the ingress was needed. The change's wires run on M2 and M3 with every other
net held as fixed metal, so only M1 to M3 and their vias change.

Routing and placement
^^^^^^^^^^^^^^^^^^^^^

Signals are routed on M2 to M7, since M1 holds the cell pins and the rails, and
clocks on M4 to M7. M8 and M9 carry only the supply mesh. Over a macro, which
blocks M1 to M4, signals use M5 to M7. Global routing keeps a quarter of M2 and
M3 in hand for pin access and a tenth of M4 to M7.

Global placement is timing-driven at a target density of 62%. The plan had the
lanes in the centre of the south band around the central palette, the
accumulators, dividers and escape selector below the notch, and the coder with
the color cache and output FIFO in the north band against the notch. Only the
ingress is held to a region, the column west of the pixel buffer from the core's
south edge to the top of the upper bank, (1.08, 1.08) to (17.28, 110.93) in the
current layout. Left alone, the placer draws the beat registers to the write
pins on the far side of the banks and the column stays empty. The region is
inclusive, so other cells may still use its room. All other units are placed
freely. In the current layout the
accumulators, dividers and central palette sit north of the lanes, east of the
above-row banks, and the coder's result buffers, palette mapper, predictor and
run coder sit below the notch.
Four-lane derivative
--------------------

Release 4.0 adds a derivative of the block, level ``pcc_l4``, for a parent that
carries one engine at four lanes in a rectangular slot with its entropy coder to
the east. The RTL is release 3.0's with ``PCC_LANES`` at 4 in the design file's
and the bench's defines (``design_l4.json``). The clock is the block's 1.5 GHz
(666.7 ps at SS, ``constraints/func_l4.sdc``), and every other timing figure and
port budget is the block's. The top stays ``pcc``. Four lanes code a block in at
most 96 cycles (95.32 in the bench's ``workload`` run), 1.0 Gpixel/s, enough for
3840x2160 at 120 frames a second.

The derivative has its own layout settings, ``flow/settings_l4.tcl``, which read
the block's and then set the outline, the pins and the spare groups. It builds
into ``build/l4`` with the block's stage scripts (``make l4``). Release 3.0's
layout must not move when those scripts learn the rectangle, so its final DEF is
held to R32's digest beside releases 1.0, 1.1 and 2.0 (``make r3-check``).

Trial synthesis
^^^^^^^^^^^^^^^

The flat netlist at four lanes (R36) has 56,251 standard cells and 8,588 um2 of
them, against 73,488 cells and 11,048 um2 for release 2.0's eight lanes at the
same clock (R25), with 13,912 flops against 16,571. SLVT takes 5.3% of the
cells (5.6% at eight lanes). The trial synthesis with the modules kept (``make
synth-units``) gives the area by unit. Only the lanes, the accumulators and the
seeder shrink, and the lanes lose half of their area.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 8 lanes
     - um2, 8 lanes
     - Cells, 4 lanes
     - um2, 4 lanes
   * - Lanes
     - 30,232
     - 4,279.8
     - 14,518
     - 2,153.9
   * - Coder
     - 17,681
     - 2,774.2
     - 17,708
     - 2,778.9
   * - Accumulators and dividers
     - 13,507
     - 1,923.2
     - 11,004
     - 1,571.8
   * - Seeder
     - 3,896
     - 513.2
     - 2,658
     - 363.0
   * - Pixel buffer
     - 2,233
     - 381.9
     - 2,214
     - 382.2
   * - Ingress
     - 1,667
     - 380.9
     - 1,700
     - 383.7
   * - Central palette
     - 1,529
     - 250.8
     - 1,371
     - 243.8
   * - Above-row store
     - 1,279
     - 219.6
     - 1,281
     - 219.8
   * - Scheduler
     - 649
     - 117.2
     - 690
     - 122.4
   * - Rest of the engine, register file, configuration, resets, top
     - 2,628
     - 327.9
     - 3,107
     - 367.8
   * - All
     - 75,301
     - 11,168.9
     - 56,251
     - 8,587.4

Logic is optimised across the kept borders, so the trial's totals stay within
2.5% of the flat netlists'. The planned estimate of 11,300 um2 for the cells at
the end compares with the derivation's 10,547 um2 below and the routed layout's
10,839 um2 (R37).

Outline
^^^^^^^

The die is a rectangle sized by the block's derivation at 57% of the core.
Setting both notch shares to 0 turns the L's formula into (W - 2m)(aW - 2m) for
a die of width W and height aW.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Area (um2)
     - Derivation
   * - Standard cells
     - 8,588.1
     - Four-lane netlist, 13,912 flops among them
   * - Repair and clock tree
     - 944.7
     - 11% of the standard cells
   * - Scan twins
     - 1,014.1
     - ``SDFHxN`` less ``DFFHQNxN``, summed over the flops
   * - Cells at the end
     - 10,546.9
     - Sum of the three rows above
   * - Macros
     - 8,047.9
     - The ten SRAMs
   * - Core needed
     - 32,622.5
     - (10,546.9 + 8,047.9) / 0.57

The aspect is chosen for the macro stack. The west column keeps the L's stack
whole: the two pixel-buffer banks with their channel reach 110.9 um above the
core's south edge, and the two above-row banks (84 um) with their halos stand on
top, so the core must be at least 197.1 um high. A height over width of 1.20
(width over height 0.833) makes the derived core 198.18 um high, just enough.
A squarer die would have needed the above-row banks on the north edge and the
color cache as two back-to-back pairs on the east edge. That choice was left
out, because the stacked west column is the one that routed in the L.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 166.86 x 200.34 um, 33,428.7 um2 (the L's bounding box: 46,980 um2)
   * - Core
     - (1.08, 1.08) to (165.78, 199.26), 32,640.2 um2, 57.0% filled by the
       cells and macros expected
   * - Utilization, routed
     - 58.3% of the core, 58.0% without the spare cells (R37)

The outline is frozen in ``flow/settings_l4.tcl`` (``die_size``) after the
first full pass, and becomes the derivative's ``die_area_um2`` goal.

Macros and channels
^^^^^^^^^^^^^^^^^^^

The macro script is the block's. In a rectangle the notch's corner is the die's
north-east corner, so the color cache and the output FIFO line up against the
east edge.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Orientation
     - Lower-left corners (um)
     - Pins face
   * - Pixel buffer, banks 0 and 1
     - MY
     - (19.44, 1.10), (19.44, 64.13)
     - East, to the lanes
   * - Above-row palettes, banks 0 and 1
     - MY
     - (1.30, 115.25), (32.40, 115.25)
     - East, to the seeder
   * - Color cache, banks 0 to 3
     - MY, R0, MY, R0
     - (103.68, 157.25), (126.14, 157.25), (134.78, 157.25), (157.25,
       157.25)
     - Each pair faces its channel
   * - Output FIFO, banks 0 and 1
     - R0
     - (149.04, 133.49), (149.04, 109.73)
     - West, to the packer

Each channel is derived from the pins that it serves. A channel faced by
pins holds the registers at those pins and carries their wires on M5. At
14.04 um it has about 10 um of rows and some 290 M5 tracks at 0.048 um, against
the 267 pins of an above-row bank and the 150 of two color-cache banks, so the
above-row channel and the two color-cache channels keep 14.04 um. The
pixel-buffer channel keeps 16.2 um, because the ingress write data (some 700
nets) crosses bank 0 there on M2 and M4 beside bank 0's 523 pins. The ingress
column keeps 18.36 um for its 1,077 instances (beat registers and write skid).
The output-FIFO banks face the open core, stand two halos apart, and need no
channel of their own. Halos are 2.16 um beside a macro and 1.08 um above and
below, as in the block.

Pins and spare cells
^^^^^^^^^^^^^^^^^^^^

The pins are placed afresh on the block's layers, at least four tracks apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge and layers
     - Range
   * - ``pix_*``
     - 253
     - West, M4 and M6
     - Along the pixel-buffer stack, 1.08 to 110.93 um
   * - ``syn_*``
     - 68
     - East, M4 and M6, one group
     - The 24 um below the output FIFO banks, 84.65 to 108.65 um
   * - ``reg_*``
     - 75
     - South, M5 and M7
     - 5 to 60 um west of the middle
   * - ``clk``, ``rst_n``
     - 2
     - South, M7 and M5
     - Within 3 um of the middle
   * - ``scan_*``
     - 36
     - South, M5 and M7
     - 5 to 60 um east of the middle

Spare groups follow the block's density, one group of 15 cells for each 600 um2
of core (``spare_core_per_group``), a quarter of them over the field: 54 groups
(41 by unit, 13 over the field), 810 cells.

Supply grid and hold after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid is the block's, with one addition. Rows stop at each macro's halo,
and a rail end must lie within half a strap pitch (2.7 um) of a strap of each
net. Where a net's last M5 strap lies further, that net gets a strap of its
own 0.3 um inside the rows' end, moved inward in 0.4 um steps until it clears
the other straps. The rectangle takes eleven such straps, the first for VSS at
16.98 um in the west column, whose rails had ended 5.1 um past their last VSS
strap (R41).

Hold is repaired after routing on sign-off's terms. Each routed round is
extracted as sign-off extracts it, with the platform's via resistances, and
timed one session a mode with the fast views alone and the constraints read
after the parasitics, so that port budgets count from the register that
sign-off chooses. Every input under 10 ps at FF in any mode gets a buffer at
its pin, and the round repeats until none is left (R40, R42).

.. image:: ../runs/layout_l4.png
   :alt: Four-lane derivative, final layout of R42: ingress and pixel buffer on the west
         edge, above-row store in the north-west, lanes and accumulators in
         the middle, coder with the color cache and output FIFO on the east
         edge

Area recovery
-------------

Release 6.0 (level ``pcc_a6``) is release 2.0's block in a smaller L for a
parent's next floorplan: the same function, ten SRAMs, ports, pin order, port
budgets and clock (1.5 GHz, 666.7 ps at SS), with at least 10% less
standard-cell area in the final layout (at most 12,382 um2 against 13,758 um2,
spares in) and at least 5% less die (at most 44,630 um2). The changes are
chosen by the define ``PCC_AREA_RECOVERY`` in ``design_a6.json``, the level's
constraints (``constraints/func_a6.sdc``), its layout settings
(``flow/settings_a6.tcl``) and its synthesis effort (``mk/a6.mk``), so the
design files of releases 2.0 to 5.0 still give their netlists byte for byte.

Where the area is
^^^^^^^^^^^^^^^^^

``make area-breakdown-r2`` counts release 2.0's netlists by class, unit and
cause from the kit's LEF sizes. Of the 13,757.7 um2 of R25's final layout, scan
flops take 6,075.1 um2 and the 64 distance units 3,641.3 um2, of which 1,920
operand flops and 1,920 palette-copy flops are the largest single item. The
layout adds 2,709.6 um2 to synthesis, among them 6,926 hold buffers (575 um2,
2,634 of them on scan links) and 762 clock-tree buffers (130.9 um2).

Levers
^^^^^^

.. list-table::
   :header-rows: 1

   * - Lever
     - Change
     - Measured gain
   * - Operand isolation
     - Each lane holds its pixel once (``pixel_operand``) and each distance unit
       takes it through an AND isolation opened by a registered copy of its
       operand enable. 1,920 flops and 64 clock gates go, 64 flops and 1,920
       AND gates come.
     - With the shared copies: 2,816 flops and 612 um2 less at synthesis, 1,085
       um2 less at global route (first pass)
   * - Shared palette copies
     - The lanes read the copies of the first lane of their group
       (``PCC_COPY_LANES``, 4): 1,440 copy flops and 48 clock gates go.
     - Groups of four against pairs: 120 um2 less at synthesis, 176 um2 at
       global route
   * - Scan chains after the tree
     - The chains are stitched again after the clock tree in leaf order, with
       the spare flops left out, and hold waits for the tree.
     - Scan-link hold buffers 2,634 to 254 at global route (first pass)
   * - Placer buffering
     - The placer's own repair passes keep no buffer (``keep_resize_below``
       0); the repair stages buffer for the legal placement.
     - 29 um2 at global route, setup +6.7 ps against +0.4 ps
   * - Synthesis effort
     - High effort for the level.
     - 118 um2 less at synthesis, 125 um2 at global route
   * - Slack for area
     - The layout tool spends slack beyond the target on area and leakage
       (``tools/layout_a6.tcl``).
     - 51 um2 at global route, SLVT 16.9% against 19.0%
   * - Threshold recovery
     - After routing, cells with setup slack in hand go from SLVT to LVT
       (``flow/vt_recover.tcl``).
     - No area; SLVT 16.9% to 7.8%, idle power 0.829 to 0.724 mW

Two levers were tried and not taken. The layout tool's power recovery
(``repair_timing -recover_power``) took every move back on the placed and the
global-routed layout, saving no area. The flop-output inverters cannot fold
into the logic, since synthesis keeps every register in its own polarity under
the register policy that sign-off's ``rtl`` check needs: a synthesis without
the same-polarity rule gave the same netlist (10,436.3 um2, 8,121 inverters on
flop outputs). Only inverters that the logic absorbs count, as before.

The isolation adds an AND gate to the distance stage, which the shared copies
also load. Both were judged together at the first trial (P1 of R55), with the
repair that they cost. Had the AND gate broken the distance stage, the
fallback was to keep each unit's operand register behind its own gate and
share the palette copies over all eight lanes (1,680 copy flops out against
1,440), with the layout levers for the rest. It was not needed. Placed, the
distance class keeps +14.1 ps at SS over 2,223.1 um2 of its cells (R57). Routed, every class keeps positive slack in the flow's
extraction, the divider least (+6.1 ps) and the distance class +7.6 ps.

Outline
^^^^^^^

The L keeps release 2.0's height (211.68 um) and notch shares, a third of the
width and half of the height. The goal allows 44,630 / 211.68 = 210.84 um of
width, and the widest outline step of 0.54 um under that is 210.6 um, so the
die is 210.6 x 211.68 um (44,580.2 um2) with the notch from (140.4, 105.84).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Area (um2)
     - Derivation
   * - L core
     - 36,242.4
     - (210.6 - 2.16)(211.68 - 2.16) - 70.2 x 105.84
   * - Macros and taps
     - 8,196.0
     - The ten SRAMs (8,047.9) and 5,079 taps (148.1)
   * - Cells at 57%
     - 12,462.1
     - 0.57 x 36,242.4 - 8,196.0
   * - Cells at the goal
     - 12,382
     - 56.8% of the core with the macros and taps

The outline was set once, before the first full pass. The west column keeps
release 2.0's stack, and the top arm loses 7.56 um: the color-cache banks and
the output FIFO move west with the notch, and 14.2 um of field remain between
the above-row store's channel (63.16 um) and the first cache bank (77.33 um).

Pins
^^^^

Every pin keeps the layer, shape and edge of release 2.0's abstract
(``views_r2/pcc.lef``). The 253 pixel pins on the west edge and the 113
register, clock and scan pins on the south edge stand where they stood. The 34
syntax pins on the notch's west edge move 7.56 um west with it, and the 34 on
its south edge move 158 M5 tracks (7.584 um), so that each stays on its track.
Every syntax pin lies 1.5 to 23.34 um from the inner corner, within the 24 um
where the output registers stand. The ports and their order are release 2.0's
(sign-off's ``frozen`` on ``ports`` and ``pin_order``), and the pin table of
the new outline is in the integration notes.

Scan chains and hold
^^^^^^^^^^^^^^^^^^^^

The chains are stitched by place after global placement, as in release 2.0, so
that placement sees them. After the clock tree each clock's scan flops are
grouped by the leaf net at their clock pins, the leaves ordered along a Hilbert
curve by their flops' mean place and the flops of a leaf along it, and the
order is cut into chains of equal length (16 of 820 or 821 on ``clk``, one of
112 on ``reg_clk``). The spare flops, whose clock pins are tied, are left out.
Buffers that fed only the old links are removed. The 16 chains on ``clk`` run
through 33 to 72 leaves each, so most links join two flops of one leaf. Hold
is repaired only behind the tree, where the skew is known.
