Integration notes
=================

Lovell-PCC is delivered as one flat ASAP7 macro, ``pcc``. The ports and their
behaviour are specified in the interface page. This page lists what the chip
integrator needs beyond that.

Outline and pins
----------------

The die is an L. Its bounding box is given in the README's table of results,
and the north-east corner is cut away, one third of the width and half of the
height, to leave room for the entropy coder. The outline is a polygon in the
DEF and the LEF abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``pix_*``
   * - Notch edges (west-facing and south-facing)
     - ``syn_*``, gathered near the notch's inner corner
   * - South
     - ``reg_*``, ``clk``, ``rst_n`` (near the middle), ``scan_*``

Signal pins lie on M4 to M7. Signals use M1 to M7 inside the macro. The supply
mesh is on M8 and M9, and the supply pins ``VDD`` and ``VSS`` are the M9 straps.
The macro uses every layer up to M9, so the parent routes around it.

Clocks and timing
-----------------

``clk`` runs at 1.5 GHz and ``reg_clk`` at 200 MHz, unrelated. Port budgets are
counted from the mean clock arrival at the port registers, as the constraints
state: 270 ps on the pixel stream, 300 ps on the syntax stream and 2.5 ns on the
register port. Scan shift runs at 100 MHz on both clocks with ``scan_en`` and
``scan_mode`` at 1. In functional operation both must be held at 0.

The SRAM timing views are single-corner abstracts of the kit, so every figure
that depends on an SRAM arc is an estimate. The constraints add a 10% derate on
those arcs.

Resets
------

Both resets may be driven asynchronously. Each is synchronized inside the
macro, so assert each for at least four cycles of its clock, as the interface
page states. After ``rst_n`` the engine is ready only once the color cache has
been swept (256 cycles) and the register file has sent the configuration.

Power
-----

The macro has one supply. The idle, partial-load and full-load figures in the
README come from the bench's ``idle``, ``partial`` and ``workload`` runs.
