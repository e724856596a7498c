Tile global route to its end, and a wider gap between the buffer SRAMs
========================================================================

``r15d`` never left global routing: it was still in its congestion iterations when the machine was replaced. This
session took the tile's global route through to a database that detailed routing can read, first on ``r15``'s
clock tree (``r16a``) and then on a new placement with the buffer SRAM pairs 30 um apart (``r16b``).

Getting through global routing
------------------------------

``r15e`` had shown that the router, with overflow left after its iterations, takes the non-default rule off one
clock net and starts all its iterations again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clock

``grt_pre.tcl`` now takes the rule off all 195 clock nets before routing, and the tile's ``GLOBAL_ROUTE_ARGS``
ask for ten congestion iterations with congestion allowed. Two more stops followed, each after 43 minutes of
``r16a``:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

   Repair antennas...
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The flow wraps power recovery in an incremental route, and its closing call does not pass
``-allow_congestion``. With the flag added, the routes were gone by the next estimate. The tile runs neither
repair nor power recovery at global route, so nothing changes between the two incremental calls, and
``grt_pre.tcl`` now skips both. Antenna repair at global route is off (``SKIP_ANTENNA_REPAIR``), because the kit
has no diode cell to insert. The third try of ``r16a`` wrote ``5_1_grt.odb`` and went on to detailed routing.

The gap between the buffer SRAM pairs
-------------------------------------

In ``r15d`` half of what overflowed lay between the hub's columns, around the gap between the two SRAM pairs
and over the right pair. Of the 889 nets in the overflowed cells over the right pair, 146 are driven by crossbar
instances by name (most others by repair buffers). Many are slot registers of the message store for ``u_bank1``,
which sits to the right of the SRAMs and feeds selects in the SRAMs' channel, 40 to 60 um away. An SRAM blocks M1 to M4, so only M6 crosses it horizontally, and the 12 um gap was the only
other way across. ``macro_place.tcl`` now leaves 30 um between the pairs. ``r16b`` ran from synthesis to global
routing with that change and the new global route settings, at 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r16a`` (``r15``'s tree, 12 um gap)
     - ``r16b`` (30 um gap)
   * - setup after detailed placement, SS (estimate)
     - -0.4 ps, 2 endpoints
     - -26.0 ps, 13 endpoints (TNS -258.9 ps)
   * - hold buffers of the tree step
     - 3,391
     - 6,575
   * - overflowed edges summed, 5th and 10th iteration
     - 6,954 and 4,284
     - 5,165 and 1,700
   * - total overflow at the end (router's report)
     - 3,642
     - 1,561
   * - of which M2, M3, M4, M6
     - 764, 762, 1,008, 742
     - 196, 252, 394, 406

Of the 1,700 overflowed edges of ``r16b``'s tenth iteration, 1,144 lie around the SRAMs (x 160 to 260, y 40 to
140, 804 horizontal and 340 vertical), 556 of them at the hub's corner at the arm's entrance (x 240 to 300,
y 100 to 140, which overlaps the first), and 149 at the arm's end (x 360 to 420, y 120 to 180, horizontal). The arm's end fell from about 900 to 149 with no change there, so part of its overflow in
``r15d`` came from wires that the router had pushed out of the hub.

The tree step added twice as many hold buffers as in ``r15``, almost all on the scan inputs of the ingress
entries (the last repair endpoint was ``u_ingress.g_entry[3].entry_q[29]$_DFF_P_/SI``). Their cause is not
yet read.

Own checks on ``r16b``'s tree database
--------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - SCAN PASS, 9 chains (8 of 3,668 or 3,669 flops with the banks' chains, 1 of 24)
   * - SLVT share
     - PASS, tile 9.7%, tile with banks 4.2%
   * - utilization
     - PASS, tile 79.4% over the L
   * - channels
     - PASS, widest 12.000 um, hub arm 36.156 um
   * - clock skew across levels
     - MISS, 109.2 ps from the mean of 693.1 ps against 44.4 ps (``r15``: 97.1 ps)

Detailed routing
----------------

Detailed routing of ``r16a`` began with its 0th iteration at 8 threads and reported 27,851 violations at 50%
after 26 minutes. It was stopped there, since ``r16b`` supersedes its placement, and ``r16b`` was started again
from its global route at 14 threads, with at most 20 iterations (``DETAILED_ROUTE_END_ITERATION``).

The router's violation count after each iteration of ``r16b``:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time at 14 threads
     - largest kinds
   * - 0th
     - 86,489
     - 41 min
     - end-of-line keep-out 36,267 (19,831 on M2), short 18,478, metal spacing 8,664
   * - 1st
     - 40,039
     - 39 min
     - end-of-line keep-out 20,307, short 8,529, metal spacing 4,519
   * - 2nd
     - 28,796
     - 34 min
     - end-of-line keep-out 13,761 (7,557 on M2), short 5,466, metal spacing 4,132

The bank, for comparison, went from 9,134 to 1,347 in its first iteration and reached 0 in its fifth
(``r8_bank_routed``). On M5 to M7, which carry the SRAM crossings and the climb into the arm, shorts fell from 3,330 to 379 and
end-of-line keep-outs from 5,540 to 950 in two iterations. Most of what is left lies on M2 to M4, where the
cells' pins are reached; their places have not been read.
The third iteration was running when this record was written, so the routed result is not known. It can be
recovered only by running the flow again from this commit.

Not run: the tile's GDS, views, IR, the sign-off run and the own checks on a final tile netlist, which all wait
for detailed routing.