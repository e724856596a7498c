Runs
====

One row a run that decided something. Slack and hold are in ps at SS (setup) and at the corner the run names,
with 5% OCV, 10% on the SRAMs (typical view only) and the 25 ps setup uncertainty. Placed figures use the
placer's parasitic estimate, so they are estimates until routing. Cells exclude taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (die, um)
     - cells
   * - ``r1_bank_q16``
     - sf_bank
     - detailed placement
     - 0 (worst +22.6)
     - 0
     - +32.7
     - not routed
     - not routed
     - 122.0 x 131.8
     - 16,175
   * - ``r2_tile_s8``
     - sf_tile
     - global placement
     - -302.3
     - -30,955
     - +4.3
     - not routed
     - not routed
     - 402.0 x 299.7
     - 51,356
   * - ``r3_bank_q24``
     - sf_bank
     - detailed placement
     - 0 (worst +16.1)
     - 0
     - +29.4
     - not routed
     - not routed
     - 125.6 x 135.5
     - 19,918
   * - ``r4_tile_s10``
     - sf_tile
     - global placement
     - -300.2
     - -23,945
     - +4.4
     - not routed
     - not routed
     - 412.7 x 307.3
     - 57,495
   * - ``r4_tile_s10`` (resize and detailed placement, outside ``tile-place``)
     - sf_tile
     - detailed placement
     - -124.6
     - -17,614
     - +4.5
     - not routed
     - not routed
     - 412.7 x 307.3
     - 57,578
   * - ``r6_tile_slvt``
     - sf_tile
     - global placement
     - -139.9
     - -5,922
     - +4.7
     - not routed
     - not routed
     - 412.7 x 307.3
     - 56,610
   * - ``r7_tile_place_repair`` (no scan)
     - sf_tile
     - detailed placement with setup repair
     - -3.6
     - -9.3
     - -5.5 (ideal clocks)
     - not routed
     - not routed
     - 412.7 x 307.3
     - 56,728
   * - ``r8a`` bank trial (no scan)
     - sf_bank
     - GDS, sign-off run
     - -7.9
     - not read
     - +3.6 (FF)
     - 0
     - 0
     - 125.6 x 135.5
     - not read
   * - ``r8_bank_routed``
     - sf_bank
     - GDS, views, sign-off run
     - +10.1
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 125.6 x 135.5
     - 20,966
   * - ``r9_tile_first_pass``
     - sf_tile
     - clock tree, hold repair stopped (RSZ-0060)
     - -186.8 (placed)
     - not read
     - -312.3 (after the tree)
     - not routed
     - not routed
     - 412.7 x 307.3
     - not read
   * - ``r10`` select copies (trial)
     - sf_tile
     - detailed placement with setup repair
     - -124.6; -46.2 with the bank latency
     - -14,685
     - -36.0 (ideal clocks)
     - not routed
     - not routed
     - 412.7 x 307.3
     - 56,101
   * - ``r11``
     - sf_tile
     - stopped in detailed placement (DPL-0036)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 412.7 x 307.3
     - not read
   * - ``r12``
     - sf_tile
     - clock tree, stopped in its repair
     - -169.4 (placed); -178.0 (tree)
     - -2,026
     - -17.3 (ideal clocks)
     - not routed
     - not routed
     - 412.7 x 307.3
     - 56,417
   * - ``r13``
     - sf_tile
     - detailed placement with setup repair
     - -12.5
     - -116
     - -17.4 (ideal clocks)
     - not routed
     - not routed
     - 412.7 x 307.3
     - 57,029
   * - ``r13`` tree
     - sf_tile
     - clock tree, hold repair only
     - -160.8
     - -61,708
     - -68.1
     - not read
     - not routed
     - 412.7 x 307.3
     - 63,979
   * - ``r14_make_signoff``
     - sf_bank
     - GDS, views, SIGNOFF PASS (tile stopped in its tree step)
     - +1.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 125.6 x 135.5
     - 21,170
   * - ``r15``
     - sf_tile
     - detailed placement
     - -0.4
     - -0.8
     - -21.0
     - not routed
     - not routed
     - 412.7 x 307.3
     - 57,951
   * - ``r15`` tree
     - sf_tile
     - clock tree, hold repair only
     - -155.1
     - -27,957
     - -52.0
     - 3,963 at the 15th iteration (stopped)
     - not routed
     - 412.7 x 307.3
     - 63,301
   * - ``r15d``
     - sf_tile
     - global route from ``r15``'s tree, crossing buffers moved; stopped in its 20th congestion iteration
     - -155.1 (tree)
     - -27,957 (tree)
     - -52.0 (tree)
     - 4,094 at the 15th iteration, 4,611 at the 20th
     - not routed
     - 412.7 x 307.3
     - 63,367
   * - ``r16a``
     - sf_tile
     - global route from ``r15``'s tree (clock rules off, 10 iterations); detailed route stopped in its 0th iteration
     - -155.1 (tree)
     - -27,957 (tree)
     - -52.0 (tree)
     - 4,284 edges at the 10th iteration, total 3,642
     - 27,851 at half of the 0th iteration
     - 412.7 x 307.3
     - 63,367
   * - ``r16b``
     - sf_tile
     - detailed route stopped in its 3rd of at most 20 iterations, then routed again from its global route
       with three iterations, to GDS, views and a whole sign-off run
     - -717.1 (routed, sign-off)
     - -363,100 (routed, sign-off, 2,509 endpoints)
     - -42.2 (SS), -99.8 (FF)
     - 1,700 edges at the 10th iteration, total 1,561
     - 86,489, 40,039 and 28,796 after the 0th, 1st and 2nd iterations; 4,065 DRC markers
     - 412.7 x 307.3
     - 56,965 placed, 6,575 hold buffers added at the tree, 65,565 in sign-off
   * - ``r17b``
     - sf_tile
     - floorplan only, with the row along the notch's lower edge cut
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 412.7 x 307.3
     - not placed
   * - ``r17a``
     - sf_tile
     - bank output nets held against repair; stopped in detailed placement (ODB-0373)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 412.7 x 307.3
     - not read
   * - ``r18a``
     - sf_tile
     - detailed placement with setup repair (the row along the notch cut)
     - -5.1
     - -17.4 (9 endpoints)
     - not read
     - not routed
     - not routed
     - 412.7 x 307.3
     - not read
   * - ``r18t``
     - sf_tile
     - tree step on ``r16b``'s placement with the leaf and branch balance, stopped in its hold repair
     - not read
     - not read
     - -99.5 (SS), -80.2 (FF) before hold repair
     - not routed
     - not routed
     - 412.7 x 307.3
     - 974 clock buffers added by the balance steps
   * - ``r18g``
     - sf_tile
     - 3_3 to 3_5 on ``r16b``'s placement with the clamp guard
     - -24.1
     - -237.0 (12 endpoints)
     - not read
     - not routed
     - not routed
     - 412.7 x 307.3
     - not read
   * - ``r18p``
     - sf_tile
     - 3_3 to 3_5 on ``r16b``'s placement with the clamps at their bank pins; stopped in the placement repair
     - -94.5 (stopped)
     - -20,939
     - not read
     - not routed
     - not routed
     - 412.7 x 307.3
     - not read
   * - ``r18k0`` to ``r18k2``
     - sf_tile
     - global route on placed databases (as is, M6 straps cut over the SRAMs, the cut with the SRAM pairs 8 um left)
     - -26.0, -26.0, -8.9 (placed)
     - -258.9, -258.9, -50.1 (placed)
     - not read
     - total 881, 619 and 670
     - not routed
     - 412.7 x 307.3
     - not read
   * - ``r18b``
     - sf_tile
     - tree balance, clamp guard and scan_clk buffer from synthesis through the tree step; and global route
     - -29.7 (placed)
     - -224.7 (placed, 27 endpoints)
     - +10.0 after the tree's hold repair (4,065 buffers)
     - total 7,754 after ten congestion iterations (r16b: 1,561), 3,121 of 5,416 markers in gcells of no capacity
     - not routed
     - 412.7 x 307.3
     - 587 and 379 clock buffers from the balance steps, 4,065 hold buffers
   * - ``r18c``
     - sf_tile
     - ``r18b``'s flow with the M6 cut and the SRAM shift; hold repair of the tree step stopped at -62.3 ps
     - -22.8 (placed)
     - -120.1 (placed, 13 endpoints)
     - -62.3 (stopped in hold repair)
     - not reached
     - not routed
     - 412.7 x 307.3
     - 740 and 319 clock buffers from the balance steps
   * - ``r18s``
     - sf_bank
     - sign-off level script with the own checks beside the sign-off run, on the routed bank of the build folder
     - not read
     - not read
     - not read
     - 0
     - 0
     - 125.6 x 135.5
     - SIGNOFF PASS, own checks 2 of 2
   * - ``r19k``
     - sf_tile
     - global route on the placed databases of ``r16b``, ``r18b`` and ``r18c``, without ``grt_pre.tcl``
     - not read
     - not read
     - not read
     - total 5,735, 11,492 and 5,229 (557, 1,489 and 189 outside gcells of no capacity)
     - not routed
     - 412.7 x 307.3
     - ``r18b``'s placement alone overflows at ``u_bank1``'s corner (1,895)
   * - ``r19v``
     - sf_bank
     - views of ``r19a``'s bank written from its tree database, against its routed views
     - not read
     - not read
     - not read
     - not read
     - not read
     - 125.6 x 135.5
     - arcs a median of 47.5 ps longer at SS before routing, up to 109 ps apart; rejected as the tile's views
   * - ``r19a``
     - both
     - ``make signoff`` from a clean clone of commit 138af53 (stopped once during the bank's routing and started
       again in place with 14 sign-off threads)
     - bank +1.8; tile -35.4 (placed), -664.3 (routed, SS)
     - tile -276.4 (placed, 12 endpoints), -232.9 ns (routed, 1,803 endpoints at SS)
     - bank +6.8; tile -100.9 at FF (routed)
     - bank 0; tile total 483 after ten congestion iterations
     - bank 0; tile 26,078 router violations after two iterations, 3,306 DRC markers, 767 LVS shorts
     - 412.7 x 307.3
     - bank SIGNOFF PASS, own checks 2 of 2; tile SIGNOFF FAIL (crossings and record failed, seven checks open), own checks 10 of 12
   * - ``r19h``
     - sf_tile
     - the tree step with ``hold_delay.tcl`` ahead of the hold repair, on ``r19a``'s placement
     - not read
     - not read
     - +10.6 at SS and +10.0 at FF after the tree step (estimated wires)
     - not reached
     - not routed
     - 412.7 x 307.3
     - tree step 24.2 min (``r19a`` 68.6), 4,650 chain buffers and one from the repair
   * - ``r20``
     - sf_tile
     - ``r19a``'s routed tile read for wire by unit, global-route use by region and cell density
     - not read
     - not read
     - not read
     - arm entrance 70%, arm pin end 94%, east SRAM gap 93%, header strip 91% of usable tracks
     - 23,315 markers in the report, 71% in the hub around the east SRAM pair
     - 412.7 x 307.3
     - the crossbar makes 60% of 1,153 mm of wire, its port selects 40%
   * - ``r20i``
     - sf_tile
     - static IR of ``r19a``'s tile by layer and region, and the grid and bumps changed (scratch analysis)
     - not read
     - not read
     - not read
     - not routed
     - not checked
     - 412.7 x 307.3
     - VDD 1.60%, VSS 1.43%, VDD_SF 1.75% on the tree database with the new grid (8.28%, 9.41%, 3.37% with the
       old), estimates
   * - ``r20r``
     - sf_tile
     - setup repair trials on ``r19a``'s tree database
     - -144.9 (SS, estimated wires)
     - -6.5 ns (from -29.0 ns), 259 endpoints
     - none failing
     - not routed
     - not routed
     - 412.7 x 307.3
     - sizing only on the worst 5% of endpoints ends in 15.2 min
   * - ``r20x``
     - sf_tile
     - the gate-level reset simulation's 230 unknown values traced on ``r19a``'s netlists
     - not read
     - not read
     - +126.5 at FF on the raced paths (flat timing)
     - not routed
     - not routed
     - 412.7 x 307.3
     - a zero-delay race in the simulation; passes with a 10 ps clock-to-output time
   * - ``r20k``
     - sf_tile
     - clock tree trials on ``r19a``'s placement, stopped before hold repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 412.7 x 307.3
     - with a trunk to the bank gates, registers at 490 to 551 ps against 761 ps at SS (estimates)
   * - ``r21a``
     - sf_tile
     - revised floorplan, buffer SRAM block against ``u_bank2``, to placement and a global-route probe
     - -70.4 (placed)
     - -1.9 ns (placed, 52 endpoints)
     - not read
     - 3,851 (3,181 over the block)
     - not routed
     - 412.7 x 318.9
     - rejected
   * - ``r21b``
     - sf_tile
     - as ``r21a``, the block's top level with the arm's floor
     - -147.0 (placed)
     - -3.6 ns (placed, 45 endpoints)
     - not read
     - 562 (382 at ``u_bank1``'s corner)
     - not routed
     - 412.7 x 318.9
     - chosen
   * - ``r21c``
     - sf_tile
     - as ``r21b``, with one site of cell padding
     - -226.5 (placed)
     - -5.6 ns (placed, 35 endpoints)
     - not read
     - 1,733 (1,335 at the corner)
     - not routed
     - 412.7 x 318.9
     - rejected
   * - ``r22k``
     - sf_tile
     - the tree step with the clock trunk on ``r21b``'s placement
     - -227.4 after the tree step's repair (the ready paths not yet moved in ``r21b``)
     - not read
     - +14.9 at SS, +10.0 at FF after the tree step (estimated wires)
     - not routed
     - not routed
     - 412.7 x 318.9
     - branches 491 to 517 ps, banks 493 to 507 ps at SS; stopped on twelve cells off their sites (mended)
   * - ``r22``
     - sf_tile
     - the revised floorplan, grid, clock trunk and tree-step repair, synthesis to detailed routing (no iteration
       cap; still routing when recorded)
     - -30.2 (placed), -70.3 after the tree step (estimates)
     - -0.19 ns (placed, 17 endpoints), -1.1 ns after the tree step (262 endpoints)
     - +10.0 at SS and at FF after the tree step (estimated wires)
     - 988 after ten congestion iterations
     - 76,078, 36,398, 21,639, 3,440 and 1,391 router violations after iterations 0 to 4
     - 412.7 x 318.9
     - bank registers' clock at 538.8 to 543.6 ps at SS (``r19a`` 761); tree step 21.3 min
   * - ``r23``
     - sf_tile
     - ``r22``'s flow with a 24 x 35.6 um placement blockage at ``u_bank1``'s corner, to the resized placement
     - not read
     - not read
     - not read
     - 835 against 611 for ``r22``'s resized placement (probe)
     - not routed
     - 412.7 x 318.9
     - rejected; taps under the blockage stopped detailed placement
   * - ``r24``
     - sf_tile
     - ``r22``'s detailed routing again from its global route, no iteration cap; stopped in its eleventh
       iteration
     - not read
     - not read
     - not read
     - 988 (``r22``'s global route)
     - 76,078, 36,398, 21,639, 3,440, 1,391, 1,119, 985, 918, 899 and 876 router violations after iterations 0
       to 9
     - 412.7 x 318.9
     - 3 h 20 min of routing at 10 threads
   * - ``r25a``
     - sf_tile
     - the buffer SRAM block 12 um west of the hub's middle, to the tree step
     - -77.8 (placed, ``scan_out[4]``), -100.6 after the tree step (estimates)
     - -0.51 ns (placed, 24 endpoints), -2.7 ns after the tree step (325 endpoints)
     - +14.0 at SS, +10.0 at FF after the tree step (estimated wires)
     - 91 placed, 203 after the tree step (probe)
     - not routed
     - 412.7 x 318.9
     - bank clock pins at 487.2 to 493.7 ps with the banks' insertion
   * - ``r25b``
     - sf_tile
     - the block 18.9 um lower, to placement
     - -50.5 (placed, estimate)
     - -0.78 ns (placed, 25 endpoints)
     - not run
     - 600 placed (probe)
     - not routed
     - 412.7 x 318.9
     - not taken
   * - ``r25c``
     - sf_tile
     - the block 20 um west (committed), to the tree step, global route and detailed routing
     - -17.8 (placed, ``scan_out[4]``), -54.6 after the tree step (estimates)
     - -0.02 ns (placed, 1 endpoint), -1.3 ns after the tree step (211 endpoints)
     - +15.1 at SS, +10.0 at FF after the tree step (estimated wires)
     - 50 placed (probe), 207 after the tree step (flow), 38 with 30 congestion iterations (probe)
     - 59,480 and 18,394 router violations after iterations 0 and 1 (``r22``: 76,078 and 36,398); stopped in
       iteration 2
     - 412.7 x 318.9
     - bank clock pins at 509.9 to 525.8 ps with the banks' insertion; tree step 23.3 min at 4 threads
   * - ``r26``
     - both
     - ``make signoff`` from a clean clone of ``c0d710c``: bank signed off, tile into detailed routing
     - bank +1.8; tile -86.1 after the tree step (estimate)
     - tile -3.2 ns after the tree step (438 endpoints)
     - bank +6.8; tile +13.5 at SS, +10.0 at FF after the tree step (estimated wires)
     - tile 555 (flow)
     - bank passes; tile 58,840 router violations after iteration 0
     - 412.7 x 318.9
     - bank SIGNOFF PASS 1 h 10 min after the start; tile placed after 48 min on the placed bank's views
   * - ``r26p10``, ``r26p30``, ``r26h10``, ``r26h30``
     - sf_tile
     - global route probes on ``r25c``'s tree database: 10 or 30 congestion iterations, with or without a
       4 um keep-out along the SRAM pin edges
     - not read
     - not read
     - not read
     - 224, 124, 223 and 84
     - not routed
     - 412.7 x 318.9
     - keep-out not taken
   * - ``r26s``
     - sf_tile
     - ``r25c``'s floorplan placed with the stitch that ends each chain near its scan output
     - +0.1 (placed, estimate)
     - 0 (placed)
     - not run
     - not run
     - not routed
     - 412.7 x 318.9
     - ``scan_out[4]`` -22.1 -> +76.8 ps (probe)
   * - ``r26p30g``, ``r26h10g``
     - sf_tile
     - global route probes on ``r26g``'s tree database: 30 congestion iterations, or ten with the 4 um
       keep-out
     - not read
     - not read
     - not read
     - 0 after 14 iterations, and 0
     - not routed
     - 412.7 x 318.9
     - 30 iterations taken into the flow, ``-allow_congestion`` removed
   * - ``r27``
     - both
     - ``make signoff`` from a clean clone of ``effccb2`` (the gap, the chain ends, no ``-allow_congestion``)
     - bank +17.1; tile +0.9 placed, -118.4 after the tree step (estimates)
     - tile -2.8 ns after the tree step (293 endpoints)
     - bank +4.7; tile +11.7 at SS, +10.0 at FF after the tree step (estimated wires)
     - tile 0 after 11 congestion iterations (flow)
     - bank SIGNOFF FAIL on slew (5 pins, worst 0.3242 ns against 0.32); tile 49,378 router violations after
       iteration 0, still routing
     - 412.7 x 318.9
     - the bank's stitch change was taken back (``a913577``); ``r27b``: the bank of ``a913577`` alone, its databases
       equal to ``r26``'s through routing and fill
   * - ``r26g``
     - sf_tile
     - buffer SRAMs in two rows 16.2 um apart, the lower row mirrored (committed), to detailed routing
     - -1.0 (placed), -57.2 after the tree step (estimates)
     - 0.00 ns (placed, 1 endpoint), -1.04 ns after the tree step (235 endpoints)
     - +10.3 at SS, +10.0 at FF after the tree step (estimated wires)
     - 1 placed (probe), 19 after the tree step (flow)
     - see its record
     - 412.7 x 318.9
     - bank clock pins at 533.7 to 548.3 ps with the banks' insertion
   * - ``r27ra``, ``r27rp1``, ``r27rp2``
     - sf_tile
     - probes on ``r27``'s databases: timing at global route, its global route again with ``-resistance_aware``,
       and repair at global route
     - -238.2 at global route; -65.9 resistance-aware; -84.8 after ``repair_design``, -72.8 and -81.3 after
       setup repair, stopped (estimates)
     - -18.9 ns (456 endpoints) at global route; -0.82 ns (36) resistance-aware
     - not read
     - 0 after the iterations, resistance-aware (25.6 min, 4 threads)
     - not routed
     - 412.7 x 318.9
     - resistance-aware layer assignment taken into the flow (``f20b0ab``)
   * - ``r28``
     - both
     - ``make signoff`` from a clean clone of ``2ee6783``, with ``f20b0ab`` pulled in before the tile's tree step
     - bank +1.8; tile +0.8 placed, -93.9 after the tree step, -53.5 at global route (probe) (estimates)
     - tile -3.1 ns after the tree step (297 endpoints), -1.12 ns at global route (47)
     - bank +6.8; tile +10.9 at SS, +10.0 at FF after the tree step (estimated wires)
     - tile 0 (19.4 min)
     - bank SIGNOFF PASS (28 passed, own checks 2 of 2); tile router violations 50,420, 16,581, 14,569, 1,141 and 206 after iterations 0 to 4, near 100
       from iteration 7 (mostly M5 spacing), 204 after iteration 25, stopped
     - 412.7 x 318.9
     - bank clock pins at 549.2 to 553.6 ps with the banks' insertion
   * - ``r28rp3``, ``r28pm60``, ``r28skew3``
     - sf_tile
     - probes on ``r28``'s databases: setup repair at global route, placed repair with a 60 ps margin, the SRAMs'
       clocks 52 ps later
     - -33.8 after 207 moves, stopped; -27.4 with ideal clocks; SRAM addresses 41 to 46 ps better, reads 48 to 53
       ps worse (estimates)
     - not read
     - 456 SRAM input pins below +10 ps with the later clocks, against 180
     - not run
     - not routed
     - 412.7 x 318.9
     - none taken (see its record)
   * - ``r29o``
     - sf_tile
     - stores' offer registered (RTL trial, proved equivalent), to placement, stopped
     - -107.8 before the placed repair (``r28``: -67.7), worst on the new registers
     - not read
     - not read
     - not run
     - not routed
     - 412.7 x 318.9
     - not taken, the RTL stays as committed
   * - ``r30``
     - both
     - ``make signoff`` from a clean clone of ``1b47eba``, with the pin rows (``04abb04``) pulled in before the
       tile's floorplan and the scan stitch fix (``1dded41``) after its first placement stopped; the tile's
       sign-off run from ``make signoff-tile``
     - bank +1.8; tile +50.6 placed (ideal clocks), -108.5 after the tree step, -46.2 at global route (estimates),
       -103.5 routed with the flow's libraries, -259.3 in the sign-off run (two scan inputs)
     - tile -2.70 ns after the tree step (227 endpoints), -0.67 ns at global route (37), -12.56 ns routed in
       sign-off (471)
     - bank +6.8; tile +15.6 at SS and +10.0 at FF after the tree step, -5.0 at FF routed (2 endpoints)
     - tile 0 (23.4 min)
     - bank SIGNOFF PASS; tile router violations 49,525 after iteration 0 and 0 after iteration 8; tile LVS and IR
       (1.80% VDD) pass in sign-off
     - 412.7 x 318.9
     - bank clock pins at 553.0 to 569.0 ps with the banks' insertion
   * - ``r30cl``
     - sf_tile
     - probe: every bank output clamp moved to its bank pin after global placement, ``r30``'s floorplan, to the
       placed repair
     - -106.4 with ideal clocks after the placed repair (``r30``: +50.6), worst through the clamps' shared enable
     - 591 endpoints under the 60 ps margin (``r30``: 7)
     - not read
     - not run
     - not routed
     - 412.7 x 318.9
     - not taken
   * - ``r30t``
     - sf_tile
     - probe: the tree step on ``r30``'s placement with far flip-flops split off their leaf (``326da02``), 4 threads
     - -108.3 after the tree step (estimate)
     - -2.65 ns
     - +16.5 at SS, 4,144 hold buffers
     - not run
     - worst clock-pin slew at TT 57.7 ps (``r30``'s tree: 102.8), estimate
     - 412.7 x 318.9
     - taken
   * - ``r30e``
     - sf_tile
     - probe: ``make tile-eco`` on a copy of ``r30``'s routed tile with the routed guides loaded (``52bd753``), 4
       threads
     - -103.5 to -40.2 by the repair's own figures
     - not read
     - -5.0 to +10.0 at FF by the repair's own figures, 74 hold buffers
     - incremental, 2,492 nets
     - detailed routing stopped with DRT-1231 twice, on kept wires that end on a pin at a grid line; fixed in
       the script (``88db45f``), not yet routed to the end
     - 412.7 x 318.9
     - no ECO database
   * - ``r31``
     - both
     - ``make signoff`` from a clean clone of ``67a054f``, with ``c806911``, ``f4cc847`` and ``326da02`` pulled in
       before the stages that read them; clamps held at the bank pins, an enable pair for each bank
     - bank +1.8; tile +51.3 placed (ideal clocks, probe), -28.9 after the tree step, -19.6 at global route
       (estimates); -110.0 routed with the flow's extraction (probe)
     - tile -0.84 ns after the tree step (99 endpoints), -0.10 ns at global route (27), -14.4 ns routed (563)
     - bank +6.8; tile +10.4 at SS and +10.0 at FF after the tree step (3,727 hold buffers), -6.6 at FF routed
       (3 endpoints, probe)
     - tile 0 (31.4 min with pin access)
     - bank SIGNOFF PASS (own checks 2 of 2); tile router violations 51,968 after iteration 0 and 0 after iteration 6; tile sign-off not run by the landing
     - 412.7 x 318.9
     - bank clock pins at 617.0 to 621.9 ps with the banks' insertion
   * - ``r31s``
     - sf_tile
     - probe: the tree step on ``r31``'s placement with a split that adds no stage and splits only above 50 ps,
       4 threads
     - not read
     - not read
     - not read
     - not run
     - 3 splits (``r31``: 8), 778 leaf balance buffers (766), mean register arrival 580.3 ps (580.2)
     - 412.7 x 318.9
     - not yet in a run
   * - ``r32``
     - both
     - ``make signoff`` from a clean clone of ``d37da8f`` (status snapshot, APB errors in reset, ``BIST_EN``
       taken as the sequencer left ``OFF``); stopped at the tile's global route
     - bank +1.8
     - not read
     - bank +6.8
     - not reached
     - bank sign-off failed on the old testbench's expectations and, in gate simulation from all ones, on a
       BIST run at power-up from the power-up value of ``CTRL.BIST_EN`` (fixed in ``a4c62b3``)
     - 412.7 x 318.9
     - stopped
   * - ``r33``
     - both
     - ``make signoff`` from a clean clone of ``a4c62b3``, with the testbench commits pulled in before the
       tile's sign-off run and a second bank sign-off run on them
     - bank +1.8; tile +42.4 placed (the repair's own figure, ideal clocks), -42.2 after the tree step
       (estimate); -126.9 in the sign-off run
     - tile -0.95 ns after the tree step (77 endpoints), -10.36 ns in the sign-off run (421)
     - bank +6.8; tile +12.3 at SS and +10.0 at FF after the tree step; -6.4 at FF in the sign-off run
       (``scan_in[8]`` in ``banks_off``)
     - tile 0 (12.4 min)
     - bank SIGNOFF PASS (own checks 2 of 2); tile 0 router violations after iteration 7 (45 min), sign-off 25
       passed, slack and electrical open, clocks and constrained failed on a stale pending row and one path
     - 412.7 x 318.9
     - every clock item passes; mean ``clk_core`` arrival 515.3 ps
   * - ``r33e``
     - sf_tile
     - ``make tile-eco`` on ``r33``'s routed database, 4 threads, 100 setup moves a phase
     - -126.9 before; -56.9 in its sign-off run
     - -10.29 ns before (411 endpoints, flow extraction); -1.71 ns in sign-off (103)
     - -0.7 at FF before; sign-off: func passes, -6.4 at FF in ``banks_off`` (``scan_in[8]``)
     - incremental, 2,737 nets
     - 0 router violations after eight iterations (30,519 after the first); sign-off routing, DRC and LVS pass
     - 412.7 x 318.9
     - 325 cells added, 926 resized; slew 107 pins at SS (637 before)
   * - ``r34``
     - both
     - ``make signoff`` of ``ddcf60a`` (the BIST mend inside ``sf_mem_bist``), stopped at the tile's tree step
     - bank -59.4 (``scan_out[0]``'s budget, chain 0 ending far from its port)
     - bank -0.06 ns (1 endpoint)
     - bank passes
     - not reached
     - bank SIGNOFF FAIL (slack, VSS drop 0.419% against 0.4%); tile DPL-0036 on a leaf buffer above the top row
     - 412.7 x 318.9
     - the bank implemented again with the shared BIST engine changed
   * - ``r35``
     - both
     - ``make signoff`` of ``35adec8`` (bank chain ends near their outputs, SRAM grid halo 1 um, cells into the
       core before legalizing), stopped at the tile's tree step
     - bank passes
     - bank 0
     - bank passes
     - not reached
     - bank SIGNOFF FAIL (VSS drop 0.439%, slew on 15 pins); the tile's tree step legalized
     - 412.7 x 318.9
     - the mend moved into the line buffer after this run
   * - ``r36``
     - both
     - ``make signoff`` from a clean clone of ``52b1828`` (the line buffer resets its BIST engine at each start)
     - bank +18.8; tile +43.6 placed (the repair's own figure, ideal clocks), -21.8 after the tree step
       (estimate); -74.9 in the sign-off run
     - tile -0.32 ns after the tree step (40 endpoints), -8.98 ns in the sign-off run (430)
     - bank +7.4; tile +11.5 at SS and +10.0 at FF after the tree step; -8.7 at SS and -5.9 at FF in the sign-off
       run (one scan input), -6.3 at FF in ``shift``
     - tile 0 (13.5 min)
     - bank SIGNOFF PASS (own checks 2 of 2); tile 0 router violations after iteration 9 (1 h 8 min), SIGNOFF OPEN
       with 27 passed, slack and electrical open
     - 412.7 x 318.9
     - slew 821 pins at SS; port skew 42.0 ps; mean ``clk_core`` arrival 483.8 ps after the tree step

Records of the runs that decided something are in this folder, one file each: the bank placement and the queue
depth (``r1``, ``r3``), the tile placement (``r2``, ``r4``) the store places (``r5``, bench runs only),
SLVT at the tile (``r6``), the placement repair (``r7``), the bank to GDS (``r8``) and the tile's first pass with
scan and the output-stage trials (``r9``, which also records ``r10``), and the tile placements with the
select copies and the arm's output stages (``r11`` to ``r13``), and the tile's clock tree with the first
``make signoff`` from a clean checkout (``r13``, ``r14``), and the tile's global routing with the output stages
in their pins' rows and no buffer across a bank (``r15``, ``r15d``, ``r15e``), and the tile's global route to its
end with the buffer SRAM pairs 30 um apart (``r16a``, ``r16b``), and the tile's first full pass with its sign-off
run, the clock tree study, the clamp trial and the notch row (``r16b``, ``r17a``, ``r17b``, in ``r17_tile_first_pass.rst``),
and the tile's tree balance, clamp guard and hub congestion with the runs that took them together to global route
(``r18a`` to ``r18c``, ``r18k0`` to ``r18k2``, ``r18s``, in ``r18_tile_tree_clamps_hub.rst``), and the cause of
``r18b``'s global route, the bank's tree-stage views, the first ``make signoff`` that took both levels from a
clean checkout to their verdicts, and the hold delay step (``r19k``, ``r19v``, ``r19a``, ``r19h``, in
``r19_make_signoff.rst``), and the measurement of ``r19a``'s wire (``r20``, in ``r20_tile_wire_demand.rst``), and
the tile's floorplan revision with the grid, repair, reset-simulation and clock studies beside it (``r20i``,
``r20r``, ``r20x``, ``r20k``, ``r21a`` to ``r21c``, ``r22k``, ``r22``, ``r23``, in ``r21_tile_floorplan_revision.rst``), and
the revision's detailed routing with the buffer SRAM block moved west (``r24``, ``r25a`` to ``r25c``, in
``r24_r25_tile_route_and_block.rst``), and the buffer SRAMs in two rows with a gap, the chain ends near their pins
and the first ``make signoff`` runs of the revised floorplan (``r26``, ``r27``, ``r27b``, ``r26g``, ``r26s``, the probes ``r26p10`` to ``r26h10g``,
in ``r26_tile_sram_gap.rst``), and the tile's timing at global route with resistance-aware layer assignment, the
``make signoff`` run ``r28`` and the attempts on the buffer SRAMs' address paths (``r27ra``, ``r28``, ``r29o`` and
their probes, in ``r28_tile_resistance_aware.rst``), and the pins clear of the M5 straps with the
first detailed routing of the committed floorplan to end and its sign-off run (``r30``, ``r30cl``, in
``r30_tile_pins_and_route.rst``), and the clamps at the bank pins with an enable pair for each bank, the tree's
leaf split and the timing ECO on a routed tile (``r31``, ``r30t``, ``r30e``, ``r31s``, in
``r31_tile_clamps_at_pins.rst``), and the APB status, BIST and reset mends through ``make signoff`` with the
timing ECO on its routed tile (``r32``, ``r33``, ``r33e``, in ``r33_status_snapshot_rerun.rst``), and the line
buffer's BIST at every bring-up through ``make signoff`` with the two runs that stopped on the way (``r34``,
``r35``, ``r36``, in ``r36_line_buffer_bist.rst``).
