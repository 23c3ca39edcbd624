R8: six cut rows in the power stack
===================================

The flow ran at commit c85a79d with the M5 to M8 stack limited to six cut rows
(see R7). The synthesized netlist is byte for byte that of R6. The outline is
now held by the settings, at the same 221.94 x 211.68 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization of the L core
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Repair after placement
     - 82,734
     - 55.7%
     - +21.3
     - +10.0
   * - Repair after the tree
     - 88,667
     - 57.6%
     - +9.3
     - +10.0
   * - Global route and repair
     - 90,208
     - 58.0%
     - +7.1
     - +10.0
   * - Detailed route and final
     - 90,208
     - 58.0%
     - +7.8
     - +7.9

TNS is 0 at every stage from the repair after placement on. The final layout
has 53.2% RVT, 36.4% LVT and 10.5% SLVT cells and 13,947.8 um2 of standard
cells. Global routing left 3 gcell edges one track over the adjusted capacity,
all with free tracks. The router's own check marked the 68 notch pins again
(136 markers) and nothing else.

The only input that changed from R6 is the power grid's stack, yet every stage
from global placement on gave slightly different figures, and 360 fewer cells.
The cause was not looked into.
