Tile routing: output stages by row, buffers off the banks
=========================================================

``r13`` could not be routed. Its global route was still overflowing after 17 congestion iterations, and at
its fifteenth iteration most of what was left lay at the end of the hub arm (x 360 to 420 um, y 140 to
180 um), where the output stages of mesh ports 2 and 3 meet their pins. ``r15`` (commit 4b82bf2, 8 threads)
changed the floorplan and placement there and at the buffer SRAMs. ``r15d`` (commit 18ca14b) went on from
``r15``'s clock tree with the buffers that crossed ``u_bank2`` taken off it, and with ``-allow_congestion`` given
on the command line so that it reaches detailed routing whatever is left after 30 iterations.

Cause at the arm's end
----------------------

``place_arm.tcl`` of ``r13`` moved the 4,867 cells of the two output stages into a 64 x 32 um box by an
affine map of their global placement. That kept the placer's order, which has nothing to do with the order of
the pins. Each of the 706 output wires therefore needed a vertical jog of up to 34 um in the last few
micrometres before the edge. The pins of port 3 also used every M6 track, a fifth of them level with an M6
strap of the grid that ends 2 um short of the edge, so those could be reached only by a via in that gap.

Fixes in ``r15``:

- Each output bit's own cells (its two entry registers, the select and the port driver) go into the row of
  its pin, spread evenly over the right 44 um of an 80 um box. Cells that serve many bits (the 12 select
  copies of each port, the clock gates, the pointers) go to the mean place of the cells they connect to.
- The entry registers of each entry are one gated branch, so one scan run. The run is stitched again in
  row order between the same neighbours, and the chain report is rewritten. A scan shift simulation on a
  placement reordered so passed all 9 chains.
- Port 3 takes every M6 track that is clear of the straps, with a track of margin.
- The buffer SRAMs' channel is 28 um instead of 20, and the gap between the pairs 12 um instead of 8.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``r13``
     - ``r15``
   * - setup after placement, SS
     - -12.5 ps, 25 endpoints
     - -0.4 ps, 2 endpoints (TNS -0.8 ps)
   * - placed cells, taps aside
     - 57,029
     - 57,951
   * - SLVT share of the tile
     - 9.9%
     - 9.9%
   * - hold buffers of the tree step
     - 4,875
     - 3,391
   * - setup and hold after the tree (placement parasitics)
     - -160.8 ps, -68.1 ps
     - -155.1 ps, -52.0 ps (TNS -28.0 ns)
   * - clock skew across levels (own check)
     - 82.8 ps
     - 97.1 ps

Global placement reverted to its snapshot of least wire length after a divergence at 16.4% overflow
(GPL-0323, GPL-0998), in both tries of ``r15``. Detailed placement then moved no cell more than 5.7 um.

Global routing
--------------

Overflowed edges summed over the congestion report of the flow's global route:

.. list-table::
   :header-rows: 1

   * - iteration
     - ``r13``
     - ``r15``
     - ``r15d``
   * - 5
     - 32,780
     - 13,022
     - 6,639
   * - 10
     - 27,487
     - 11,597
     - 4,535
   * - 15
     - 23,460
     - 3,963
     - 4,094
   * - 20
     -
     -
     - 4,611

In ``r15`` the arm's end was nearly clear by the fifth iteration, but horizontal overflow lay over all of
``u_bank2``, where the tile has no horizontal layer. It came from 49 nets, each from a repair buffer in the
header strip to a request register of ``u_bank3`` in the channel beside ``u_bank2``, most of them also
driving the same bit of ``u_bank2``'s request register in the header strip. Their straight route crosses
the bank, and the detour through the hub is up to 260 um longer, so the router took many iterations to find
it. ``grt_pre.tcl`` now moves a buffer whose loads all lie across a bank to the channel under it, and gives
loads across a bank a copy of their buffer there (41 moved, 66 copied on ``r15``'s tree database).

What is left
------------

With the crossings gone, ``r15d`` fell to 4,535 overflowed edges by its tenth iteration and then stopped
falling (4,094 at the fifteenth, 4,611 at the twentieth). Each iteration took three to four minutes. What is left lies in three places,
in 20 um squares of the fifteenth report:

.. list-table::
   :header-rows: 1

   * - place (um)
     - overflow
     - what is there
   * - x 220 to 260, y 80 to 120
     - 1,062
     - over and beside the right buffer SRAM pair, whose pins face the channel, horizontal
   * - x 260 to 300, y 100 to 130
     - 1,449
     - the hub's corner at the arm's entrance, where the 822 wires into the arm climb, mostly vertical
   * - x 360 to 400, y 120 to 170
     - 856
     - the bit rows of the output stages, horizontal

``r15e``, the same database with ten congestion iterations, did not go on to detailed routing: after each
round of ten with overflow left the router took the non-default rule off a clock net and began ten more
(GRT-0273), and it was stopped after its third round. ``r15d`` was still in its congestion iterations (the
twentieth at 19:33) when this record was written, so the tile has no detailed route, GDS or sign-off run yet.

Next changes, each to be judged at global routing:

- a partial placement blockage over the hub's corner at the arm's entrance, so that the climbing wires have
  tracks, and the arm's entrance wires of the crossbar's ports 2 and 3 placed along the arm;
- the bit rows of the output stages spread over more of the arm (they take 44 um of its 125 um now);
- the right buffer SRAM pair's pins, which face a channel that now holds the write data and the read registers
  of both pairs.

Not run: detailed routing, GDS, views, IR and the sign-off run of the tile; the own checks on a final tile
netlist. The scan shift simulation of the new output-stage order ran on ``r13``'s placement with commit
4b82bf2's ``place_arm.tcl`` (SCAN PASS, 9 chains), not on ``r15``'s.
