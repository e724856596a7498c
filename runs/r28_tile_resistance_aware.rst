Tile: global-route timing, resistance-aware layer assignment, and make signoff r28
==================================================================================

``r27``'s tile reached global route with no overflow, but its timing there had not been read: the tile's flow
skips repair at global route and goes straight on to detailed routing. This record reads that timing, finds
its cause, takes the fix into the flow, and follows ``r28``, a ``make signoff`` from a clean clone of the
project next to its checkout.

All figures are at SS with 5% OCV, 10% on the SRAMs (typical view only, so SRAM paths are estimates) and the
25 ps setup uncertainty. Global-route figures use the global router's parasitic estimate and are estimates
until extraction.

Global-route timing of r27
--------------------------

OpenSTA on ``r27``'s ``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` (probe, the flow's libraries
and ``r27``'s bank views, ``test_mode`` free):

* worst setup slack -238.2 ps, total -18.9 ns over 456 endpoints, against -107.3 ps, -8.8 ns and 323 on the
  same run's tree database with placement estimates;
* worst path: ``u_crossbar.g_port[2].u_port.release_slot[4]`` to ``g_port[2].u_output.g_entry[1].entry_q[297]``.
  Its last net, from the buffer ``place16099`` (BUFx6f, x 283.0 um, y 38.3 um) to the two entries of bit 297 at
  the arm's end (x 387.0 and 388.7 um, y 142.6 um), carried 57.3 fF with 925 ps of slew and 308 ps of wire
  delay. Its global route lay on M2 and M3 (10 and 12 guide boxes, 3 on M4) for about 200 um;
* next: the address pins of the buffer SRAMs, down to -125.6 ps (``g_sram[2]``, the lower west SRAM, whose
  address pins the mirrored row puts at the far end of its pin edge, 106 um below its driver ``place15119``
  at y 139.6 um), and store registers' ``picked_q`` bits near -80 ps.

The placement estimate gives every wire the same resistance and capacitance per unit length (the platform's
``set_wire_rc``), about that of the middle layers. The global router instead kept long nets on the lowest
layers wherever they had room.

Probes on that database
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - probe
     - what
     - result
   * - ``r27rp1``
     - ``repair_design`` at global route, incremental route, then ``repair_timing`` with buffering on the
       worst 5% of endpoints
     - ``repair_design``: 181 buffers on 101 nets over their slew limit in 93 s; worst -84.8 ps, 406 endpoints.
       ``repair_timing``: -72.8 ps after 460 moves in 24 min, worst on ``g_sram[2]``'s address; stopped
   * - ``r27rp2``
     - the same with sizing, threshold swaps and pin swaps alone (the tree step's moves)
     - -81.3 ps after 270 moves in 12 min; stopped
   * - ``r27ra``
     - global route of ``r27``'s tree database with ``-resistance_aware`` (4 threads, 30 congestion
       iterations)
     - no overflow after its iterations, in 25.6 min; -65.9 ps, -0.82 ns over 36 endpoints, worst on
       ``g_sram[2]``'s address; usage M2 39.0%, M3 37.7%, M4 39.9%, M5 30.9%, M6 42.4%, M7 24.4%

Resistance-aware layer assignment removed most of the loss at its cause, where repair after the fact
recovered about half of the worst path and little of the rest. The tile's flow now routes with
``ENABLE_RESISTANCE_AWARE = 1`` (``f20b0ab``). Repair at global route stays off for now. Sizing moved the
worst slack by 3.5 ps in 12 minutes on ``r27``, and by 19.7 ps in about 45 minutes at 2 threads on ``r28``
(below), and the ECO on the routed database makes the same moves.

make signoff r28
----------------

``r28`` is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``2ee6783`` next to the project's checkout.
``f20b0ab``, which changes only the tile's global-route settings, was pulled into the clone before the tile's
tree step began, so every stage before the tile's global route had the same inputs in both commits.

Bank
~~~~

SIGNOFF PASS, 28 passed and own checks 2 of 2, with the same figures as ``r26`` and ``r19a``: setup +1.8 ps,
hold +6.8 ps, 19,744 timed endpoints, die 17,017 um².

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan
     - 6.2 min
     - on the placed bank's views
   * - global placement
     - 19.8 min
     - scan chains stitched, output stages of ports 2 and 3 at the arm's end
   * - detailed placement and its setup repair
     - 4.2 min
     - +0.8 ps with ideal clocks (175 endpoints before the repair)
   * - tree step
     - 25.2 min
     - setup -93.9 ps, -3.1 ns over 297 endpoints after sizing the worst 5% (725 before); hold +10.9 ps at SS
       and +10.0 ps at FF with 3,519 delay buffers in 4 rounds; bank clock pins at 549.2 to 553.6 ps with the
       banks' insertion (164.6 ps)
   * - global route
     - 24.8 min (19.4 min routing)
     - no overflow; usage 36.6% in all. Timing on its database (probe, global-route estimate): -53.5 ps,
       -1.12 ns over 47 endpoints
   * - detailed routing
     - 36.7 min for iteration 0, 45.1 min for iteration 1 (8 threads)
     - violations after each iteration in the table below

.. list-table::
   :header-rows: 1

   * - violations after iteration
     - ``r19a``
     - ``r22``
     - ``r27``
     - ``r28``
   * - 0
     - 69,028
     - 76,078
     - 49,378
     - 50,420
   * - 1
     - 26,078
     - 36,398
     - not run
     - 16,581
   * - 2
     - not run
     - 21,639
     - not run
     - 14,569
   * - 3
     - not run
     - 3,440
     - not run
     - 1,141
   * - 4
     - not run
     - 1,391
     - not run
     - 206
   * - 5 to 16
     - not run
     - not run
     - not run
     - 131, 124, 109, 109, 109, 107, 105, 105, 105, 105, 105, 104
   * - 17 to 25
     - not run
     - not run
     - not run
     - 177, 165, 152, 136, 136, 121, 118, 117, 204

Iterations 2 to 13 took 44 minutes together, and the later ones 1 to 3 minutes each. After iteration 13 the 105
left were 82 M5 spacing, 14 end-of-line (13 on M4), 5 shorts (3 on M6), 3 other spacing and one V4 cut spacing,
and after iteration 19 the 152 left were 87 M5 spacing, 49 end-of-line (46 on M4), 8 other spacing, 5 V4 cut
spacing and 3 shorts. The count stalled near 100 from iteration 7 on, and the router's later rip-up
rounds raised it again. Their places were read later from the marker files that the router writes every fifth
iteration: nearly all lie between signal pins and the M5 supply straps (``r30_tile_pins_and_route.rst``). The run was stopped in iteration 26 when the work was landed, so it has no routed database.

Where the tile still misses
---------------------------

On ``r28``'s global-route database (probe, global-route estimate, ``test_mode`` free) 47 endpoints miss setup:
24 address pins of the four buffer SRAMs (-53.5 ps at ``g_sram[0]``'s ``addr_in[1]``), ten clock-gate enables of
the ingress entries (-23.2 ps), and the select registers of mesh ports 2 and 3 (-23.8 ps). The slack at each
SRAM's pins, worst over each group:

.. list-table::
   :header-rows: 1

   * - SRAM
     - address
     - chip enable
     - write data
     - read data (from the SRAM)
     - hold at its inputs
   * - ``g_sram[0]``, upper west
     - -53.5
     - -2.4
     - +200.9
     - +89.8
     - +10.4
   * - ``g_sram[1]``, upper east
     - -32.0
     - +35.4
     - -9.6
     - +52.4
     - +13.7
   * - ``g_sram[2]``, lower west
     - -49.3
     - +22.7
     - +147.6
     - +64.1
     - +11.2
   * - ``g_sram[3]``, lower east
     - -39.8
     - +18.6
     - -1.1
     - +119.2
     - +40.5

The worst path runs from ``u_crossbar.g_bank[3].u_store.g_slot[3].pending_q[3]`` through the store's oldest-message
selection, the port's pick and line select and the buffer's read arbitration to ``g_sram[0]``'s ``addr_in[1]``: 23
levels of logic and five buffers, 810 ps from the register's clock pin to the SRAM pin, with no long wire. In
``r27`` the worst such path started at ``u_bank0``'s ``msg_valid`` instead, which a quiet port takes in its
arrival cycle. The launching registers are clocked at about 550 ps and the SRAMs at about 453 ps with 5% OCV
each way, of which 40.4 ps comes back as reconvergence credit. The path is one cycle by the specification's
latency (nine cycles from ``lnk_hdr_valid`` to the mesh with a free read slot, ten with one wait, against ten).

Attempts on these paths
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - taken
   * - repair at global route, sizing, threshold and pin swaps with a 20 ps margin on every failing endpoint
       (probe ``r28rp3``, ``r28``'s global-route database, 2 threads)
     - worst -53.5 ps to -33.8 ps in 207 moves and about 45 minutes, still running when stopped
     - no: too slow for what it gains here, and the routed-database ECO makes the same moves
   * - setup repair of the placed tile with a 60 ps margin, to leave room for the tree's OCV (probe ``r28pm60``,
       ``r28``'s placed database with the routed bank's views)
     - worst -69.4 ps to -27.4 ps with ideal clocks and ``test_mode`` free in 9.4 minutes (the flow reads +0.8 ps
       there on the placed bank's views); 36 endpoints below +60 ps, all at the SRAM
       addresses and the paths into them
     - yes, at the tile (``PLACE_SETUP_MARGIN``, ``3fffd12``): the flow drops its 20 ps margin at this stage,
       so the placed repair had none. It narrows the paths before the tree but does not close them
   * - the SRAMs' clocks 52 ps later, three BUFx12f ahead of each SRAM's clock pin (probe ``r28skew3``, ``r28``'s
       tree database, placement estimate, ``test_mode`` at 0)
     - address -70.7 to -25.2, -98.5 to -52.7, -86.4 to -44.6 and -73.4 to -26.6 ps; read data +68.9 to +16.5,
       +175.4 to +122.6, +144.1 to +95.8 and +129.0 to +75.1 ps; SRAM input pins below +10 ps of hold from 180 to
       456 (this reading already shows hold misses that the flow's repair reads as met)
     - no: each SRAM's address and read slacks add up to 15 to 79 ps, so a balanced delay leaves 7 to 40 ps on
       both sides, against about 450 more hold buffers at the SRAM pin edges, where the routing was congested
   * - the stores' offer registered from their next state (RTL, ``sf_xbar_store``), which takes the age
       comparison off the path. Every output equal to the committed store's from reset on by k-induction
       (SymbiYosys, yices and z3, with the two copies' internal registers asserted equal), three planted faults
       caught; bench 17 of 17, coverage passed, mutants 27 of 30 and 17 of 20. Placed as ``r29o`` on ``r28``'s
       placed bank views (6 threads)
     - before placement repair -107.8 ps over 293 endpoints (``r28``: -67.7 ps, 175), worst on the new registers,
       whose input closes a loop through the port's pick and the age comparison; an SRAM address was still at
       -98.3 ps after ten repair moves, since a quiet port's arrival path is unchanged
     - no: the RTL stays as committed, and the placement was stopped

None of the four closes the address paths, and only the placed margin was taken. The logic from a store or a bank message to the SRAM address has to
become shorter in both its stored and its arrival branch, or the SRAMs' clocks later with the hold repair at
their pins that this costs. This stays open under ``sf_tile:slack``.

Run time
--------

In ``r28`` the bank passed its sign-off 1 h 15 min after the start, and the tile's detailed routing began after
1 h 52 min and was still iterating 4 h 40 min after the start, at 8 threads with nothing else running. The tile's detailed routing and the steps
after it now take 14 threads in ``make signoff`` (``TILE_ROUTE_CORES``), and the steps up to global route keep 8,
so that nothing before detailed routing changes.
