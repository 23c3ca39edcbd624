Runs
====

Every run is at full size, eight lanes, with 4 threads, and repeats exactly at
that thread count, but for R36 to R45, which are the four-lane derivative
``pcc_l4`` at 666.7 ps in ``build/l4``. R47 to R52 are the memory derivative
``pcc_m5`` at 666.7 ps in ``build/m5``, and R53 is release 2.0's power. R54
is a proof, and R55 to R61 are the area recovery ``pcc_a6`` at 666.7 ps in
``build/a6`` and folders beside it. R62 to R64 judge release 4.0's layout
again, R65 to R67 are checks and proofs, and R68 is release 6.1's recorded
run on release 6.0's layout. Slack is in ps, at SS for setup and FF
for hold, from the flow's own report of the stage (``build/pcc/N_stage.rpt``) or from sign-off
where the row says so. Overflow counts global-routing edges over the adjusted
capacity. DRC counts the router's markers in the final stage. Area is the
standard-cell area in um2, fillers and taps left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - before 7263b0a
     - sign-off timing on the first routed layout
     - +10.7
     - 0
     - -22.6 (shift)
     - n/a
     - 136
     - n/a
     - ``r1_first_signoff_timing.rst``
   * - R2
     - 7263b0a
     - placement
     - +17.5
     - 0
     - +10.1
     - n/a
     - n/a
     - 13,077
     - ``r2_flow.rst``
   * - R2
     - 7263b0a
     - global route
     - +7.3
     - 0
     - +10.0
     - 6 edges, 6 tracks
     - n/a
     - 13,869
     - ``r2_flow.rst``
   * - R2
     - 7263b0a
     - final
     - +7.8
     - 0
     - +8.4
     - n/a
     - 136
     - 13,869
     - ``r2_flow.rst``
   * - R3
     - 7263b0a
     - sign-off layout checks on R2
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off)
     - 13,869
     - ``r3_signoff_layout.rst``
   * - R4
     - 7263b0a
     - sign-off timing on R2
     - -3,684 (func, scan_in)
     - -57,630
     - -12.8 (shift)
     - n/a
     - n/a
     - n/a
     - ``r4_signoff_timing.rst``
   * - R5
     - e778c64
     - final, same layout as R2
     - +7.8
     - 0
     - +8.4
     - 6 edges, 6 tracks
     - 136
     - 13,869
     - ``r4_signoff_timing.rst``
   * - R6
     - 7880da1
     - final
     - +6.9
     - 0
     - +8.2
     - 18 edges, 18 tracks
     - 136
     - 14,006
     - ``r6_r7_freeze.rst``
   * - R7
     - 7880da1
     - whole sign-off on R6: gatesim and drc fail
     - +14.7 (sign-off)
     - 0
     - +8.0 (sign-off)
     - n/a
     - 0 (sign-off routing)
     - 14,006
     - ``r6_r7_freeze.rst``
   * - R8
     - c85a79d
     - placement
     - +21.3
     - 0
     - +10.0
     - n/a
     - n/a
     - 13,104
     - ``r8_pdn_stack.rst``
   * - R8
     - c85a79d
     - final
     - +7.8
     - 0
     - +7.9
     - 3 edges, 3 tracks
     - 136
     - 13,948
     - ``r8_pdn_stack.rst``
   * - R9
     - c85a79d
     - whole sign-off on R8: ir fails (VSS 3.05%)
     - +11.8 (sign-off)
     - 0
     - +7.7 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 13,948
     - ``r9_signoff.rst``
   * - R13
     - 40e1bd0
     - whole sign-off on R10: SIGNOFF PASS
     - +12.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 13,871
     - ``r10_r11_final.rst``
   * - C1
     - 419d7e7
     - CI on a clean checkout, empty HOME: flow to final, own checks
     - +7.8
     - 0
     - +7.9
     - 3 edges, 3 tracks
     - 136
     - 13,948
     - ``r9_signoff.rst``
   * - R10
     - 6d38a69
     - placement
     - +14.6
     - 0
     - +10.0
     - n/a
     - n/a
     - 13,095
     - ``r10_r11_final.rst``
   * - R10
     - 6d38a69
     - final
     - +7.6
     - 0
     - +8.1
     - 8 edges, 8 tracks
     - 136
     - 13,871
     - ``r10_r11_final.rst``
   * - I1
     - 6d38a69
     - sign-off ir alone on R10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,871
     - ``r10_r11_final.rst``
   * - R11
     - 6d38a69
     - whole sign-off on R10: gatesim fails (testbench)
     - +12.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 13,871
     - ``r10_r11_final.rst``
   * - R12
     - 93de2fc
     - sign-off gatesim alone on R10: passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,871
     - ``r10_r11_final.rst``
   * - R14
     - dbbae82
     - flow with capture mode and spare cells: placement
     - +14.6
     - 0
     - +10.0
     - n/a
     - n/a
     - 13,205
     - ``r14_r20_closure.rst``
   * - R14
     - dbbae82
     - final
     - +12.0
     - 0
     - +7.8
     - 13 edges
     - 136
     - 14,130
     - ``r14_r20_closure.rst``
   * - R15
     - dbbae82
     - whole sign-off on R14: spare tie nets named as their cells, 8 checks
       fail
     - +16.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 14,130
     - ``r14_r20_closure.rst``
   * - R16
     - 5ae62dd
     - flow from placement with the tie nets renamed: final
     - +12.0
     - 0
     - +7.8
     - 13 edges
     - 136
     - 14,130
     - ``r14_r20_closure.rst``
   * - R17
     - a691a88
     - sign-off ``--release`` on R16: all pass but record
     - +16.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 14,130
     - ``r14_r20_closure.rst``
   * - R18
     - a691a88
     - sign-off drc alone on R16, seeds 11 to 14: all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off DRC)
     - 14,130
     - ``r14_r20_closure.rst``
   * - C2
     - 3bae0c1
     - CI on a clean checkout, empty HOME: passes in 10 min 37 s
     - +12.0
     - 0
     - +7.8
     - 13 edges
     - 136
     - 14,130
     - ``r14_r20_closure.rst``
   * - R19
     - 3bae0c1
     - ``make signoff`` on a clean clone, recorded: SIGNOFF PASS
     - +16.6 (sign-off), +12.0 (flow)
     - 0
     - +7.9 (sign-off), +7.8 (flow)
     - 13 edges
     - 0 (sign-off routing and DRC); 136 (router)
     - 14,130
     - ``r14_r20_closure.rst``
   * - R20
     - 3bae0c1
     - sign-off ``--release`` on R19's layout with its record: SIGNOFF PASS
     - +16.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 14,130
     - ``r14_r20_closure.rst``
   * - C3
     - bb74e45
     - CI on a clean checkout, empty HOME: passes in 10 min 28 s
     - +12.0
     - 0
     - +7.8
     - 13 edges
     - 136
     - 14,130
     - ``r14_r20_closure.rst``
   * - R21
     - 476e4f0 to 20f8d72
     - release 1.0 rebuilt (DEF = R19's), metal revision on it, ``frozen``
       alone: 34 nets rerouted, M1 to M3 changed; the planted resize fails
     - +12.0
     - 0
     - +7.8
     - n/a
     - 136
     - 14,130
     - ``r21_r24_revision.rst``
   * - R22
     - 1386cfc to a02efb3
     - sign-off ``drc`` alone on R21's layout, seeds 101 to 115
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off DRC)
     - 14,130
     - ``r21_r24_revision.rst``
   * - C4
     - f096e45
     - CI on a clean checkout, empty HOME, with the metal revision: passes in
       10 min 21 s
     - +12.0
     - 0
     - +7.8
     - 13 edges
     - 136
     - 14,130
     - ``r21_r24_revision.rst``
   * - C5
     - 7f9c15f
     - CI on a clean checkout, empty HOME, at release 1.1: passes in 8 min 5 s
     - +12.0
     - 0
     - +7.8
     - 13 edges
     - 136
     - 14,130
     - ``r21_r24_revision.rst``
   * - R23
     - f096e45
     - ``make signoff-eco1`` on a clean clone, recorded: SIGNOFF PASS
       ``pcc_eco1``
     - +16.6 (sign-off), +12.0 (flow)
     - 0
     - +7.9 (sign-off), +7.8 (flow)
     - n/a
     - 0 (sign-off routing and DRC); 136 (router)
     - 14,130
     - ``r21_r24_revision.rst``
   * - R24
     - 684620f
     - sign-off ``--release`` of ``pcc_eco1`` on R23's layout with its record:
       SIGNOFF PASS, 31 checks
     - +16.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 14,130
     - ``r21_r24_revision.rst``
   * - C6
     - b3a511b
     - CI on a clean checkout, empty HOME, with release 2.0's RTL and both
       releases built from their sources: passes in 9 min 14 s
     - +11.3
     - 0
     - +3.7
     - n/a
     - 136
     - 13,758
     - ``r25_r28_power.rst``
   * - R25
     - 3c94ce8
     - ``make signoff`` on a clean clone, recorded: SIGNOFF PASS ``pcc_r2``,
       30 checks; only the six release 2.0 own checks ran
     - +16.9 (sign-off), +11.3 (flow)
     - 0
     - +4.2 (sign-off), +3.7 (flow)
     - n/a
     - 0 (sign-off routing and DRC); 136 (router)
     - 13,758
     - ``r25_r28_power.rst``
   * - R26
     - 43b891d
     - sign-off ``--release`` of ``pcc_r2`` on R25's layout with its record:
       SIGNOFF PASS, 31 checks
     - +16.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 13,758
     - ``r25_r28_power.rst``
   * - R27
     - d955037
     - ``make signoff`` on a clean clone with every own check: SIGNOFF PASS
       ``pcc_r2``, the same layout and record as R25, every own check and
       planted fault as expected
     - +16.9 (sign-off), +11.3 (flow)
     - 0
     - +4.2 (sign-off), +3.7 (flow)
     - n/a
     - 0 (sign-off routing and DRC); 136 (router)
     - 13,758
     - ``r25_r28_power.rst``
   * - R28
     - bdef081
     - sign-off ``drc`` alone on the final layout, seeds 201 to 215 and 217:
       every draw passes; 322 of 506 windows drawn with R25's
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off DRC)
     - 13,758
     - ``r25_r28_power.rst``
   * - R29
     - f4327aa (constraints), RTL and flow of 8f10a2f
     - release 2.0's RTL at 606.1 ps in release 2.0's floorplan: placed, then
       to the final layout; sign-off ``slack``, ``clocks`` and
       ``electrical`` of ``pcc_r3`` on it pass
     - +13.2 (placed), +2.8 (final), +7.9 (sign-off)
     - 0
     - +10.1 (placed), +9.0 (final), +8.7 (sign-off)
     - n/a
     - 136 (router)
     - 14,010
     - ``r29_r30_trial.rst``
   * - R30
     - db767da with a trial setting
     - SRAM gates fed from the output of their nearest leaf buffer, from R29's
       placed layout: the FIFO's read path into the port registers fails;
       setting taken out
     - -3.5 (routed)
     - -3.5
     - +12.0
     - n/a
     - n/a
     - 14,128
     - ``r29_r30_trial.rst``
   * - R31
     - f29945d (flow), 6dc411f..a667abf
     - ``make signoff`` in the working tree, with the timer's own post-route
       hold repair (1,542 buffers): SIGNOFF FAIL ``pcc_r3`` on ``rebuilt``
       alone (``views_r3/`` not yet committed when it started), 29 checks
       passed; every own check and planted fault as expected
     - +7.9 (sign-off), +2.8 (flow)
     - 0
     - +11.5 (sign-off), +11.8 (flow)
     - n/a
     - 136 (router)
     - 14,128
     - ``r31_r35_speed_grade.rst``
   * - C8
     - a305923
     - CI on a clean checkout, empty HOME, with releases 1.0, 1.1 and 2.0
       built from their sources and held to their digests: passes in 10 min
       40 s beside R32
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r31_r35_speed_grade.rst``
   * - R32
     - a305923
     - ``make signoff`` on a clean clone, recorded: SIGNOFF PASS ``pcc_r3``,
       30 checks; every own check and planted fault as expected
     - +7.9 (sign-off), +2.8 (flow)
     - 0
     - +9.5 (sign-off), +10.0 (flow)
     - n/a
     - 0 (sign-off routing and DRC); 136 (router)
     - 14,012
     - ``r31_r35_speed_grade.rst``
   * - R33
     - a305923
     - sign-off ``--release`` of ``pcc_r3`` on R32's layout with its record:
       SIGNOFF PASS, 31 checks
     - +7.9 (sign-off)
     - 0
     - +9.5 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 14,012
     - ``r31_r35_speed_grade.rst``
   * - R34
     - a305923
     - sign-off ``drc`` alone on R32's final layout, seeds 301 to 312: every draw
       passes; 314 of 506 windows drawn with R32's and R33's
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off DRC)
     - 14,012
     - ``r31_r35_speed_grade.rst``
   * - R35
     - f50fa21
     - sign-off of ``pcc_r2`` on release 2.0 rebuilt in its own tree
       (R25's DEF digest) with ``views_r2/``: SIGNOFF PASS, 31 checks,
       ``rebuilt`` 10 of 10
     - +16.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 13,758
     - ``r31_r35_speed_grade.rst``
   * - R36
     - cefedb7
     - four-lane trial synthesis, flat and with the modules kept, against
       eight lanes at the same clock: 56,251 cells, 8,588 um2, SLVT 5.3%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,588
     - ``r36_r39_derivative.rst``
   * - R37
     - cefedb7
     - ``make l4`` to GDS in the derived rectangle (166.86 x 200.34 um),
       placed +18.5; path classes, power, metrics, SRAM clock, views
     - +5.1
     - 0
     - +10.0
     - 1 (free tracks on it)
     - 0
     - 10,839
     - ``r36_r39_derivative.rst``
   * - R38
     - cefedb7
     - whole sign-off of ``pcc_l4`` on R37's layout: SIGNOFF FAIL, 28
       passed, failed only ``record``
     - +10.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - n/a
     - 0 (sign-off routing and DRC)
     - 10,839
     - ``r36_r39_derivative.rst``
   * - R39
     - a9a6dae
     - ``pcc_l4`` with the locked bench's ``cache`` run at seeds 2 and 3 as an
       extra bench: lock, design, bench, coverage and mutants pass, control
       19 of 20 (mutant 108 caught by seed 3)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r36_r39_derivative.rst``
   * - C10
     - 497f22d
     - CI on a clean checkout, empty HOME: releases 1.0, 1.1, 2.0 and 3.0
       held to their digests, the derivative to GDS with its floorplan
       check: passes in 10 min 36 s
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r36_r39_derivative.rst``
   * - C11
     - ec54938
     - CI on a clean checkout, empty HOME: releases 1.0, 1.1, 2.0 and 3.0
       held to their digests, the derivative to GDS with its floorplan
       check: passes in 9 min 55 s
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r36_r39_derivative.rst``
   * - C12
     - 434fd7e
     - CI on a clean checkout, empty HOME: the same as C11, passes in 9 min
       39 s
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r36_r39_derivative.rst``
   * - R40
     - 52ff31b
     - ``pcc_l4``: hold of R37's worst sign-off path timed under each of the
       flow's and sign-off's terms (+11.8 to +8.0 ps)
     - n/a
     - n/a
     - +8.0 (sign-off)
     - n/a
     - n/a
     - n/a
     - ``r40_r45_release_4_0.rst``
   * - R41
     - 169c475
     - ``pcc_l4`` to GDS with the rail-end straps; sign-off ``ir``,
       ``slack`` and ``electrical`` alone: VSS 1.00%, VDD 1.06%
     - +15.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 10,904.7
     - ``r40_r45_release_4_0.rst``
   * - R42
     - e7f0cf9
     - ``pcc_l4`` to GDS, hold repaired on sign-off's terms; sign-off
       ``slack`` and ``electrical`` alone
     - +15.1 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 10,905.2
     - ``r40_r45_release_4_0.rst``
   * - R43
     - b088661
     - ``make signoff`` on a clean clone, empty HOME: SIGNOFF PASS
       ``pcc_l4``, every own check passes, five digests, in 66 min
     - +15.1 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 10,905.2
     - ``r40_r45_release_4_0.rst``
   * - R44
     - b088661
     - ``signoff run signoff/pcc_l4.toml --release`` on R43's layout with its
       record: SIGNOFF PASS ``pcc_l4``, 30 passed, control
       mutants 18 of 20, in 30 min
     - +15.1 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 10,905.2
     - ``r40_r45_release_4_0.rst``
   * - R45
     - b088661
     - sign-off's ``drc`` alone on R43's final DEF with seeds 401 to 416: 16
       passes; 252 of 357 windows drawn with R43's own
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``r40_r45_release_4_0.rst``
   * - C13
     - 1f9277b
     - CI on a clean checkout, empty HOME: releases 1.0 to 4.0 held to their
       digests, the derivative to GDS with its floorplan check: passes in 11 min
       10 s
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r40_r45_release_4_0.rst``
   * - C14
     - 2cd649d
     - CI on a clean checkout, empty HOME: the same as C13 at the commit that
       names release 4.0, passes in 9 min 11 s
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r40_r45_release_4_0.rst``
   * - C15
     - b541e30
     - CI on this machine with earlier runs' folders on the disk: fails after
       339 s, no space left on the device for the router's output
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r40_r45_release_4_0.rst``
   * - C16
     - b541e30
     - CI on a clean checkout, empty HOME, the disk cleared: the same as C13,
       passes in 9 min 57 s, 11 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r40_r45_release_4_0.rst``
   * - R46
     - 8ba0c3d
     - ``l4-metrics`` on copies of the final layout with and without the
       block's build variables on the command line: equal session logs, 30
       passed; before the change the block's layout was measured
     - +10.8 (flow)
     - 0
     - +10.0 (flow)
     - n/a
     - n/a
     - n/a
     - ``r40_r45_release_4_0.rst``
   * - C17
     - 79f2d24
     - CI on a clean checkout, empty HOME: the same as C13 after R46's
       change, passes in 10 min 32 s, 11 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r40_r45_release_4_0.rst``
   * - R47
     - 1c82dca
     - memory derivative, first pass to GDS and a whole ``signoff run``: 28
       passed, ``frozen`` (release 2.0's DEF unreadable with the level's
       LEFs) and ``record`` failed
     - +2.0 (sign-off); -3.6 (flow)
     - -11.0 (flow)
     - +10.0 (sign-off)
     - 5
     - 136
     - 14,374
     - ``r47_r53_release_5_0.rst``
   * - R48
     - 25306ec
     - memory derivative, second pass (the merge searched at the decision)
       to GDS, views, power, metrics and own checks
     - +8.1
     - 0
     - +10.0 (sign-off's terms)
     - 19
     - 136
     - 13,996.5
     - ``r47_r53_release_5_0.rst``
   * - R49
     - 145cbef
     - whole ``signoff run`` of ``pcc_m5`` on R48's layout in the working
       tree: 30 passed, ``record`` failed (no recorded run yet)
     - +11.9 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 19
     - 136
     - 13,996.5
     - ``r47_r53_release_5_0.rst``
   * - R50
     - 3a28231
     - ``make signoff`` on a clean clone, empty HOME: SIGNOFF PASS
       ``pcc_m5``, every own check passes but ``r5-check`` (its digest
       committed after the run), five digests, in 107 min
     - +11.9 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 19
     - 136
     - 13,996.5
     - ``r47_r53_release_5_0.rst``
   * - R51
     - 3a28231
     - ``signoff run signoff/pcc_m5.toml --release`` on R50's layout with its
       record: SIGNOFF PASS ``pcc_m5``, 31 passed, mutants 30 of 30, control
       19 of 20, in 45 min
     - +11.9 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 19
     - 136
     - 13,996.5
     - ``r47_r53_release_5_0.rst``
   * - R52
     - 3a28231
     - sign-off's ``drc`` alone on R50's final DEF with seeds 501 to 514: 14
       passes; 310 of the L's 430 windows drawn with R50's own
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r47_r53_release_5_0.rst``
   * - R53
     - 145cbef
     - ``make power`` on release 2.0's final netlist (``make r2``) with the
       power rules of the working tree: R25's figures again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r47_r53_release_5_0.rst``
   * - C18
     - 86fd1d6
     - CI on a clean checkout, empty HOME: as C13, with the memory
       derivative's bench, cache cases and plants, its layout held to release
       5.0's digest and its floorplan checks; six digests; passes in 16 min 22
       s beside R50, 14 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r47_r53_release_5_0.rst``
   * - C19
     - b899486
     - CI on a clean checkout, empty HOME: as C18 at the commit that names
       release 5.0, six digests, passes in 15 min 2 s on an idle machine, 14
       GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r47_r53_release_5_0.rst``
   * - R54
     - 68dcfee
     - proof of release 5.0's ``merge_from_hit`` plant on the escape coder: equal by k-induction at depth 2 in 161 s; the stale half-word plant gives a counterexample
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r54_merge_from_hit.rst``
   * - R55
     - 1f45107 to 41bf891
     - area recovery ``pcc_a6``, the levers one at a time to global route (P1, T2 to T6); the last, T6, routed
     - +0.4 to +8.7
     - 0
     - +10.0 to +10.2
     - 3 to 30
     - 136 (T5, T6)
     - 12,673.1 to 12,290.9
     - ``r55_r61_release_6_0.rst``
   * - R56
     - 57fc6d0
     - first full pass to GDS, whole ``signoff run``: 29 passed, ``record`` failed (no recorded run yet); idle power over its bar
     - +10.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 11
     - 136
     - 12,342.4
     - ``r55_r61_release_6_0.rst``
   * - R57
     - 41bf891
     - second pass (slack for area, threshold recovery) to GDS and views, whole ``signoff run``: 29 passed, ``record`` failed
     - +7.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 3
     - 136
     - 12,291.7
     - ``r55_r61_release_6_0.rst``
   * - R58
     - a3dd497
     - own checks of ``pcc_a6`` with their planted faults on R57's layout in ``build/a6``, power against release 2.0 (R53)
     - +5.3
     - 0
     - +10.2
     - 3
     - 136
     - 12,291.7
     - ``r55_r61_release_6_0.rst``
   * - R59
     - a3dd497
     - ``make signoff`` on a clean clone, empty HOME: SIGNOFF PASS ``pcc_a6``, every own check passes with its faults, seven digests, in 119 min
     - +7.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 3
     - 136
     - 12,291.7
     - ``r55_r61_release_6_0.rst``
   * - R60
     - a3dd497
     - ``signoff run signoff/pcc_a6.toml --release`` on R59's layout with its record: SIGNOFF PASS ``pcc_a6``, 31 passed, mutants 30 of 30, control 19 of 20, in 42 min
     - +7.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 3
     - 136
     - 12,291.7
     - ``r55_r61_release_6_0.rst``
   * - R61
     - 41bf891
     - sign-off's ``drc`` alone on R57's final DEF with seeds 601 to 614: 14 passes; 295 of the L's 408 windows drawn with R59's own
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r55_r61_release_6_0.rst``
   * - C20
     - 7cf0071
     - CI on a clean checkout, empty HOME: as C19, with the area recovery's bench, plants, operand toggles, its layout held to release 6.0's digest and its floorplan checks; seven digests; passes in 20 min 7 s beside R60, 17 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r55_r61_release_6_0.rst``
   * - C21
     - de24c25
     - CI on a clean checkout, empty HOME: as C20 at the docs' last figures, after the operand toggle targets' guard; seven digests; passes in 18 min 5 s on an idle machine, 17 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r55_r61_release_6_0.rst``
   * - R62
     - 5d77bcb
     - ``signoff run signoff/pcc_l4.toml --only lock,design,bench,coverage,mutants`` with the ``cache`` run at seed 3: mutant 108 caught, control 19 of 20, coverage unchanged, 391 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r62_r68_release_6_1.rst``
   * - R63
     - 5d77bcb
     - ``signoff run signoff/pcc_l4.toml --record`` on release 4.0's layout: SIGNOFF PASS ``pcc_l4``, 29 passed, no figure moved, in 36 min
     - +15.1 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 10,905.2
     - ``r62_r68_release_6_1.rst``
   * - R64
     - 5d77bcb
     - ``signoff run signoff/pcc_l4.toml --release`` on the same layout and record: SIGNOFF PASS ``pcc_l4``, 30 passed, mutants 30 of 30, control 19 of 20 (108 caught), in 41 min
     - +15.1 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 10,905.2
     - ``r62_r68_release_6_1.rst``
   * - R65
     - 9276d82
     - ``make engine-hold``, ``engine-hold-fault`` and ``engine-hold-outputs``: 30 runs of releases 2.0 to 6.0 pass, ``no_hold`` fails the rule in 6 of 6 runs, outputs equal in 12 of 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r62_r68_release_6_1.rst``
   * - R66
     - 8e83125
     - ``make proof-first-beat`` (7 of 7 proved, 50 s) and ``proof-first-beat-fault`` (3 of 3 refuted, 8 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r62_r68_release_6_1.rst``
   * - R67
     - 1a232eb
     - ``make -j3 equiv-paired-all equiv-paired-faults-all``: six clean netlists proved, six faults before ``syn_valid`` refuted, 18 deep faults with no answer, listed misses
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r62_r68_release_6_1.rst``
   * - R68
     - ba47f0e
     - ``make signoff`` on a clean clone, empty HOME: SIGNOFF PASS ``pcc_a6``, every own check passes with its faults (18 listed equivalence misses), seven digests and the synthesis digests, in 148 min
     - +7.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 3
     - 136
     - 12,291.7
     - ``r62_r68_release_6_1.rst``
   * - C22
     - d48fc15
     - CI on a clean checkout, empty HOME: as C21; its synthesis netlists give release 6.1's synthesis digests; passes in 20 min 6 s beside R62 and R63, 17 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r62_r68_release_6_1.rst``
   * - C23
     - 2a725c4
     - CI on a clean checkout, empty HOME: as C22 with the engine gate hold check, the first-beat proofs and the synthesis digests; passes in 21 min 48 s beside R67 and R68, 17 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r62_r68_release_6_1.rst``
   * - C24
     - ba47f0e
     - CI on a clean checkout, empty HOME: as C23 with the paired equivalence on every level; passes in 31 min 18 s beside R68, 18 GB in the build folder
     - +2.8
     - 0
     - +10.0
     - n/a
     - 136
     - 14,012
     - ``r62_r68_release_6_1.rst``

Own measurements
----------------

P1, M1, E1 and S1 ran on the final layout of R8, and P2, M2, E2 and S2 on that
of R10, the layout that the README quotes.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Result
   * - P1
     - ``make power``: the bench's ``idle``, ``partial`` and ``workload`` runs
       on the final netlist in the simulator, 3,888 cycles each, with the
       extracted parasitics at TT
     - 3.093, 11.942 and 50.972 mW of standard-cell power; idle 6.1% and
       partial 23.4% of full load; 100% of pins annotated; the bench passes on
       the netlist in all three. 9 passed, 0 failed. ``power-faults`` 4 passed.
   * - M1
     - ``make metrics``: one session a corner and mode
     - Utilization 58.0% of the L core, SLVT 10.5%, 95.8% of flops behind
       clock gates, ``clk`` insertion 360/267/215 ps and skew 28.7/25.2/23.5 ps
       at SS/TT/FF, no clock pin over its slew limit. 21 passed, 0 failed.
       ``metrics-fault`` fails as it must.
   * - E1
     - ``make equiv``, ``equiv-fault``
     - EQUIVALENT (exit 0) in under a minute with ``scan_en`` and
       ``scan_mode`` at 0; the planted fault is found (exit 1)
   * - S1
     - ``make scan-sim``, ``scan-sim-fault``
     - 17 of 17 chains shift with their lengths (1,026 or 1,027 on ``clk``,
       112 on ``reg_clk``) and polarity; the broken chain fails

   * - P2
     - ``make power`` on R10
     - 2.870, 11.349 and 50.018 mW; idle 5.7% and partial 22.7% of full load;
       100% of pins annotated; the bench passes on the netlist. 9 passed, 0
       failed. ``power-faults`` 4 passed.
   * - M2
     - ``make metrics`` on R10
     - Utilization 57.8% of the L core, SLVT 9.2%, 95.8% of flops behind
       clock gates, ``clk`` insertion 340/253/204 ps and skew 34.0/23.5/22.1 ps
       at SS/TT/FF, no clock pin over its slew limit. 21 passed, 0 failed.
   * - E2
     - ``make equiv``, ``equiv-fault`` on R10
     - EQUIVALENT (exit 0); the planted fault is found (exit 1)
   * - S2
     - ``make scan-sim``, ``scan-sim-fault`` on R10
     - 17 of 17 chains shift (112 flops on ``reg_clk``); the broken chain
       fails

P3, M3, E3 and S3 are the project's own checks of R19, on its layout, in the
same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Result
   * - P3
     - ``make power`` on R19
     - 2.890, 12.376 and 51.877 mW of standard cells at TT, idle 5.6% and
       partial 23.9% of full load; full load 43.744 mW at SS and 67.467 mW at
       FF; SRAM views 41.6 to 42.0 mW (estimates); ``clk`` tree 21.46 mW at
       full load. 31 passed, 0 failed. ``power-faults`` 7 refused.
   * - M3
     - ``make metrics`` on R19
     - Utilization 58.4% of the L core (58.1% without spares), SLVT 10.9%,
       95.8% of flops behind clock gates, ``clk`` insertion 360.8/266.3/212.7
       ps and skew 43.3/31.8/26.7 ps at SS/TT/FF, capture hold from the reset
       ports at least +52.4 ps. 30 passed, 0 failed.
   * - E3
     - ``make equiv``, ``equiv-fault`` on R19
     - EQUIVALENT (exit 0) with the spare cells; the planted fault is found
       (exit 1)
   * - S3
     - ``make scan-sim``, ``scan-sim-fault`` on R19
     - 17 of 17 chains shift, 64 spare flops off the chains; the broken chain
       fails

In shift mode the clock gates' test enable is held at 1, and the timer then
passes no rising edge through them. The metrics script measures the trees in
that mode with the case analysis lifted and says so. Sign-off times the gated
registers itself.
