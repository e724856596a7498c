The tile's global route regression, and make signoff from a clean checkout
==========================================================================

``r18b`` left a global route far worse than ``r16b``'s (total overflow 7,754 against 1,561), for a cause not
found. The first part of this record finds where it came from. The second part is ``r19a``, the first
``make signoff`` that builds both levels from a clean checkout.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - base
   * - ``r19k``
     - global route on the placed databases of ``r16b``, ``r18b`` and ``r18c`` with the flow's layer
       adjustment, ten congestion iterations and no ``grt_pre.tcl``
     - each run's ``3_place``
   * - ``r19v``
     - the bank's views written from its clock-tree database, against those of its routed database
     - ``r19a``'s bank
   * - ``r19a``
     - ``make signoff FLOW_CORES=14 SIGNOFF_CORES=14 SIGNOFF_RECORD=1``
     - a clean clone of commit 138af53

Where ``r18b``'s overflow came from
-----------------------------------

``r18b``'s placement already carried its overflow. Routed as placed (``r19k``), it gave almost twice the
overflow of the other two placements, and 1,895 of it in the 20 um square at ``u_bank1``'s top-left corner
(x 280 to 300 um, y 120 to 140 um), where the others have none to speak of. Most of the overflow in all three
lies in gcells of no capacity over ``u_bank2``: nets of repair buffers that face their loads across the bank,
which ``grt_pre.tcl`` moves before the flow's own global route, and which this probe leaves in place.

.. list-table::
   :header-rows: 1

   * - placement
     - total overflow
     - in gcells of no capacity
     - elsewhere
     - store cells of banks 2 and 3 above ``u_bank1``
     - cells above ``u_bank1``, and their area share
   * - ``r16b``
     - 5,735
     - 5,178
     - 557
     - 0 and 118
     - 5,589, 20.9%
   * - ``r18b``
     - 11,492
     - 10,003
     - 1,489
     - 167 and 370
     - 7,510, 27.2%
   * - ``r18c``
     - 5,229
     - 5,040
     - 189
     - 0 and 97
     - 5,277, 19.8%

The strip above ``u_bank1`` (x 287 to 413 um, y 136 to 172 um) holds the output stages of mesh ports 2 and 3,
which ``place_arm.tcl`` moves there after global placement. In ``r18b``, timing-driven global placement also
put 537 store registers of banks 2 and 3, and about 1,500 more cells of the crossbar, into that strip. Their
wires go back to the hub round the bank's corner, and that corner overflowed. The counts are the same at
``3_3_place_gp`` as at ``3_place``, so global placement did it, and no later step. The tree step and the hold
repair are not the cause. ``r18c``, which holds the flow as committed since 67073f8, placed the strip as
``r16b`` did. The flow has no guard that keeps hub logic out of the strip, so the same thing can happen
again whenever global placement draws the hub toward the arm.

Bank views from the clock-tree database
---------------------------------------

The tile's flow waits for the bank's routed views, and the bank's routing takes about 25 minutes of the
first hour of ``make signoff``. Views from the bank's clock-tree database would let the tile start almost at
once. ``r19v`` compared them with the routed views of the same bank. The LEF is the same, but the Liberty
arcs differ by a median of -47.5 ps at SS and by up to -109 ps (``scan_out[0]``'s clock to output) and +87 ps
(setup of ``req_hdr[64]``), since the bank's routing and its repairs after the tree change the arcs at its
edge. The bank's insertion reads 151.6 ps at SS from the tree database and 164.6 ps from the routed one. The
tile's placement and tree would then be built against bank timing that is off by up to 100 ps, so the
tile's flow keeps waiting for the routed views.

The fast view written from the tree database reads an insertion of 214.3 ps, above the slow view's 151.6 ps,
where the routed views read 105.3 ps (FF) and 164.6 ps (SS). The cause was not looked for, since no step uses
views of the tree database.

The first make signoff from a clean checkout
--------------------------------------------

``r19a`` ran ``make signoff FLOW_CORES=14 SIGNOFF_RECORD=1`` on a clean clone of commit 138af53 from
14:25. At 14:46, during the bank's detailed routing, it was stopped and started again in the same folder with
``SIGNOFF_CORES=14`` added, because at eight threads the tile's sign-off run would have ended past the time
left for it. The bank's routing began again from its global route, and nothing else was rebuilt. Commit
76b352f makes 14 threads the default of both sign-off runs.

Bank
~~~~

The bank took 25 min 9 s to route (four iterations to no violation, at 14 threads beside the tile's
synthesis), and its views were written by 15:16 with insertion delays of 164.6 ps at SS, 126.7 ps at TT and
105.3 ps at FF. Its sign-off run ended in ``SIGNOFF PASS sf_bank: 26 passed``, with lock, antenna and the
record not applicable, and setup and hold slack of +1.8 ps and +6.8 ps, the same as ``r14_make_signoff``. The
verdict line reads ``sf_bank: SIGNOFF PASS; own checks 2 of 2 passed``. The lock check is not applicable in a
clone outside the project's own folder, where the signoff command finds no locked limits to compare with.

Tile through the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's flow started at 15:16 on the routed bank's views and synthesized again, since the views are
newer than its netlist.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and floorplan
     - 10 min
     -
   * - global placement
     - 14.3 min
     - 5,149 cells in the strip above ``u_bank1`` (18.6% of its area), none of bank 2's store registers and
       112 of bank 3's, so the strip was placed as in ``r16b`` and ``r18c``
   * - placement repair
     - 10.3 min (repair 8 min)
     - setup -35.4 ps at SS with 12 endpoints and -276.4 ps in all (estimated wires)
   * - clock tree
     - 68.6 min, of which the hold repair took 52.9 min
     - leaves within 18.4 ps in each tree (332 buffers); bank branches 752.7 to 769.3 ps against a target of
       761.1 ps (731 buffers); own skew check PASS, port registers of both levels within 38.9 ps of their mean
       (limit 44.4 ps); hold repair from -95.6 ps on 1,077 endpoints, 4,701 buffers
   * - global route
     - 25.0 min
     - total overflow 483 after ten congestion iterations (``r16b`` 1,561, ``r18b`` 7,754), M2 106, M3 41, M4
       158, M5 51, M6 77, M7 50; the largest parts lie at the arm's end (119 in the square at x 380 um, y 140
       um), at the right SRAM pair's pin edge (112) and at ``u_bank1``'s corner (110), and 79 in gcells of no
       capacity
   * - detailed route
     - 71.1 min
     - 69,028 violations after iteration 0 and 26,078 after iteration 1, where the flow stops (``r16b``: 86,489
       and 28,796 after three); no antenna violation; 1,153,512 um of wire and 1,072,504 vias

The hold repair sat at -69.8 ps on ``u_ingress.hdr_valid_q`` from its 330th to its 1,070th iteration, about 28
minutes of its 53, as it did in ``r18b`` and ``r18c``.

The router's violation report lists 23,315 markers: end-of-line keep-out 10,000, shorts 4,677, metal spacing
3,599, end-of-line spacing 2,780, cut spacing 1,168 and smaller counts. 81% of them lie in 25 squares of 20 um,
the most at ``u_bank1``'s corner at the arm's entrance (2,589 in the square at x 280 um, y 120 um) and around
the right SRAM pair (1,387 and 1,339 at x 220 to 260 um, y 80 um), so the corner into the arm, whose overflow
was 110 after global route, is now the worst place.

.. image:: ../doc/images/sf_tile_routed.png

The routed tile of ``r19a``, with the router's remaining violations in white over the hub and at the arm's
end.

Tile sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's views were written by 18:52 and its sign-off run began then, with the own checks beside it.

.. list-table::
   :header-rows: 1

   * - check
     - result on ``r19a``
   * - crossings
     - FAIL: the scan stitch put ``u_apb_regs.bist_fail_held[0]`` last on the pclk chain, where ``r16b`` had bit 17,
       and the crossing entry named bit 17 alone. Commit e6e91d8 names the whole register, and crossings passes
       on ``r19a``'s netlist with it (``signoff run --only crossings``).
   * - slack
     - OPEN: setup -664.3 ps at SS on 1,803 of 23,548 endpoints (``r16b`` -717.1 ps and 2,509), -447.7 ps at TT,
       -317.5 ps at FF, worst from ``u_ingress.fifo_count_q[1]`` to ``u_bank_port1.req_hdr[2]``; hold -71.9 ps at
       SS and -100.9 ps at FF (636 endpoints), worst on scan shift paths between store registers; minimum pulse
       width -49.7 ps at SS on 20 store register clock pins
   * - clocks
     - OPEN: port registers within 49.3 ps of their mean at SS, 62.2 ps at TT and 75.2 ps at FF, against 44.4 ps
       (``r16b`` 124.3 to 147.9 ps); clock slew 459.7 ps at TT on 423 of 11,011 register clock pins
   * - electrical
     - OPEN: slew over 0.32 ns on 973 pins at SS (``r16b`` 1,566), worst 1.431 ns; one pin at 58.5 fF against
       46.1 fF
   * - ir
     - OPEN: VDD 8.33%, VSS 10.71% and VDD_SF 3.37% against 2% (``r16b``: 12.1%, 50.3% and 3.37%), estimates on
       the SRAMs' typical-only power; the grid check passes with the M6 straps cut over the buffer SRAMs
   * - lvs
     - OPEN: 767 shorts (``r16b`` 867), the router's
   * - routing
     - OPEN: 25,259 router violations in 38 rules, end-of-line keep-out on M2 (7,173) and shorts (3,810) the
       largest
   * - drc
     - OPEN: 3,306 markers in 17 rules on 261 of the die's 1,302 windows (``r16b`` 4,065), M4 bends 1,156 and
       M4 spacing 912 and 834 the largest
   * - the rest
     - PASS: size, placement, grid, structure, design, equiv, bench, coverage, macros, rtl, parasitics, corners,
       gatesim (24 runs on the final netlist), power (198.8 mW), mutants, exceptions, constrained, sdc, levels and
       goals; not applicable: lock, frozen, antenna, rebuilt and faults; record FAIL only because its pending
       row stood while the run wrote the tile's 22 figures to ``runs/signoff.csv``
   * - own checks
     - floorplan 0 misses; scan shift PASS through 9 chains; reset simulation of the RTL PASS; power cycle PASS;
       clamp trace PASS on the final netlist (464 bank output bits, none through a buffer ahead of its clamp);
       SLVT share tile 9.8% and 4.2% with the banks; utilization 79.5% over the L; channels 12.000 um; clock skew
       PASS at 38.9 ps (tree database, estimated wires); reset simulation of the gate netlists MISS, 230 unknown
       values on control outputs (``mesh1_valid`` first, then ``lnk_credit`` and ``mesh2_valid`` and
       ``mesh3_valid``) from cycle 788 on, where ``r16b``'s netlists passed, cause not yet read; flat timing FAIL in
       every mode (func setup -664.3 ps at SS, hold -128.6 ps at SS and -119.6 ps at FF), with the bank clock net
       still unannotated at the bank's edge (flat_timing); the UPF read PASS

Hold delay ahead of the tree step's hold repair
-----------------------------------------------

The hold repair of ``r19a``'s tree step took 52.9 of its 68.6 minutes. Its worst slack did not stall for want
of a fix: on its first visit the repair takes a link-port endpoint part of the way, and it returns to it only in
its next pass, after it has visited every other endpoint below the margin at one to eight seconds each. Most
of the 1,077 endpoints are D pins of ``u_ingress`` registers fed from the link ports, with 371 to 439 ps of
setup slack. A BUFx2 adds about 18.5 ps of hold at SS and 9.5 ps at FF, so each takes about nine.

``hold_delay.tcl`` now gives each endpoint short of hold, where setup has room for 2.5 times the shortfall and
50 ps besides, a chain of BUFx2 ahead of its pin. The second buffer's measured gain sizes each chain, and the
design is timed once a round rather than once a buffer. The hold repair then takes what is left. On ``r19a``'s
placement (``r19h``, three threads, beside ``r19a``'s sign-off run) the chains took 4,650 buffers in four rounds,
the repair then found one endpoint and took 102 s, and the whole tree step took 24.2 minutes against 68.6 in
``r19a``. Hold after the repair stands at +10.6 ps at SS and +10.0 ps at FF on estimated wires. ``r19h`` has not
been routed, so its effect on congestion and on routed hold is not known. On ``r18b``'s tree database the same
step left setup unchanged (-113.2 ps at SS before and after).

The run ended at 19:40, 4 h 53 min after its restart, with these two lines:

.. code-block:: text

   sf_bank: SIGNOFF PASS; own checks 2 of 2 passed
   sf_tile: SIGNOFF FAIL; own checks 10 of 12 passed (failed: xsim-reset-gates flat-timing)

The tile's sign-off run took 2,831 s at 14 threads (``r16b``: 4,906 s at 8). The tile's flow took 3 h 36 min
from its synthesis to its views, of which the tree step took 68.6 minutes and detailed routing 71.1.
