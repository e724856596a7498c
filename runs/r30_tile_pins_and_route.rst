Tile: pins clear of the M5 straps, and make signoff r30
=======================================================

``r28``'s detailed routing of the tile stalled near 100 violations from its seventh iteration on. This record
finds their cause in the router's marker files, fixes the pin rows that made them, and follows ``r30``, a
``make signoff`` from a clean clone of the project next to its checkout.

All timing figures are at SS with 5% OCV, 10% on the SRAMs (typical view only, so SRAM paths are estimates) and
the 25 ps setup uncertainty. Figures before extraction use the placement or global-route estimate and are
estimates.

Where r28's router stalled
--------------------------

The router writes a marker file every fifth iteration (``5_route_drc.rpt-N.rpt``). In ``r28``'s files for
iterations 10, 20 and 25 nearly every marker lies between a signal pin and a supply strap:

.. list-table::
   :header-rows: 1

   * - marker
     - iteration 10
     - iteration 20
     - iteration 25
   * - M5 spacing, pin to VSS or VDD, bottom edge (y below 0.4 um)
     - 53
     - 51
     - 51
   * - M5 spacing, pin to VDD or VSS, notch edge (y 159.1 to 159.3 um)
     - 29
     - 31
     - 32
   * - M4 end-of-line, spacing and shorts beside those pins
     - 18
     - 45
     - 99
   * - V4 cut spacing beside those pins
     - 1
     - 5
     - 7
   * - other markers (shorts at ``u_bank0``'s pins, M6, M5 end-of-line)
     - 6
     - 4
     - 15
   * - all
     - 107
     - 136
     - 204

The core grid has a VDD and a VSS strap on M5 every 2.16 um, 0.12 um wide and 0.072 um apart, and
``pdn_post.tcl`` takes them down to the edge rails, 7 nm short of a bottom-edge pin's end. M5 wider than
0.024 um needs 0.072 um to its neighbours. The pin rows of mesh ports 0 and 1, the clocks and the control pins
on the bottom edge, and the link data lane on the notch's edge, were laid at a fixed pitch with no regard to
the straps, so some pins sat 0.06 um from a strap and some right under one. The router cannot move a pin, so
these markers stayed, and its rip-up rounds around them raised the M4 markers again (``mesh0_data[58]`` at
x 166.512 um, 0.060 um from the VSS strap at x 166.332 to 166.452 um, is one of them).

Fix
---

The M5 pin rows skip every track whose centre lies within 0.144 um of a strap pair, plus one track of margin,
and a pin that falls into such a gap moves to the first free track in its row's direction (``io.tcl``,
``04abb04``). Mesh ports 0 and 1 take every third track, since at every fourth with the gaps port 1 would have
passed under ``u_bank1``. Their pins now span x 140.99 to 271.69 um, and the link data lane x 56.83 to 135.55
um. A pin clearance check after the grid (``pin_strap_check.tcl``, FLW-0961) stops the flow when a pin on M4,
M5 or M6 is closer to a supply shape or another pin than the layer's spacing for that width. On ``r28``'s
floorplan database it reports 137 pins (probe ``s13 pcheck``), and on the same database with the new rows none.

The new rows moved ``scan_in[5]``, and the scan stitch's curve then gave chain 5 a piece made only of the output
stages of mesh ports 2 and 3, which cannot end a chain. The stitch stopped with FLW-0958 in ``r30``'s first
placement. Such a piece now grows by the next members of the curve until it holds a flop that can end the chain
(``1dded41``): chain 5 took five more flops, 1,373 against 1,363 to 1,368 on the other ``clk_core`` chains. The
bank's chains come out the same as before (compared on ``r30``'s bank floorplan).

make signoff r30
----------------

``r30`` is a clean clone of ``1b47eba`` next to the project. ``04abb04`` was pulled in before the tile's
floorplan. The tile's placement stopped at the scan stitch, ``1dded41`` was pulled in, and the tile's flow was
started again with ``make tile-final`` beside the bank's sign-off run, which had already started.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank
     - SIGNOFF PASS, 28 passed, own checks 2 of 2; setup +1.8 ps, hold +6.8 ps; 1 h after the start
   * - tile floorplan
     - pin clearance check passed on 1,882 pins
   * - tile placement (placed repair with the 60 ps margin)
     - +50.6 ps with ideal clocks, 7 endpoints under the margin, worst ``g_sram[2]``'s address (``r28``: +0.8 ps
       without the margin)
   * - tile tree step
     - -108.5 ps, -2.70 ns over 227 endpoints after its repair (``r28``: -93.9 ps, -3.1 ns, 297); hold +15.6 ps at
       SS and +10.0 ps at FF with 3,793 hold buffers; bank clock pins at 553.0 to 569.0 ps with the banks'
       insertion
   * - tile global route (resistance-aware)
     - no overflow in 23.4 min; -46.2 ps, -0.67 ns (probe on its database, global-route estimate)

Timing at global route
~~~~~~~~~~~~~~~~~~~~~~

On ``r30``'s global-route database (probe, global-route estimate, ``test_mode`` free) 37 endpoints miss setup,
-46.2 ps at worst and -0.67 ns in all. Every path below -6 ps starts at ``u_bank0``'s ``msg_valid`` and ends at
a buffer SRAM's address (the arrival branch, which a quiet port takes in the cycle a message arrives). The
stored branch, which was the worst in ``r28``, is no longer among them after the placed repair's margin. At
each SRAM's pins, worst over each group:

.. list-table::
   :header-rows: 1

   * - SRAM
     - address
     - chip enable
     - write data
     - read data (from the SRAM)
   * - ``g_sram[0]``
     - -45.4
     - +12.3
     - +199.4
     - -1.3
   * - ``g_sram[1]``
     - -17.8
     - +33.8
     - +0.8
     - +59.4
   * - ``g_sram[2]``
     - -46.2
     - +7.8
     - +97.3
     - +140.5
   * - ``g_sram[3]``
     - -21.6
     - +34.3
     - -3.5
     - +121.7

On the tree database the same paths read down to -124.1 ps with the placement estimate. There the worst runs
from ``u_bank0``'s clock pin (474.9 ps) through the bank's ``msg_data`` (362.1 ps, at 30.9 fF of load) and its
clamp, 142.6 ps further at (197.6, 138.5) um, 175 um from the bank's pin at (125.4, 35.9) um. Timing-driven
placement draws the clamps of these widely used bank outputs toward the hub, so the bank's own output stage
drives the wire. ``u_bank1``'s clamps of the same bits stand 165 um from their pins.

Clamps at the bank pins (probe r30cl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After global placement every one of the 464 bank output clamps was moved just outside its bank's edge, level
with its pin (up to 335 um from where the placer had put it), and the placement went on with the flow's repair
(``r30``'s floorplan and pins, 2 threads). The placed repair ended at -106.4 ps with ideal clocks and 591
endpoints under its 60 ps margin, against +50.6 ps and 7 in ``r30``. The clamps' enable, one register in the
power sequencer (``u_power_seq.data_open_reg``), now had to reach the four bank edges: 257 ps to the clamp of
``u_bank0``'s ``msg_data``, which then drove 30.6 fF toward the hub. Moving the clamps alone trades the bank's
output wire for the enable's, so it was not taken and the probe was stopped before its tree step. The enable
would need a copy near each bank, which is a change of the power sequencer's RTL.

Hand-off views
--------------

Two changes to the abstract step landed beside ``r30`` (``41c274e``, ``1e18be9``). ``write_timing_model``
keeps each output's arrival without load but charges any load to the driving cell as if it sat on the driver's
pin, where behind a long port wire the driver sees little of it and the wire's own delay grows instead
(``mesh1_valid`` on ``r19a``'s tile at SS: the driver pin moved 0.8 ps from 0 to 5 fF and the wire 16.6 ps, the
model 9.7 ps). The routed views now measure arrivals at each output's driver pin and port with no load and with
the constraints' load, reading the parasitics again after each change of the loads, and build each table from
them. With views written again on ``r19a``'s routed databases the hand-off check passes at SS, TT and FF on both
levels (the tile missed by up to 10.3 ps before). The check times the same 5 fF that the tables are measured at,
so the arcs at other loads are extrapolations that no check reads. On the placement estimate the arrival
without load came 15 ps off the model's at the bank's ``bist_done``, so the placed views keep the model's slope,
and ``r30``'s placed bank views written with the new step are byte for byte those of the old one.

Detailed routing
----------------

With the pins clear of the straps the tile's detailed routing ended with no violation after nine iterations,
the first routing of the committed floorplan to end. It took 2 h 3 min at 14 threads, part of it beside a CI
rehearsal.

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
   * - ``r30``
     - 49,525
     - 16,078
     - 13,646
     - 1,063
     - 85
     - 7
     - 4
     - 4
     - 0
   * - ``r28``
     - 50,420
     - 16,581
     - 14,569
     - 1,141
     - 206
     - about 100 from iteration 7 to 24, 204 after 25, stopped
     -
     -
     -

The router's antenna check found no violation, and the final report extracted 954,203 wires. The routed
picture is ``doc/images/sf_tile_routed.png`` (``make images`` reduces the flow's final routing picture).

Timing of the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO step read the routed database with its extracted parasitics (the flow's libraries, ``test_mode`` free):
setup -103.5 ps at SS, -11.9 ns over 468 endpoints, and +137.7 ps at FF; hold +2.3 ps at SS and -5.0 ps at FF
on 2 endpoints. Routing made setup worse than the global-route estimate (-46.2 ps, 37 endpoints). ``make tile-eco`` (2 threads) took the worst from -103.5 ps to
-68.1 ps in its first ten sizing moves and then stopped with RSZ-0074 (a global-route tree that missed two pins
of net ``_21077_``), so it left no database. Its setup repair needs the same workaround as rebuffering on the
routed bank (no global-route trees), which has not been written.

The tile's sign-off run
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-tile SIGNOFF_RECORD=1`` ran on ``r30``'s routed tile at 14 threads, with the own checks
beside it. The run ended in 64 min with SIGNOFF FAIL: 21 items passed, crossings, routing, IR, DRC and LVS
failed (the last four only on their stale pending rows), and slack, clocks and electrical stayed open. The
own checks had not all ended when the work was landed.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - lock, placement, size, structure, design, grid, equiv, bench, coverage, rtl, macros, parasitics,
       corners, gatesim, power, mutants
     - pass
   * - routing
     - pass; only the stale pending row failed, and it is removed
   * - DRC (the deck on 269 of the die's 1,344 windows, the run's draw)
     - pass; only the stale pending row failed, and it is removed
   * - LVS (the GDS's metal and vias traced to the cells' pins; the kit has no LVS deck)
     - pass; only the stale pending row failed, and it is removed
   * - IR drop, static, at the bumps
     - pass: VDD 1.80%, VDD_SF 1.66%, VSS 1.44% against 2.0% (estimates, typical SRAM views); the stale pending
       row is removed
   * - crossings
     - 9 of 11: the pclk scan chain now ends on ``u_apb_regs.ctrl_bist_en``, which the synchroniser entry took,
       and the static entry named ``bist_fail_held``; with the entry renamed and moved first (``0e66ae0``),
       ``signoff run --only lock,crossings`` on the same tile passes 11 of 11
   * - slack
     - setup -259.3 ps at SS (471 endpoints, -12.56 ns), -163.2 ps at TT, -117.9 ps at FF; hold -5.0 ps at FF
       (2 endpoints)
   * - electrical
     - slew over 0.32 ns on 525 pins at SS, worst 0.758 ns at a clamp input of ``u_bank_port1``
   * - clocks
     - 19 of 21: the port registers keep within the skew limit at every corner; clock-pin slew at TT 69.9 ps
       against 60 ps on 36 of 11,011 pins, the store leaves of ``u_crossbar.g_bank[1]``
   * - exceptions, constrained, sdc
     - pass

The worst setup paths start at ``scan_in[8]`` and ``scan_in[6]`` (the chain starts, timed in the functional
mode against ``clk_core``), then come the output stages of mesh port 2 (-103.5 ps from its release registers)
and the buffer SRAMs' addresses. The slew misses lie on the bank outputs' long wires to their clamps.

The own checks that had ended: scan shift simulation (SCAN PASS, 9 chains), both four-state reset simulations,
the power cycle, the clamp trace, the SLVT share (tile 11.2%), utilization, channels and the clock skew check
(port registers of both levels within 32.5 ps of their mean, limit 44.4 ps) pass. The floorplan check misses
one item: 35 of the 257 link data pins lie beyond 70 um of the notch's corner, because the data lane now skips
the straps at its 0.240 um pitch and spans 78.7 um.

Still open
----------

* The link data lane's pitch: 0.192 um would bring it back within 70 um of the corner with the straps skipped.

* The bank outputs' clamps drawn into the hub: the address paths, the slews and the tree step's worst path
  share this cause. Moving the clamps needs the enable near each bank (``r30cl``).
* The scan inputs' paths in the functional mode, and the two hold misses at FF.
* ``make tile-eco`` on a routed tile: setup repair stops with RSZ-0074.
* The crossing entry of the pclk chain's end names the register that ``r30``'s stitch put last; a placement
  that ends the chain elsewhere needs the entry changed, since every name must match.
* The routed tile's views, the hand-off check and the other own checks of ``r30`` had not all ended when the
  work was landed, so the tile's verdict line was not written.
