Tile: buffer SRAMs in two rows with a gap, and the first make signoff of the revised floorplan
==============================================================================================

``r25c``'s global route after the tree step left 207 of overflow with the buffer SRAM block 20 um west. The
flow's global route was read again per layer and per gcell from its database (the gcell grid that the router
stores), and the read data return was traced from each SRAM's pins to its selects. Beside it, ``r26`` ran
``make signoff`` from a clean clone of ``c0d710c`` next to the project's checkout, the first real run of the
split that places the tile on the placed bank's views.

Cause
-----

In ``r25c``'s ``5_1_grt.odb`` the overflow lay in three places:

.. list-table::
   :header-rows: 1

   * - place
     - layers
     - overflow
   * - east pin edge of the right SRAMs (x 210 to 220 um, y 40 to 120 um)
     - M4, M5, M6
     - about 90
   * - along the lower edges of ``u_bank2`` and ``u_bank3`` (y 183.5 to 184.7 um, x 230 to 280 um)
     - M4
     - 67
   * - ``u_bank1``'s corner into the arm (x 280 um, y 130 um)
     - M2 to M7
     - 11

The read return is an AND-OR select per mesh port over the four SRAMs' read data. In ``r25c`` the placer put
those selects under the block (``_65532_`` and ``_65533_`` for ``read_data[5]`` at x 204 um, y 25 um), so the
512 read data wires of the upper SRAMs ran down the block's pin edges past the lower SRAMs' pins, on M5 over the
SRAMs' edges. The read data pins sit in the lowest 12.3 um of each pin edge, on every M4 track.

The M4 wires along the banks' lower edges run inside the banks' outlines: the bank's abstract leaves its outer
1.057 um free of obstruction (``OBS`` from y 1.057 um to 134.483 um), and the global router used those tracks
for nets to ``u_bank3``'s channel and the arm (``net17841`` from x 234.8 um to 403.6 um). The bank's GDS of
``r26`` has no shape on M1 to M6 or V1 to V5 in those strips (klayout, the three strips outside the
obstruction), so the wires there short nothing, but each such gcell row carries one wire more than its tracks.

Fix
---

The two rows now stand 16.2 um apart, and the lower row is mirrored about the x axis (MX on the left, R180 on
the right), so the read data pins of all four SRAMs face the gap. In ``r26g`` the placer put the selects in the
gap (``_65532_`` at x 186.5 um, y 78.3 um). The mirrored pins fall on the tile's M4 tracks, which start at
0.012 um with a 0.048 um pitch (pin centres at 88.620 um in the upper row and 72.300 um in the lower one for
``rd_out[0]``).

A keep-out strip of 4 um along each pin edge, with the cells there moved out and legalised again, was tried
on ``r25c``'s tree database. It cleared the 2D congestion report at 30 iterations (35 to 1) but left the layer
overflow nearly as it was at ten (223 against 224), so it was not taken.

.. list-table:: Global route on ``r25c``'s tree database (probe with the flow's layers and pre-route script)
   :header-rows: 1

   * - run
     - congestion iterations
     - keep-out at the pin edges
     - total overflow (M4)
     - 2D report
     - time at 3 or 4 threads
   * - ``r26p10``
     - 10
     - no
     - 224 (102)
     - 111
     - 25 min
   * - ``r26p30``
     - 30
     - no
     - 124 (82)
     - 35
     - 60 min
   * - ``r26h30``
     - 30
     - 4 um
     - 84 (72)
     - 1
     - 60 min
   * - ``r26h10``
     - 10
     - 4 um
     - 223 (90)
     - 94
     - 25 min

.. list-table:: The gap against the committed block (``r19a``'s synthesis and bank views in both)
   :header-rows: 1

   * - figure
     - ``r25c`` (rows abutting)
     - ``r26g`` (16.2 um gap, lower row mirrored)
   * - placed setup (flow's repair log)
     - -17.8 ps, 1 endpoint (``scan_out[4]``)
     - -1.0 ps, 1 endpoint (an SRAM address pin)
   * - placed global route (probe, ten iterations)
     - 50
     - 1
   * - tree step setup
     - -54.6 ps, -1.3 ns, 211 endpoints
     - -57.2 ps, -1.04 ns, 235 endpoints
   * - tree step hold, SS and FF
     - +15.1 and +10.0 ps
     - +10.3 and +10.0 ps
   * - bank clock pins with the banks' insertion
     - 509.9 to 525.8 ps
     - 533.7 to 548.3 ps
   * - global route after the tree step (flow, ten iterations)
     - 207
     - 19 (12 in the report, all at x 210 um, y 70 to 90 um, the east pin edge beside the gap)

On ``r26g``'s tree database the same probe reached no overflow after 14 congestion iterations (``r26p30g``,
7.4 min of global routing at 2 threads), and with the 4 um keep-out after ten (``r26h10g``). The flow now allows
30 iterations and routes no design with overflow left (``-allow_congestion`` removed). The keep-out was not
taken, because it changes the placement and the iterations alone reach zero.

::

   M4              935993        399725           42.71%             2 /  0 /  7
   M5              899633        313205           34.81%             0 /  1 /  5
   Total overflow 19 (r26g, 5_1_grt)

Scan chain ends
---------------

At the tile the stitch now ends each chain on the member of its piece nearest the chain's scan output pin, with the members
beyond it in reverse, and never on an output stage of mesh ports 2 or 3, which ``place_arm.tcl`` moves to the
arm's end after the stitch. The cause of ``r25c``'s ``scan_out[4]`` miss was such a stage: chain 4 ended on
``u_crossbar.g_port[3].u_output.g_entry[0].entry_q[107]``, 523.5 um from its pin after placement. Run ``r26s``
placed ``r25c``'s floorplan with the new stitch (2 threads, ``r19a``'s bank views). Distances are Manhattan from
the last flop to the pin after placement, slack is the port path's at SS with estimated wires (a probe reading
about 4 ps below the flow's log).

.. list-table::
   :header-rows: 1

   * - chain
     - ``r25c``: last flop to pin, slack
     - ``r26s``: last flop to pin, slack
   * - 3
     - 328.3 um, +107.3 ps
     - 355.2 um, +84.3 ps
   * - 4
     - 523.5 um, -22.1 ps
     - 209.9 um, +76.8 ps
   * - 5
     - 302.6 um, +104.3 ps
     - 301.3 um, +101.2 ps

The flow's own repair of ``r26s`` ended at +0.1 ps with no violating endpoint. The floorplan check (0 misses)
and the scan shift simulation (SCAN PASS, 9 chains, on the placed netlist with ``r19a``'s bank netlist) passed on
``r26s``, and at the bank on a placement of its own (0 misses, SCAN PASS, 2 chains), where the fold added one hop
of 177.7 um in chain 1. The rule was later kept to the tile (see ``r27`` below).

Make signoff ``r26``
--------------------

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``c0d710c``, started at 09:07:

.. list-table::
   :header-rows: 1

   * - step
     - time after the start
   * - bank synthesis to placement
     - 9 min
   * - tile placed on the placed bank's views
     - 48 min
   * - bank routed, its views written
     - 58 min
   * - bank sign-off run, SIGNOFF PASS (28 passed, own checks 2 of 2)
     - 1 h 10 min
   * - tile tree step done
     - 1 h 23 min
   * - tile global route done (555 of overflow)
     - 1 h 42 min

The bank's figures equal those recorded from ``r19a`` (setup +1.8 ps, hold +6.8 ps, 20,765 cells). The tile ran
``c0d710c``'s floorplan, without the gap: its tree step ended at -86.1 ps, -3.2 ns over 438 endpoints, and its
global route at 555 (393 in the report, 239 of it in zero-capacity gcells over ``u_bank2`` and at the east pin
edge). Its detailed routing started with 58,840 violations after the first iteration.

Make signoff ``r27``
--------------------

``r26`` was stopped in its detailed routing, since its floorplan had been replaced, and ``make signoff
SIGNOFF_RECORD=1`` started again from a clean clone of ``effccb2`` (the gap, the chain ends near their pins and
global route without ``-allow_congestion``) at 12:01. The bank failed its sign-off run on one check:

::

   FAIL  electrical   11 of 13 items passed, 147 s
           fail slew/func/SS: 5 pins over; worst place2289/A 0.3242 ns (at most 0.32), _21543_/B2 0.3212 ns (at most 0.32)

The new stitch had changed the bank's chains, and with them its placement. The rule serves the tile, whose scan
outputs have a 440 ps budget against ``clk_core``, while the bank's are timed against ``scan_clk`` alone. The
stitch now ends chains near their outputs only where the flow sets ``SCAN_END_NEAR_OUTPUT`` (the tile), and the
bank stitches as before. In a clean clone of ``a913577`` (``r27b``, the bank alone) the bank's chain report and its
databases after the floorplan, both global placements, detailed placement, the tree step, global and detailed
routing and fill have the same checksums as ``r26``'s, whose bank passed sign-off.

The tile of ``r27`` is the first run of the committed floorplan with its own synthesis and the placed bank's
views. Its global route after the tree step reached no overflow after 11 congestion iterations, without
``-allow_congestion``, in 17.3 min at 8 threads:

::

   [INFO GRT-0102] Start extra iteration 11/30
   M4              935993        380324           40.63%             0 /  0 /  0
   M5              899633        297049           33.02%             0 /  0 /  0
   M6              680673        272429           40.02%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:11:13

.. list-table::
   :header-rows: 1

   * - figure
     - ``r26`` (``c0d710c``, rows abutting)
     - ``r27`` (``effccb2``, gap)
   * - placed setup (flow's repair log)
     - +0.6 ps, no violating endpoint
     - +0.9 ps, no violating endpoint
   * - tree step setup
     - -86.1 ps, -3.2 ns, 438 endpoints
     - -118.4 ps, -2.8 ns, 293 endpoints (worst ``u_line_buffer.g_sram[2]``'s ``addr_in[0]``)
   * - tree step hold, SS and FF
     - +13.5 and +10.0 ps
     - +11.7 and +10.0 ps
   * - bank clock pins with the banks' insertion
     - 558.1 to 561.0 ps
     - 522.0 to 537.5 ps
   * - global route after the tree step
     - 555 (ten iterations, ``-allow_congestion``)
     - 0 after 11 iterations

The worst endpoint after the tree step moved to the address pins of the lower west SRAM, whose address and
clock pins now lie at the lower end of its mirrored pin edge (y 33.1 um), away from the gap. The tree step
repairs only its worst 5% of endpoints by sizing, so that path is left to the repair after global routing.
``r27``'s detailed routing left 49,378 violations after iteration 0 (``r26g`` 54,237, ``r26`` 58,840,
``r25c`` 59,480) and was still running when this was written.

What was not run or checked
---------------------------

``r26g``'s detailed routing, from its global route of 19, left 54,237 violations after iteration 0 (``r25c``
59,480, ``r26`` 58,840) and was stopped in iteration 1 (41,264 at 40% of it) to free its threads for the bank's
check above, so its convergence is not known.
``r26g`` used ``r19a``'s synthesis and bank views and the stitch before the change above. The keep-out and
30-iteration probes ran on ``r25c``'s database only. No IR analysis was run on the gap's grid, where the lower
SRAMs are mirrored under the same straps. All timing figures here rest on the typical-only SRAM views and are
estimates.
