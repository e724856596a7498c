The tile's detailed routing on the revision, and the buffer SRAM block moved west
=================================================================================

``r22`` reached detailed routing on the revised floorplan with 988 of global-route overflow and was stopped in
its sixth iteration. ``r24`` took its routing on from ``r22``'s global route, and the overflow was traced to its
nets. The cause pointed at the position of the buffer SRAM block, which ``r25a`` to ``r25c`` moved.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - base
   * - ``r24``
     - ``r22``'s detailed routing run again from its global route, at 10 threads, no iteration cap
     - ``r22``'s ``5_1_grt.odb``
   * - ``r25a``
     - the buffer SRAM block 12 um west of the hub's middle, synthesis to the tree step
     - ``r19a``'s synthesis and bank views, the committed flow of ``r22``
   * - ``r25b``
     - the block 18.9 um lower (70 rows), to placement
     - the same
   * - ``r25c``
     - the block 20 um west, to the tree step and global route, then detailed routing
     - the same

Where the overflow came from
----------------------------

The congestion report of ``r22``'s global route puts 476 of the overflow at ``u_bank1``'s upper-left corner and
435 inside the top-right SRAM, within 4 um of its east pin edge. The nets in each region were read from
``r22``'s database and followed through their buffers to their drivers and loads.

At the corner, the nets are the outputs of the crossbar's selects for mesh ports 2 and 3 (AO221 cells at x 236 to
258 um, y 39 to 73 um, below and east of the SRAM block) on their way to the output stages at the arm's end.
Repair buffers them on the straight line from select to register, which runs through ``u_bank1``, so the
legalizer puts the buffers on the bank's west edge (x 280 to 284 um) and on the arm's floor (y 137 to 139 um).
Every such wire then climbs the last few microns beside the bank and turns at the corner, and 274 to 339 of the
overflow lay in gcells inside the bank's corner, where the router has no track at all.

At the SRAM edge, the nets are the write data. ``u_line_buffer`` writes every SRAM from one ``write_data``, so
each bit reaches the west pins of the left column and the east pins of the right one, and crosses the block on
M6, the only free horizontal layer over it. The selects of all four ports sit mixed in the hub's east column,
between the block and ``u_bank1`` (about 4,200 cells a port, read from their fan-in cones in ``r22``'s placement),
so that 47.5 um column carries the crossbar, ``u_bank1``'s ports and everything bound for the arm, and overflowed
at both of its upper corners.

Moving the buffers instead (each buffer on a bank's edge whose driver-to-load line crosses the bank moved onto an
L-shaped path clear of every macro, 575 buffers) took the global route of ``r22``'s tree database from 953 to
939 only, so it was dropped.

The block moved
---------------

.. list-table::
   :header-rows: 1

   * - run
     - block
     - placed WNS (endpoints)
     - global route, placed
     - after the tree step: WNS, TNS (endpoints)
     - global route after the tree step
   * - ``r22``
     - hub's middle
     - -30.2 ps (17)
     - 557 (corner 361, SRAM edge 172)
     - -70.3 ps, -1.1 ns (262)
     - 988 (flow), 953 (probe)
   * - ``r25a``
     - 12 um west
     - -77.8 ps (24)
     - 91 (corner 54)
     - -100.6 ps, -2.7 ns (325)
     - 203 (probe)
   * - ``r25b``
     - 18.9 um lower
     - -50.5 ps (25)
     - 600 (corner 564, SRAM edge 16)
     - not run
     - not run
   * - ``r25c``
     - 20 um west
     - -17.8 ps (1)
     - 50 (corner 9, SRAM edge 41)
     - -54.6 ps, -1.3 ns (211)
     - 207 (flow)

Global route figures are total overflow after ten congestion iterations. The placed figures come from one
probe script on each ``3_place.odb`` (the flow's ``grt_pre.tcl``, pin access, ten iterations), the flow figure
from the run's own ``5_1_grt`` step. The worst placed endpoint of ``r25a`` and ``r25c`` is ``scan_out[4]``,
whose chain ends up to 240 um from its pin at x 43 um, wherever the stitch's cut falls (``r25a``: the last flop
at x 283 um). The tree step of ``r25c`` put the bank clock pins at 509.9 to 525.8 ps with the banks' insertion
(``r22``: 538.8 to 543.6 ps) and ended with hold at +15.1 ps at SS and +10.0 ps at FF.

The committed floorplan takes ``r25c``'s block, 20 um west of the hub's middle (``macro_place.tcl``). Lowering
the block cleared the SRAM edge but crowded the corner further, so it was not taken. In ``r25c`` the remaining
overflow lies along the lower-right SRAM's east pin edge (x 210 um, y 40 to 90 um, 78 of the report's 99
gcell overflows) and 14 at the corner. The nets there cross the block from west to east on M6: the request
headers from the ingress, which stands at the hub's west side below the link pins, to ``u_bank_port1``'s
registers beside ``u_bank1``'s ports (x 281 um), and the write data to the east SRAMs through buffers just outside
the block's east edge (x 222 um). Taking the seven M6 strap pairs over the block out of ``r25c``'s tree database
changed the probe's figure from 83 to 82, so M6's share over the block is not what binds. Lowering the block with
the west shift kept, which would open a band above it for that traffic, was not run. The probe reads less
overflow than the flow's own step on the same database (83 against 207; 953 against 988 for ``r22``), so only
figures of one kind are compared here.

With 30 congestion iterations in place of ten, global route on ``r25c``'s tree database (probe, 3 threads, 46 min)
left 38, 29 of it on M6 and 24 in the 20 um square at the lower SRAM's east edge, at the cost of more detours
(M2 at 47.2% of its tracks against 44.4%). So more iterations alone do not reach zero, and the flow keeps
``-allow_congestion`` until the crossing traffic has room.

Detailed routing
----------------

``r24`` repeated ``r22``'s counts exactly through the fifth iteration and went on to converge slowly:

::

   [INFO DRT-0199]   Number of violations = 1391.
   [INFO DRT-0199]   Number of violations = 1119.
   [INFO DRT-0199]   Number of violations = 985.
   [INFO DRT-0199]   Number of violations = 918.
   [INFO DRT-0199]   Number of violations = 899.
   [INFO DRT-0199]   Number of violations = 876.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``r24`` violations
     - 76,078
     - 36,398
     - 21,639
     - 3,440
     - 1,391
     - 1,119
     - 985
     - 918
     - 899
     - 876
   * - minutes
     - 35.6
     - 45.8
     - 35.0
     - 25.2
     - 10.9
     - 8.6
     - 7.3
     - 5.3
     - 7.3
     - 11.2

``r24`` was stopped in its eleventh iteration, 3 h 20 min after it started, since it had no chance to end within
the working time and its floorplan had been replaced. The router also writes a marker file every fifth iteration;
the one of its fifth iteration was left and has not been read. ``r25c``'s detailed routing, on its own global route at 7 threads, left
59,480 violations after its first iteration and 18,394 after its second (``r22`` and ``r24``: 76,078 and
36,398), and was stopped in its third with the working time.

What was not run or checked
---------------------------

No routed database of the revision exists, so DRC, LVS, extracted timing and the sign-off IR of the new grid are
still unread. ``r25b`` did not go beyond placement. The ``scan_out[4]`` miss comes from the stitch's choice of
chain ends, which nothing in the flow ties to the scan output pins.
