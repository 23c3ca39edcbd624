R29 and R30: release 2.0's RTL at 606.1 ps
==========================================

Before any change for release 3.0, release 2.0's RTL was synthesized and laid
out at the new period, 606.1 ps (1.65 GHz), in release 2.0's floorplan, with
scan flops, clock gates, OCV and uncertainty in, to count the failing paths by
class (the plan's table in the architecture, section Release 3.0).

R29: the trial
--------------

R29 ran ``make place``, then ``make final sram-clock``, with
``BUILD_DIR=build/trial`` and ``constraints/func.sdc`` at 606.1 ps (the
constraints of commit f4327aa), on the RTL, flow and floorplan of release 2.0
(commit 8f10a2f), 4 threads: 1 min 0 s to placement, 1 min 30 s from there to
the final layout and the SRAM clock report. ``make path-classes`` then sorted
every setup endpoint of the placed and of the final layout by class, at SS in
``func``: placed with ideal clocks and wires estimated from placement, final
with propagated clocks and the flow's extracted wires.

Synthesis gave 75,094 cells (release 2.0 at 666.7 ps: 73,488), 7.7% SLVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup at SS
     - Hold at FF
   * - placed (``4_repair_timing``)
     - 82,608
     - 55.6%
     - 19.1%
     - +13.2
     - +10.1
   * - clock tree, before repair (``5_clock_tree``)
     - 83,342
     - 56.3%
     - 19.4%
     - -106.1
     - -139.1
   * - clock tree, repaired (``6_clock_repair``)
     - 89,696
     - 57.6%
     - 22.5%
     - -30.8 (TNS -56.8)
     - +10.0
   * - global route, repaired (``7_global_route``)
     - 91,456
     - 58.1%
     - 25.1%
     - +7.2
     - +9.9
   * - detailed route and final (``9_final``)
     - 91,456
     - 58.1%
     - 25.1%
     - +2.8
     - +9.0

No endpoint of any class has negative slack, placed or final, so no class
has an endpoint below -30 ps. Classes, placed (``paths_4_repair_timing.txt``;
times in ps, areas in um2; a class's area is that of its endpoint registers
and of the combinational cells in their fan-in cones, so cones shared by two
classes count in both)::

    class                stage         ends     <0   <-30     worst      area  worst path (start -> end)
    ports                -              560      0      0      24.6     273.8  syn_ready -> u_coder.u_fifo.downstream[2]$_SDFF_PP0_/D
    crossings            -               49      0      0     159.2      24.4  u_regfile.config_transfer[31]$_DFF_P_/QN -> u_config_core.clear_pending$_SDFFE_PP0P_/D
    clock_gate_enables   -              440      0      0      85.5     184.3  u_engine.scheduler.res_block$_SDFF_PP0_/QN -> u_coder.u_buffer.g_buffer[1].u_fill_gate.u_cell/ENA
    sram_inputs          -             1074      0      0      48.4     248.4  u_coder.u_fifo.write_index[0]$_SDFF_PP0_/QN -> u_coder.u_fifo.g_bank[0].u_fifo.u_macro/addr_in[3]
    pixel_buffer_read    -             5277      0      0      87.4    1031.2  u_pixel_buffer.read_bank_select[1]$_DFF_P_/QN -> u_engine.g_lane[1].lane.g_unit[6].unit.operand[20]$_DFF_P_/D
    distance             t to t+1      1536      0      0      13.8    2115.9  u_engine.g_lane[1].lane.g_unit[2].unit.operand[4]$_DFF_P_/QN -> u_engine.g_lane[1].lane.g_unit[2].unit.distance[10]$_DFF_P_/D
    argmin               t+1 to t+2     144      0      0      19.0     598.5  u_engine.g_lane[5].lane.lane_threshold[0]$_DFF_P_/QN -> u_engine.g_lane[5].lane.distant$_DFF_P_/D
    sums_and_counts      t+2 to t+4    1694      0      0      15.2    1197.7  u_engine.g_lane[4].lane.nearest[5]$_DFF_P_/QN -> u_engine.g_entry[5].accumulator.sum[4]$_DFF_P_/D
    divider              t+4 to t+8    2304      0      0      15.1    1354.9  u_engine.g_entry[4].accumulator.sum[0]$_DFF_P_/QN -> u_engine.g_entry[4].divider.state[15]$_DFF_P_/D
    palette_broadcast    t+8 to t+9    3837      0      0      88.1     803.5  u_engine.central.g_chain[0].g_entry[7].color[24]$_DFF_P_/QN -> u_engine.g_lane[7].lane.g_unit[7].unit.entry_copy[24]$_DFF_P_/D
    other                -            17750      0      0      20.3    5421.3  u_engine.seeder.older_color[3]$_DFFE_PP_/QN -> u_engine.seeder.append_color[25]$_DFFE_PP_/D

Final::

    class                stage         ends     <0   <-30     worst      area  worst path (start -> end)
    ports                -              560      0      0      18.7     376.5  syn_ready -> u_coder.u_fifo.port_data[1]$_DFF_P_/D
    crossings            -               49      0      0     205.8      23.2  u_regfile.config_transfer[31]$_DFF_P_/QN -> u_config_core.clear_pending$_SDFFE_PP0P_/D
    clock_gate_enables   -              440      0      0      51.2     321.3  u_engine.scheduler.pass_number[5]$_DFFE_PP_/QN -> u_engine.store.g_bank[0].bank.u_macro_gate.u_cell/ENA
    sram_inputs          -             1074      0      0       3.5     521.4  u_coder.u_fifo.read_pointer[0]$_SDFF_PP0_/QN -> u_coder.u_fifo.g_bank[0].u_fifo.u_macro/addr_in[5]
    pixel_buffer_read    -             5277      0      0      98.3    1105.8  u_pixel_buffer.read_bank_select[0]$_DFF_P_/QN -> u_engine.g_lane[0].lane.g_unit[6].unit.operand[23]$_DFF_P_/D
    distance             t to t+1      1536      0      0      10.2    2168.4  u_engine.g_lane[2].lane.g_unit[2].unit.entry_copy[24]$_DFF_P_/QN -> u_engine.g_lane[2].lane.g_unit[2].unit.distance[8]$_DFF_P_/D
    argmin               t+1 to t+2     144      0      0      23.2     603.8  u_engine.g_lane[7].lane.g_unit[7].unit.distance[2]$_DFF_P_/QN -> u_engine.g_lane[7].lane.distant$_DFF_P_/D
    sums_and_counts      t+2 to t+4    1694      0      0      15.4    1215.2  u_engine.g_lane[4].lane.pixel_out[7]$_DFF_P_/QN -> u_engine.g_entry[5].accumulator.sum[8]$_DFF_P_/D
    divider              t+4 to t+8    2304      0      0      10.7    1399.4  u_engine.g_entry[7].accumulator.sum[17]$_DFF_P_/QN -> u_engine.g_entry[7].divider.state[28]$_DFF_P_/D
    palette_broadcast    t+8 to t+9    3837      0      0      62.0     866.5  u_engine.scheduler.copy_chain$_DFFE_PP_/QN -> u_engine.g_lane[0].lane.g_unit[1].unit.entry_copy[13]$_DFF_P_/D
    other                -            17750      0      0      16.3    5544.4  u_coder.u_fifo.write_index[0]$_SDFF_PP0_/QN -> u_coder.coder_admit$_SDFF_PP0_/D

The loop's stages each have 10 ps or more after routing; the least margin is
on the SRAM inputs, 2.8 ps in the flow's SRAM report
(``sram_clock_SS.txt``: output FIFO bank 0, whose macro is clocked 43.6 ps
before the registers that drive its address; escape cache banks 7.9 to
10.9 ps; pixel-buffer bank 1 13.1 ps; every other macro 19 ps or more). SRAM
input hold at FF is 18.6 ps or more.

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks (level
``pcc_r3``, ``-D layout=build/trial --only slack,clocks,electrical``, its own
output folder, 10 min 14 s for slack) passed on R29's layout: setup at SS in
``func`` +7.9 ps, on ``u_coder.u_fifo.read_pointer[0]`` into output FIFO bank
0's macro, then +10.8 ps from the FIFO's write pointer into the same macro and
+11.9 ps into escape cache bank 3; hold at FF in ``func`` +8.7 ps, on a
shift path (``escape_register[2]`` of row 4 into the same register of row 6
of the result buffer), then +8.9 ps (``operand[11]`` into ``entry_copy[14]``
of lane 5, unit 3).

Planned RTL changes
~~~~~~~~~~~~~~~~~~~

The plan's rule is to stop changing RTL once placed timing at SS is within
about 5% of the period (-30 ps). Release 2.0's RTL is at +13.2 ps placed and
+2.8 ps routed, so no RTL change is planned for the period: each row of the
plan's table would fix a class that does not fail, and each would add area
to a layout at 58.1% of the L core (the project's bound is 60%) and power.
The areas that such changes would touch, from the placed table, stand as
their estimates (SR-5): the pixel-buffer read and its broadcast 1,031 um2 of
logic, the distance units
2,116 um2, the argmin 599, sums and counts 1,198, the divider 1,355, the
palette broadcast 804, the SRAM inputs 248 and the clock-gate enables 184.

The class with the least margin is the SRAM inputs, SR-1's. Its cause is that
each macro is clocked 12 to 111 ps before the registers that drive its inputs
(R29's ``launch`` column), since each SRAM gate is fed from the net ahead of
its nearest leaf buffer. R30 tries the cause at the clock.

R30: SRAM gates fed one buffer later
------------------------------------

R30 fed each SRAM gate from the output of its nearest leaf buffer instead of
its input (a trial setting ``sram_gate_feed``), from R29's placed layout,
with the post-route hold repair of commit db767da. The tree then needed less
repair (setup +7.0 ps after ``6_clock_repair``, SLVT 18.8%), but routed setup
at SS fell to -3.5 ps (``8_0_routed``): the FIFO's read data into the port
registers, ``u_coder.u_fifo.port_first`` and ``port_data``, lost what the
macro's inputs gained. Output FIFO bank 0 is bound on both sides (2.8 ps into
its inputs and 8.7 ps from its read data to the port registers in R29), so a
later clock only moves the margin from one side to the other. The setting was
taken out; the SRAM gates are fed as in release 2.0.
