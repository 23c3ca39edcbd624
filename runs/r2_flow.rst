R2: full flow with the scan ports constrained
=============================================

The whole flow ran from synthesis to the final stage at commit 7263b0a, in
about ten minutes with 4 threads. It was run twice, into two build folders, and
gave the same synthesized netlist, final netlist and DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization of the L core
     - SS setup WNS
     - FF hold WNS
   * - Synthesis
     - 76,165
     - n/a
     - -240.9 (ideal clocks, fan-out wires)
     - n/a
   * - Floorplan
     - 76,155
     - 54.2%
     - -90.1
     - -11.3
   * - Global placement
     - 80,873
     - 55.1%
     - -179.2
     - -8.5
   * - Repair after placement
     - 82,262
     - 55.7%
     - +17.5
     - +10.1
   * - Clock tree
     - 83,641
     - 56.6%
     - -91.7
     - -159.1
   * - Repair after the tree
     - 87,845
     - 57.3%
     - +5.8
     - +10.0
   * - Global route and repair
     - 89,644
     - 57.7%
     - +7.3
     - +10.0
   * - Detailed route and final
     - 89,644
     - 57.7%
     - +7.8
     - +8.4

The final layout has 57.7% RVT, 31.3% LVT and 11.0% SLVT cells. Hold repair
after the tree inserted 2,729 buffers. The flow times the shift paths from QN to
SI too, with ``scan_en`` free.

Global routing left 6 gcell edges over the adjusted capacity, by one track
each, all with free tracks on the layer (``GRT-9010``), in the ingress column
and its channel at the pixel buffer's mouth. Detailed routing cleared them.

The router's own check in the final stage reported 136 markers, all on the 68
syntax pins of the notch edges, two each:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
        srcs: net:syn_data[32] obstruction:
        bbox = (147.9600, 107.2880) - (147.9600, 107.3920) on Layer M4
   violation type: Short
        srcs: net:syn_data[40] obstruction:
        bbox = (147.9590, 112.6560) - (147.9610, 112.6800) on Layer M4

The obstruction is the region outside the L-shaped die, which the router
places against each pin on a notch edge. Pins on the outer edges have none.
Sign-off's routing check, which runs the router's checker afresh and traces
every wire, passed this layout with no marker (R3). The markers stay listed as
an open project row in ``signoff/pending``.
