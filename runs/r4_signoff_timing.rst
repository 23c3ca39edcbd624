R4: sign-off timing on the routed layout, and the constraint fixes (R5)
=======================================================================

``signoff run --only slack,clocks,electrical,constrained,exceptions,sdc`` on
the final layout of R2. Electrical passed. Slack failed in two places:

.. code-block:: text

   fail setup/func/SS: -3.6836 ns (at least 0), scan_in[4] to
        u_engine.scheduler.res_config[3]$_DFFE_PP_/SI; 16 of 34538 endpoints miss
   fail hold/shift/FF: -0.012751 ns (at least 0), reg_rst_n to
        u_register_reset.u_sync.first_stage$_DFF_P_/D; 1 of 34500 endpoints miss

With the scan ports constrained in func (R1), the 4 ns shift budget of
``scan_in`` met the core period at the first flop of each of the 16 core
chains. That path is used only while ``scan_en`` is 1, which func holds at 0,
so setup from ``scan_in`` is cut in the functional constraints. The equivalence
proof of the final netlist against the RTL, with ``scan_en`` at 0, shows that
``scan_in`` reaches no register there.

In shift, ``scan_mode`` selects the raw reset at each synchronizer's bypass mux,
so the synchronized resets reach no register, and hold into the first stages
does not apply. The shift constraints cut it for those two pins alone.

The flow's own cut of setup from ``scan_in`` moved into the functional
constraints at the same time, so the flow at e778c64 (R5) gave a layout byte
for byte equal to R2's. The whole sign-off run on it is R6.
