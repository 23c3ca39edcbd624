R3: sign-off layout checks on the routed layout
===============================================

``signoff run --only routing,placement,macros,grid`` on the final layout of R2:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  routing      6 of 6 items passed, 344 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       19 of 19 items passed, 349 s
   figures: die_area_um2=46980 core_area_um2=46048 cell_area_um2=13869 wire_length_um=6.529e+05

Sign-off reads the polygon outline as the die. Its routing check found none of
the 136 markers that the router's own check in the flow reports at the notch
pins (R2).
