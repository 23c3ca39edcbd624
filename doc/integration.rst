Integration notes
=================

Lovell-PCC is delivered as one flat ASAP7 macro, ``pcc``, with ten SRAMs inside.
You place it with its notch around your entropy coder, join it to your supply
mesh on M9 and time it from the views listed below. The ports and their
behaviour are specified in *Lovell-PCC interface*. Release 3.0 is release
2.0's RTL laid out afresh for 1.65 GHz in release 2.0's footprint. Release 2.0
is laid out afresh in release 1.1's footprint and stops its clocks at idle.
Release 1.1 is release 1.0's layout changed in metal only. Release 4.0 is a
four-lane derivative in a rectangle, release 5.0 the block with seven
SRAMs and release 6.0 the block in a smaller L, each with its own section
below. Each figure names its run: R59 for release 6.0, R50 for release 5.0,
R43 for release 4.0, R32 for release 3.0, R25 for release 2.0, R23 for release
1.1 and R19 for release 1.0, where the row or the section says so, and R19
elsewhere. The runs are listed in ``runs/runs.rst``.

Area recovery
-------------

The area recovery (release 6.0, level ``pcc_a6``) is release 2.0's block in a
smaller L, for your next floorplan. Its function, handshakes, register map
(``REVISION`` included), latencies in cycles, clock rate (1.5 GHz, 666.7 ps at
SS), ten SRAMs, ports, pin order, port budgets and supply straps are release
2.0's. Take its views from ``views_a6/``. The netlist is written by ``make
a6-views`` into ``build/a6/views/release/pcc.v``. Its top module is also
``pcc``.

What changes is the outline, the pin positions on the notch edges, the area
and the power:

.. list-table:: Outline and area
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 6.0
   * - die, bounding box
     - 221.94 x 211.68 um, 46,980 um2
     - 210.6 x 211.68 um, 44,580 um2
   * - notch, from the die's origin
     - (147.96, 105.84)
     - (140.4, 105.84)
   * - standard cells, spares in
     - 13,757.7 um2
     - 12,291.7 um2
   * - utilization of the L core
     - 57.5%
     - 56.5%

The notch stays a third of the width and half of the height, so the top arm
is 7.56 um narrower. Every pin keeps its layer, shape, edge and order. The
pins on the west and south edges stand where they stood in release 2.0, the
34 syntax pins on the notch's west edge move 7.56 um west with it, and the 34
on its south edge 7.584 um (158 M5 tracks). Every syntax pin lies 1.5 to
23.34 um from the inner corner:

.. include:: integration_pins_a6.rst

.. list-table:: Power at TT, the SRAM views typical-only estimates
   :header-rows: 1

   * - Load
     - Standard cells, release 2.0 / 6.0
     - With the SRAM views, release 2.0 / 6.0
   * - idle
     - 0.790 / 0.724 mW
     - 2.079 / 2.013 mW
   * - partial
     - 9.879 / 8.772 mW
     - 12.613 / 11.502 mW
   * - full
     - 48.253 / 41.674 mW
     - 57.110 / 50.492 mW

Full load at SS and FF is 35.39 and 54.28 mW of standard cells, 1.327 nJ a
block at TT. Leakage is 0.175 mW at TT against release 2.0's 0.263 mW, with
7.8% of the cells in SLVT against 14.0%. No SRAM clock pin toggles at idle,
and 99.4% of the flops are behind a clock gate.

Setup slack is +7.5 ps at SS and hold +10.1 ps at FF in every mode
(sign-off), SRAM input setup at SS at least +10.5 ps and input hold at FF at
least +19.6 ps. The clock trees are the level's own:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Latest
     - Skew at the registers
   * - ``clk``
     - SS
     - 327.3 ps
     - 350.6 ps
     - 32.0 ps
   * - ``clk``
     - TT
     - 244.8 ps
     - 266.1 ps
     - 29.9 ps
   * - ``clk``
     - FF
     - 199.0 ps
     - 218.0 ps
     - 28.6 ps
   * - ``reg_clk``
     - SS
     - 116.6 ps
     - 118.2 ps
     - 3.0 ps
   * - ``reg_clk``
     - TT
     - 85.5 ps
     - 86.9 ps
     - 2.8 ps
   * - ``reg_clk``
     - FF
     - 68.2 ps
     - 69.9 ps
     - 3.2 ps

Memory derivative
-----------------

The memory derivative (release 5.0, level ``pcc_m5``) is release 2.0's block
for a parent whose memory list counts each SRAM instance: seven in place of
ten. It takes release 2.0's place in your parent unchanged. Its function,
handshakes, register map (``REVISION`` included), latencies in cycles, clock
rate (1.5 GHz, 666.7 ps at SS), outline, pins, pin order and port budgets are
release 2.0's, and its abstract equals release 2.0's in outline, pins, pin
order and pin shapes (``make m5-lef-footprint``). Take its views from
``views_m5/``. Its top module is also ``pcc``, so a parent that holds two
variants renames one, as for the four-lane derivative.

What changes is the memory list, the SRAM power and the power at each load:

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Release 2.0
     - Release 5.0
   * - pixel buffer
     - 2 ``fakeram7_64x256``
     - 2 ``fakeram7_64x256``
   * - above-row store
     - 2 ``fakeram_256x128``
     - 1 ``fakeram7_256x256``
   * - color cache
     - 4 ``fakeram7_256x32``
     - 2 ``fakeram_256x64``
   * - output FIFO
     - 2 ``fakeram7_128x64``
     - 2 ``fakeram7_128x64``
   * - SRAM area
     - 8,047 um2
     - 8,032 um2

.. list-table:: Power at TT, the SRAM views typical-only estimates
   :header-rows: 1

   * - Load
     - Standard cells, release 2.0 / 5.0
     - SRAM views, release 2.0 / 5.0
     - Total, release 2.0 / 5.0
   * - idle
     - 0.790 / 0.826 mW
     - 1.289 / 0.902 mW
     - 2.079 / 1.728 mW
   * - partial
     - 9.879 / 9.917 mW
     - 2.734 / 2.292 mW
     - 12.613 / 12.209 mW
   * - full
     - 48.253 / 48.519 mW
     - 8.856 / 8.306 mW
     - 57.110 / 56.825 mW

Full load at SS and FF is 41.66 and 62.97 mW of standard cells, 1.545 nJ a
block at TT. The three SRAM instances that go take their leakage with them,
and the above-row store clocks one macro instead of two at each access; the
color cache saves no clock edge. No SRAM clock pin toggles at idle, and 99.6%
of the flops are behind a clock gate. For the static drop, the 256x256 draws 6
mW and each 256x64 3 mW, what the macros they replace drew together; the
drop inside the macro is 1.38% on ``VDD`` and 1.32% on ``VSS``, against 3% a
rail.

What stays is release 2.0's: the supply straps on M9, the pins and their
groups (``doc/integration_pins.rst``), the port budgets counted from the mean
clock arrival, and the 64 groups of spare cells. The clock trees are the
derivative's own:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Latest
     - Skew at the registers
   * - ``clk``
     - SS
     - 330.2 ps
     - 374.6 ps
     - 59.9 ps
   * - ``clk``
     - TT
     - 242.2 ps
     - 267.4 ps
     - 33.2 ps
   * - ``clk``
     - FF
     - 193.0 ps
     - 211.3 ps
     - 26.5 ps
   * - ``reg_clk``
     - SS
     - 187.8 ps
     - 189.4 ps
     - 3.8 ps
   * - ``reg_clk``
     - TT
     - 137.2 ps
     - 138.4 ps
     - 2.8 ps
   * - ``reg_clk``
     - FF
     - 108.7 ps
     - 109.7 ps
     - 4.1 ps

Setup slack is +11.9 ps at SS and hold +10.0 ps at FF in every mode, scan
inputs included (sign-off). SRAM input setup at SS is +24.3 ps and input hold
at FF +13.8 ps.

Four-lane derivative
--------------------

The four-lane derivative (release 4.0, level ``pcc_l4``) is for a parent that
carries one engine in a rectangular slot with its entropy coder to the east.
Its ports, their behaviour and the register map are the block's, with
``clk`` up to 1.5 GHz (666.7 ps at SS) and ``reg_clk`` at 200 MHz. Take its
views from ``views_l4/``: the abstract of the rectangle, timing views at SS and
FF, and the stand-alone constraints of each mode at each corner. Its netlist
is written by ``make l4-views``, as the section Views describes.
The figures of this section come from R43, the recorded sign-off run of
release 4.0.

Its top module is also ``pcc``, because the locked bench instantiates that
name. A parent that holds both variants must rename one of them in its own
library: the abstract's ``MACRO`` and ``FOREIGN`` name, the timing views'
``cell`` (and their ``library`` names, ``pcc_SS`` and ``pcc_FF``), the
netlist's ``module``, and the stream's top cell. The constraints name ports
only. Both variants use the same standard cells and SRAM masters, so their
streams can share those cells.

Outline and pins
~~~~~~~~~~~~~~~~

The die is a rectangle of 166.86 x 200.34 um (33,428.7 um2), with no notch.
The core lies 1.08 um inside every edge, signals use M1 to M7 and the supply
mesh M8 and M9. Pins on the west and east edges lie on M4 and M6, and pins on
the south edge on M5 and M7. The pixel stream enters on the west edge along
the pixel-buffer stack, the syntax stream leaves on the east edge below the
output FIFO, and the register port, the clocks, the resets and scan are on
the south edge. The north edge has no pins. The table gives each group of
pins with its span along the edge, from the south or the west end.

.. include:: integration_pins_l4.rst

Supply
~~~~~~

``VDD`` and ``VSS`` are the macro's M9 straps, 1.6 um wide and 21.6 um apart,
running from y = 1.07 to 199.27 um: ``VDD`` at x = 14.58 + 21.6 k um and
``VSS`` at x = 11.88 + 21.6 k um, for k = 0 to 7. The static drop inside the
macro, fed at every point of these straps, is 1.06% on ``VDD`` (at (80.84,
59.13) um) and 1.00% on ``VSS`` (at (85.37, 53.46) um), against 3% a rail.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Latest
     - Skew at the registers
   * - ``clk``
     - SS
     - 320.3 ps
     - 369.9 ps
     - 65.5 ps
   * - ``clk``
     - TT
     - 237.7 ps
     - 268.2 ps
     - 42.4 ps
   * - ``clk``
     - FF
     - 191.1 ps
     - 210.1 ps
     - 31.1 ps
   * - ``reg_clk``
     - SS
     - 157.7 ps
     - 158.8 ps
     - 7.3 ps
   * - ``reg_clk``
     - TT
     - 113.8 ps
     - 114.7 ps
     - 5.7 ps
   * - ``reg_clk``
     - FF
     - 89.5 ps
     - 90.4 ps
     - 5.0 ps

The port budgets are the block's (section Port budgets below), counted from
the mean clock arrival at the derivative's registers: 270 ps in and out for
``pix_*``, 300 ps for ``syn_*``, 2.5 ns for ``reg_*``, and 4.0 ns for every
port in the scan modes. The registers behind the ``clk`` ports lie within 15.7
ps of the mean at SS, 13.1 ps at TT and 12.8 ps at FF, and those behind the
``reg_clk`` ports within 1.1 ps. Inputs may change from 0 ps after the arrival, and the
derivative keeps +10.0 ps of hold at FF in every mode, scan inputs included.

Power
~~~~~

.. list-table:: Power of the derivative (R43), the SRAM views typical-only estimates
   :header-rows: 1

   * - Load
     - Corner
     - Standard cells
     - With the SRAM views
   * - idle
     - TT
     - 0.688 mW
     - 1.977 mW
   * - partial
     - TT
     - 7.184 mW (26.6% of full load)
     - 9.197 mW
   * - full
     - TT
     - 26.990 mW
     - 32.106 mW
   * - full
     - SS
     - 23.080 mW
     - 28.195 mW
   * - full
     - FF
     - 35.058 mW
     - 40.175 mW

A block takes 95.32 cycles at full load, so 1.715 nJ of standard cells at TT,
11.7% more than release 2.0's 1.536 nJ at eight lanes: the lanes' own energy
a block is unchanged, while the clock trunk, the free-running flops and
leakage are shared by half as many lanes. The idle floor is 0.436 mW in the
tree up to the gates, 0.165 mW of leakage and 0.086 mW at 74 free-running
flops. No SRAM clock pin toggles at idle, and 99.5% of the flops are behind a
clock gate. The ``clk`` tree draws 12.72 mW at full load.

Release 3.0
-----------

Release 3.0 runs ``clk`` at up to 1.65 GHz (606.1 ps at SS). Its function,
handshakes, register map (``REVISION`` still reads 1), clock gating and every
latency in cycles are release 2.0's, and so are its outline, pins and pin
order, so it takes release 2.0's place in your parent with the same abstract
footprint and port budgets (*Lovell-PCC interface*, section Clock rate and
port timing). Its abstract equals release 2.0's in outline, pins, pin order
and pin shapes (``make lef-footprint``). Its layout is new: release 2.0's
floorplan, macro places, supply grid, pins and 64 groups of spare cells, with
every other cell placed and routed again at the new period. Take its timing
views and constraints from ``views_r3/``; release 2.0's stay under
``views_r2/`` and release 1.1's under ``views/``.

Budgets and margins at 1.65 GHz (R32, sign-off unless noted):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R25, 666.7 ps)
     - Release 3.0 (R32, 606.1 ps)
   * - setup slack at SS, ``func``
     - +16.9 ps
     - +7.9 ps (output FIFO bank 0's address)
   * - hold slack at FF, ``func``
     - +4.2 ps
     - +9.5 ps
   * - SRAM input setup at SS / input hold at FF (``make sram-clock``)
     - +16.7 / +12.2 ps
     - +2.8 / +18.6 ps in the flow's extraction; +7.9 ps setup in sign-off
   * - ``clk`` mean insertion at SS / TT / FF
     - 314.4 / n/a / 188.0 ps
     - 358.3 / 266.1 / 214.1 ps
   * - ``clk`` skew at SS / TT / FF
     - 50.5 / n/a / 25.6 ps
     - 43.1 / 31.5 / 25.7 ps
   * - ``reg_clk`` mean insertion at SS / TT / FF
     - 135.1 / n/a / 78.7 ps
     - 122.5 / 88.3 / 69.2 ps
   * - registers behind the ports from the mean arrival at SS
     - within 8.9 ps
     - within 13.4 ps (``clk``) and 7.0 ps (``reg_clk``)
   * - static IR drop, worst rail
     - 1.79%
     - 1.71% (VDD)

Balance your tree to the insertion delays above, which the views under
``views_r3/`` carry. A parent's flat timing reads hold some 4 to 6 ps worse
than the block alone on this kit, so the block keeps +9.5 ps at FF.

.. list-table:: Power at TT, SRAM views included where the row says so
   :header-rows: 1

   * - Figure
     - Release 2.0 (R25)
     - Release 3.0 (R32)
     - Target
   * - idle, standard cells and SRAM views
     - 2.08 mW
     - 2.37 mW
     - at most 4.5 mW
   * - idle, standard cells
     - 0.79 mW
     - 1.08 mW
     - at most 1.5 mW
   * - partial load, standard cells and SRAM views
     - 12.6 mW
     - 14.2 mW
     - at most 27 mW
   * - full load, standard cells
     - 48.25 mW
     - 55.81 mW
     - at most 58 mW
   * - full load, standard cells and SRAM views
     - 57.1 mW
     - 65.43 mW
     - at most 80 mW
   * - energy a block at full load, standard cells
     - 1.536 nJ
     - 1.615 nJ (+5.1%)
     - at most 10% more
   * - flops behind a clock gate, spares left out
     - 99.6%
     - 99.6% (the same 74 free-running flops)
     - at least 98%
   * - SRAM clock pins toggling at idle
     - 0
     - 0
     - 0

Full load draws 49.36 mW of standard cells (58.98 mW with the SRAM views) at
SS and 72.44 mW (82.06 mW) at FF. The ``clk`` tree draws 20.81 mW at full load
and TT (release 2.0: 18.53 mW): 6.51 mW in 715 buffers, 3.38 mW in 439 clock
gates and 10.92 mW at the clock pins of 16,433 flops; the ten SRAM clock pins
draw 7.96 mW in the SRAM views, and the ``reg_clk`` tree 0.03 mW. The idle
floor of 1.08 mW of standard cells is 0.44 mW of leakage, 0.55 mW in the tree
up to the engine gate and the ingress's gates, gates included, and 0.09 mW at
the free-running flops; leakage rose with the SLVT share (25.1% of cells,
14.0% in release 2.0). The SRAM views add 1.29 mW of leakage at idle.

Release 2.0
-----------

Release 2.0 has release 1.1's function, register map (``REVISION`` still reads
1), outline, pins and pin order, so it takes release 1.1's place in your
parent with the same abstract footprint and port budgets. Its abstract equals
release 1.1's in outline, pins, pin order and pin shapes (``make
lef-footprint``). Its layout is new, from the changed RTL: the same floorplan,
macro places, supply grid and 64 groups of spare cells, but every other cell
and wire is placed and routed again. Take its timing views and constraints
from ``views_r2/``, since the insertion delays and the port arcs are those of
the new tree. Release 1.1's views stay under ``views/``.

Release 2.0 stops the clock of everything that has no work, as *Lovell-PCC
interface* describes in its section Clocks at idle. Each SRAM is clocked
through its own gate, and each SRAM read register through a gate opened by the
read of the cycle before. An engine gate ahead of the units' gates stops the
pixel buffer, the engine and the coder at idle.

.. list-table:: Power at TT, SRAM views included where the column says so
   :header-rows: 1

   * - Figure
     - Release 1.1 (R19, R23)
     - Release 2.0 (R25)
     - Target
   * - idle, standard cells and SRAM views
     - 44.5 mW
     - 2.08 mW
     - at most 4.5 mW
   * - idle, standard cells
     - 2.89 mW
     - 0.79 mW
     - at most 1.5 mW
   * - partial load, standard cells and SRAM views
     - 54.1 mW
     - 12.6 mW
     - at most 27 mW
   * - full load, standard cells and SRAM views
     - 93.8 mW
     - 57.1 mW
     - at most 80 mW
   * - full load, standard cells
     - 51.88 mW
     - 48.25 mW
     - at most 51.88 mW
   * - flops behind a clock gate, spares left out
     - 95.8%
     - 99.6% (74 of 16,571 free-running)
     - at least 98%
   * - SRAM clock pins toggling at idle
     - 10
     - 0
     - 0

The 74 flops that stay on a free-running clock are those that must see every
edge at idle.

.. list-table::
   :header-rows: 1

   * - Block
     - Flops
     - Reason
   * - ``u_ingress``
     - 26
     - pixel handshake, framing, slot ring and descriptor offer: the first
       beat after idle is framed and written with no lost cycle
   * - ``u_config_core``
     - 5
     - core half of the configuration handshake and the idle flag for
       ``STATUS``
   * - synchronizers on ``clk``
     - 4
     - the core reset and the configuration request
   * - engine gate
     - 4
     - the hold count, which counts the free clock by design
   * - ``u_regfile``
     - 9
     - register-port handshake on ``reg_clk``
   * - synchronizers on ``reg_clk``
     - 26
     - ``DROPPED`` and ``STATUS`` into ``reg_clk`` and the register reset

The tree of ``clk`` is new. Its mean insertion delay at the registers is
314.4 ps at SS and 188.0 ps at FF (latest 349.8 and 202.5 ps, skew 50.5 and
25.6 ps), against 360.8 and 212.7 ps in releases 1.0 and 1.1; ``reg_clk``'s
is 135.1 and 78.7 ps (metrics of R25's layout). Balance your tree to these
figures, which the views under ``views_r2/`` carry.

Each SRAM gate stands at its macro's clock pin, is fed from the net that
drives the nearest leaf buffer of its clock, and is sized to ``ICGx4`` for the
pin's 25 fF. ``make sram-clock`` gives each SRAM's clock arrival against the
registers at its pins (R25): at SS the macros are clocked 6 to 95 ps before
the registers that drive their inputs and 31 to 71 ps after those that take
their read data, with read setup slack of 284 ps or more and input setup
slack of 16.7 ps or more. At FF the hold slack on the macro inputs is 12.2 ps
or more. The clock pins' transition is 62.9 ps at SS and 30.5 ps at FF.

At full load the ``clk`` tree draws 18.53 mW at TT (21.46 mW in release 1.1):
5.82 mW in 748 buffers, 3.04 mW in 439 clock gates and 9.68 mW at the clock
pins of 16,433 flops. The ten SRAM clock pins draw 7.23 mW in the SRAM views
(40.3 mW in release 1.1), and the ``reg_clk`` tree 0.03 mW. Full load draws
41.22 mW of standard cells (50.07 mW with the SRAM views) at SS and 62.66 mW
(71.52 mW) at FF. The idle floor of 0.79 mW of standard cells is 0.26 mW of
leakage, 0.44 mW in the tree up to the engine gate and the ingress's gates,
gates included, and 0.09 mW at the free-running flops. The SRAM views add
1.29 mW of leakage at idle.

Release 1.1
-----------

Release 1.1 is metal revision 1 of release 1.0. Every cell keeps its master
and place, fill and taps included, and the new logic is made from 14 spare
cells. Only M1, V1, M2, V2 and M3 differ from release 1.0, and only on the 34
nets that the change touches.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``DROPPED`` (0x07)
     - counts framing errors modulo 256
     - counts up to 255 and holds there until ``rst_n``
   * - ``REVISION`` (0x08, read-only)
     - unused, reads 0
     - reads 0x0000_0001: bits 7:0 are the metal revision

Read ``REVISION`` to tell the releases apart. A write to it is acknowledged and
changes nothing. After either reset, ``DROPPED`` and ``STATUS`` may read 0 for
three ``reg_clk`` edges, as *Lovell-PCC interface* describes.

For the parent nothing else changes: the outline, the pins and their order,
the supply and the abstract are those of release 1.0, and the abstract differs
from it only in its header. The timing views and constraints were written
again from the changed layout. The text views of release 1.1 are committed
under ``views/``: ``pcc.lef``, ``pcc_SS.lib``, ``pcc_FF.lib`` and the six
stand-alone constraints ``pcc_MODE_CORNER.sdc``. Each is marked as generated
by ``make views``, and sign-off holds each to a rebuild. The GDS and the SPEF
stay build outputs (``make eco1-views`` writes them to ``build/eco1/views``),
since they are large and binary or follow from the committed files. The
netlist stays a build output as well, and the same command writes it to
``build/eco1/views/release/pcc.v``. The command builds releases 1.0 and 1.1
from their own sources, which the checkout keeps under ``release_1_0/`` and
``release_1_1/``, and stops unless each final DEF equals the one recorded for
its release.

Outline
-------

The die is an L: the bounding box with its north-east corner cut away, a third
of the width and half of the height. Place the macro in R0 or in a mirrored
orientation that keeps the notch facing your entropy coder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box (the abstract's ``SIZE``)
     - 221.94 x 211.68 um
   * - Notch
     - from (147.96, 105.84) to (221.94, 211.68), 73.98 x 105.84 um
   * - Die area
     - 39,150 um2 (46,980 um2 of bounding box)
   * - Core (rows)
     - 1.08 um inside every edge, the notch edges included
   * - Metal used
     - M1 to M7 for signals, M8 and M9 for the supply mesh

The notch is free on every layer. No shape of the macro lies outside the L, and
the nearest shape other than a pin lies 0.067 um from the notch edges (on M3),
against spacings of 0.018 to 0.057 um in the technology view (``make
check-notch``). The macro keeps no cell within 1.08 um of any edge. Give your
cells a halo of 1.08 um along the notch edges as well, so that your rows and
taps do not meet the macro's edge rows. Your wires may run up to the notch
edges at the spacing of their layer, and join the syntax pins there.

Pins
----

Pins on the vertical edges (the west edge and the notch's west-facing edge)
lie on M4 and M6, and pins on the horizontal edges (the south edge and the
notch's south-facing edge) on M5 and M7. Each pin is a rectangle that ends on
the edge. The table gives each group of pins, the span
along its edge (from the south or the west end) and the order of the bits. The
pin placer ordered the bits by the wires inside, so the order of a bus along an
edge is mixed where the table says so. Take each pin's exact place from the
abstract.

.. include:: integration_pins.rst

Supply
------

``VDD`` and ``VSS`` are the macro's M9 straps, 1.6 um wide and 21.6 um apart:
``VDD`` at x = 14.58 + 21.6 k um and ``VSS`` at x = 11.88 + 21.6 k um, for k = 0
to 9. The straps west of the notch run from y = 1.07 to 210.61 um, and the
three east of x = 147.96 um end at y = 104.84 um. Drop your own M9 mesh onto
them, or join them from a layer above.

The static drop inside the macro, fed at every point of these straps, is
2.53% on ``VDD`` and 2.82% on ``VSS`` (sign-off, R19), against 3% a rail. The
drops of the two levels add, so your grid may drop at most 0.18% of the supply
(1.3 mV of 0.7 V) from your sources to the macro's straps, at a macro load of
110 mW. The SRAM currents in that figure are those the specification sets,
3 mW for each large and 1.5 mW for each small SRAM.

Clocks
------

``clk`` runs at 1.65 GHz in release 3.0 (1.5 GHz in releases 1.0 to 2.0) and
``reg_clk`` at 200 MHz, and the two are unrelated. In functional
operation each may run at any rate up to that, with ``clk`` at least twice as
fast as ``reg_clk``. Each has its own tree
inside the macro, from its pin. The table below gives releases 1.0 and 1.1;
release 3.0's figures are in its section above, release 2.0's in its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Latest
     - Skew at the registers
   * - ``clk``
     - SS
     - 360.8 ps
     - 386.6 ps
     - 43.3 ps
   * - ``clk``
     - FF
     - 212.7 ps
     - 229.4 ps
     - 26.7 ps
   * - ``reg_clk``
     - SS
     - 189.8 ps
     - 191.4 ps
     - 3.7 ps
   * - ``reg_clk``
     - FF
     - 109.3 ps
     - 111.8 ps
     - 4.6 ps

The port budgets below count from the mean insertion delay, so balance your
tree to arrive at the macro's ``clk`` pin that much earlier than at your own
registers. The registers behind the ports lie within 15 ps of the mean at
SS and 12.5 ps at FF, which is the skew left for you to absorb.

Port budgets
------------

A budget is the delay that you may spend outside the macro, counted from the
mean clock arrival at the macro's registers. Inputs may change from 0 ps after
that arrival, so hold is met inside the macro for any path of yours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input budget
     - Output budget
   * - ``pix_*``
     - ``func``
     - ``clk``
     - 270 ps
     - 270 ps
   * - ``syn_*``
     - ``func``
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``reg_*``
     - ``func``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
   * - every port
     - ``shift``, ``capture``
     - its clock, 10 ns
     - 4.0 ns
     - 4.0 ns
   * - ``rst_n``, ``reg_rst_n``
     - ``func``
     - none
     - asynchronous, one period of its clock to the synchronizer
     -

Every input is driven in the constraints by a ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF.

Resets and configuration
------------------------

.. list-table::
   :header-rows: 1

   * - Sequence
     - Length or latency
   * - ``rst_n`` low
     - at least 4 ``clk`` cycles
   * - ``reg_rst_n`` low
     - at least 4 ``reg_clk`` cycles and 6 ``clk`` cycles, whichever is longer
   * - ``pix_ready`` and ``syn_valid`` low after ``rst_n`` falls
     - within 2 ``clk`` cycles
   * - ``pix_ready`` high after ``rst_n`` rises
     - at least 256 ``clk`` cycles, until the color cache is emptied and the
       configuration is loaded
   * - ``reg_ack`` low after ``reg_rst_n`` falls
     - within 2 ``reg_clk`` cycles
   * - Register read, request to ``reg_ack``
     - 2 ``reg_clk`` cycles
   * - Register write, request to ``reg_ack``
     - at most 8 ``reg_clk`` cycles plus 8 ``clk`` cycles, unless a reset or the
       reload after one holds it

At power-up, assert both resets together with both clocks running, then
program the registers. A write is acknowledged only once the core has loaded
the new configuration, and the first block after that uses it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 17: ``scan_in[i]`` to ``scan_out[i]``, 0 to 15 on ``clk``, 16 on ``reg_clk``
   * - Lengths
     - 1,026 or 1,027 flops on ``clk``, 112 on ``reg_clk``
   * - Test clocks
     - ``clk`` and ``reg_clk``, 100 MHz in both modes
   * - Shift
     - ``scan_mode`` 1, ``scan_en`` 1
   * - Capture
     - ``scan_mode`` 1, ``scan_en`` 0, one clock pulsed per tester cycle
   * - Functional operation
     - ``scan_mode`` 0, ``scan_en`` 0

The data inverts at each flop along a chain, since every ``SI`` takes the
previous flop's ``QN``. The chain order is written to ``scan_chains.txt`` in
the build folder. The synchronizer flops and the spare flops are on no chain.
What the tester does in each mode is given in *Lovell-PCC interface*, section
Scan test.

Spare cells
-----------

64 groups of spare cells, 960 cells, stand in the core for metal-only
changes. Each group holds two ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI22x1``, an ``AOI21x1``, a 2:1 mux (``AO22x1`` with an
``INVx1`` on its ``B1``), an ``SDFHx1``, an ``ICGx1`` and the ``TIELOx1`` that
holds all their inputs low. Find them with ``get_cells spare_*``. The groups
lie at the centres of the coder (30), packer (4), seeder (5), scheduler (5) and
register file (4) and over the rest of the core (16), as the plan describes in
its section Spare cells.

Views
-----

``make views`` builds every view from the final database into
``build/pcc/views``, reads each back once with the tool that takes it, and
``make views-faults`` shows each read-back fail on a planted fault.

The netlist is not committed with the other text views. To get it, run the
views target of your release, which writes it from the final layout whose DEF
digest the release records into ``build/<level>/views/release/pcc.v``, beside
copies of the committed views. Releases 1.1 and 2.0 are built from their own
sources first where their folder does not hold that layout yet. For releases
3.0 to 5.0 the target stops unless the folder already holds it, and the layout
is held as it is while the views are written.

.. list-table::
   :header-rows: 1

   * - Release
     - Command
     - Netlist
   * - 1.1
     - ``make eco1-views``
     - ``build/eco1/views/release/pcc.v``
   * - 2.0
     - ``make r2-views``
     - ``build/r2/views/release/pcc.v``
   * - 3.0
     - ``make r3-views``
     - ``build/pcc/views/release/pcc.v``
   * - 4.0
     - ``make l4-views``
     - ``build/l4/views/release/pcc.v``
   * - 5.0
     - ``make m5-views``
     - ``build/m5/views/release/pcc.v``

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Read back by
     - Leaves out
   * - GDS
     - ``pcc.gds``
     - the final stage's DEF merged with the cells' layouts
     - KLayout: top cell, bounding box, the L on the outline layer, nothing in
       the notch
     - the SRAMs' drawings, which the kit does not ship (empty cells)
   * - Abstract
     - ``pcc.lef`` with ``asap7_tech_overlap.lef``
     - the layout tool's abstract, cut to the L
     - OpenROAD: size, every pin at the L's edge, no obstruction in the notch
     - antenna values
   * - Timing views
     - ``pcc_SS.lib``, ``pcc_FF.lib``
     - the layout tool's timing model, one session a corner, ``func`` only
     - OpenSTA: every port has the checks or arcs of its clock
     - power data, the ``-to`` exceptions, the port drivers
   * - Netlist
     - ``pcc.v``
     - the final database, without fillers and taps
     - OpenSTA: links, 960 spare cells, ports as in the layout
     - supply pins
   * - Parasitics
     - ``pcc_SS.spef``, ``pcc_FF.spef``
     - the final stage's extraction
     - OpenSTA: every loaded net annotated
     - a second rule set: the kit has one, so the two files are equal
   * - Constraints
     - ``pcc_MODE_CORNER.sdc`` for ``func``, ``shift`` and ``capture`` at SS
       and FF
     - a timer session with the project's constraints on the final layout
     - OpenSTA: the same worst setup and hold slack, and every port's slack,
       as the project's constraints (within 0.001 ps)
     - nothing for that layout and corner, but the port delays hold only
       there

The rectilinear outline is given the LEF's way, as a polygon on a layer of
type ``OVERLAP`` at the end of the obstructions. The kit's technology view has
its ``OVERLAP`` layer commented out, so read ``asap7_tech_overlap.lef``, a copy
of it with that layer restored, in its place. With the kit's own technology
view the abstract loads with one warning and only the outline is lost. The
obstructions cover the L on every layer that the macro uses, Pad included, so
you cannot place bumps over the macro.

The stand-alone constraints give each port delay as a plain figure against the
clock port. The figure adds the budget to the late or early clock arrival of a
reference register at the mean, which differs by corner, so each corner has
its own file. The clocks are propagated. ``pcc_sram_arcs.txt`` lists the port
arcs that rest on the typical-only SRAM models, and there are none. The
minimum-period arcs of both clocks rest on registers.

Power
-----

The figures come from the bench's ``idle``, ``partial`` and ``workload`` runs on
the final netlist, with the extracted parasitics, over 3,888 ``clk`` cycles
(``make power`` in R19). The SRAM figures are estimates from the
typical-only SRAM views, which charge every clock edge whether the SRAM is
enabled or not.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Standard cells (mW)
     - SRAM views, estimate (mW)
     - Total (mW)
   * - ``idle``
     - TT
     - 2.890
     - 41.637
     - 44.527
   * - ``partial``
     - TT
     - 12.376
     - 41.676
     - 54.052
   * - ``workload`` (full load)
     - TT
     - 51.877
     - 41.971
     - 93.848
   * - ``workload``
     - SS
     - 43.744
     - 41.970 (typical view)
     - 85.714
   * - ``workload``
     - FF
     - 67.467
     - 41.974 (typical view)
     - 109.441

Idle power is 5.6% and partial-load power 23.9% of full load, on the standard
cells, against targets of 15% and 50%.

At full load and TT the ``clk`` tree draws 21.46 mW: 7.91 mW in 1,450
buffers, 3.01 mW in 419 clock gates and 10.54 mW at the clock pins of 16,429
flops. The 10 SRAM clock pins draw another 40.3 mW in the SRAM views. The
``reg_clk`` tree draws 0.05 mW. The trees are found by walking each clock from
its pin through buffers, inverters and gates, and the walk matches the timer's
clock group.

The idle floor of 2.89 mW of standard cells has three causes: 691 flops on the
free-running clock, mostly the SRAM read registers (1.26 mW), the tree up to
the clock gates with the gates themselves (1.40 mW), and leakage (0.23 mW).
Everything behind the gates, the spare cells included, draws nothing. The SRAM
views add 41.6 mW at idle, 40.3 mW of it at their clock pins.
