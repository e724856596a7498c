Tile: clamps at the bank pins with an enable pair for each bank, make signoff r31
=================================================================================

In ``r30`` the clamps of the bank outputs stood up to 175 um from the bank's pins, so each bank's own output
stage drove the wire toward the hub. That caused the buffer SRAMs' address paths, the slew misses on 525 pins and
the tree step's worst paths. Moving the clamps alone (probe ``r30cl``) made their single shared enable the
worst path, since one register then had to reach all four bank edges. This record follows the fix, an enable
register pair for each bank with the clamps held at their pins, through ``r31``, a ``make signoff`` from a
clean clone of the project next to its checkout.

All timing figures are at SS with 5% OCV, 10% on the SRAMs (typical view only, so SRAM paths are estimates) and
the 25 ps setup uncertainty. Figures before extraction use the placement or global-route estimate and are
estimates.

Changes
-------

* RTL (``551af64``): the power sequencer keeps a ``status_open`` and a ``data_open`` register for each bank
  (``g_open[N]``), a kit flip-flop each so that synthesis keeps the copies, with the test-mode hold after each.
  All eight share their next state. The review of the change (design review rows 32 to 36) found the UPF, the
  clamp trace, the specification and the new false path's reason out of date, and the held clamps off the
  rows. Each is fixed (``c806911``, ``f4cc847``).
* Flow (``67a054f``, ``c806911``): before the first global placement each bank output clamp is put 2.3 um
  outside its bank, level with its pin, on the first sites of its row, and held there through both global
  placements (``clamp_place.tcl``). It is released for legalization after them.
* Pins (``67a054f``): the link data lane takes every fourth M5 track, so that with the straps skipped it spans
  less than 70 um from the notch's corner.
* Constraints (``67a054f``, ``c806911``): ``scan_in`` is false in ``func`` and ``banks_off``, where
  ``scan_en`` is 0 and every scan flop takes its functional input. The testbench now drives random values on
  ``scan_in`` in every functional run. Crossings lists ``scan_in`` into the banks' chains, whose scan muxes are
  inside the macro.
* Tree (``326da02``): a flip-flop more than 40 um from its leaf buffer gets a clock buffer of its own. On
  ``r30``'s placement this took the worst clock-pin slew at TT from 102.8 to 57.7 ps (tree estimate).

make signoff r31
----------------

``r31`` is a clean clone of ``67a054f`` next to the project, started with ``make signoff SIGNOFF_RECORD=1``.
``c806911`` (the clamps on row sites, the crossing entry) was pulled in before the tile's first global
placement, ``f4cc847`` (UPF, own checks, bench) during it, and ``326da02`` (the tree's leaf split) before the
tile's tree step, which waits for the routed bank's views. Nothing was restarted.

.. list-table::
   :header-rows: 1

   * - step
     - ``r31``
     - ``r30``
   * - bank
     - SIGNOFF PASS, 28 passed, own checks 2 of 2; setup +1.8 ps, hold +6.8 ps; 1 h 33 min after the start
     - the same figures
   * - tile placement
     - clamps of 456 bank outputs held at their pins, 4.55 um from their pin after legalization on average
       (the farthest, ``u_bank2``'s ``scan_out[0]``, 100.9 um, is one of the eight scan-out clamps that the stitch
       makes after the first placement); +51.3 ps with ideal clocks (probe, placement estimate), worst from
       ``g_open[1].u_data_open`` to ``g_sram[2]``'s address; the placed repair took 31 min against 12
     - clamps up to 175 um from their pins; +50.6 ps
   * - tile tree step
     - -76.8 ps before its repair and -28.9 ps, -0.84 ns over 99 endpoints after it; hold +10.4 ps at SS and
       +10.0 ps at FF with 3,727 hold buffers; 8 leaf splits, 766 leaf balance buffers; bank clock pins at 617.0
       to 621.9 ps with the banks' insertion, mean register arrival 580.2 ps
     - -108.5 ps, -2.70 ns over 227 endpoints; hold +15.6 and +10.0 ps with 3,793 buffers; 392 leaf balance
       buffers; bank clock pins at 553.0 to 569.0 ps, mean 521.0 ps
   * - tile global route
     - no overflow after 10 extra iterations, 31.4 min with pin access; 1.257 m of wire; -19.6 ps, -0.10 ns
       over 27 endpoints (probe, global-route estimate)
     - no overflow after 14 extra iterations, 23.4 min; 1.280 m; -46.2 ps, -0.67 ns over 37 endpoints

At global route the paths from the bank outputs are gone from the worst list. What is left is spread: the
``mesh3_ready`` input into port 3's select copies (-19.6 ps, the input delay counted from a reference pin, which
gets no reconvergence credit), the ingress entry clock gates' enables from ``read_pointer_q[8]`` (-15.7 ps), and
the buffer SRAMs' addresses from the store slots (-6.1 ps at worst, against -46.2 ps in ``r30``). The overflow
at iteration 10 lay on three edges at the buffer block's east corners (x 217.7 to 219.5 um), where the
specification's review row 31 expected it.

The tree grew by about 60 ps. The leaf split found no far group of store registers in this placement and split
off eight single flip-flops instead, but that is not what raised the insertion: the leaf rounds read only the
``clkbuf_leaf_*`` outputs, and a tree step with a split that adds no stage (probe ``r31s``, below) gave the same
778 leaf balance buffers, the same bank clock pins and a mean arrival of 580.3 ps. The latest leaves, which set
the balance target, are now ``clkbuf_leaf_111`` to ``114``. Leaves 113 and 114 carry the clock pins of the buffer
SRAMs ``g_sram[3]`` and ``g_sram[2]``, and their buffers see 205.0 and 155.6 ps of input slew at TT (tree
estimate), against 5 to 40 ps on ordinary leaves, so their parent net is slow and every other leaf is delayed
to them. Leaf 114 also drives the worst flip-flop clock pin, 69.8 ps at TT on ``u_power_seq.pwr_en_reg``, 20.4 um
from its buffer. That parent net has not been traced yet.

Detailed routing
~~~~~~~~~~~~~~~~

The tile's detailed routing ended with no violation after seven iterations, two fewer than ``r30``, in 2 h 31 min
at 14 threads. Part of it ran beside the CI rehearsal and two 4-thread tree and ECO probes, which slowed its first
iteration to about twice ``r30``'s. The router's antenna check found no violation. Its peak memory was 28.4 GB.
The routed picture in ``doc/images/sf_tile_routed.png`` is now ``r31``'s (reduced from the flow's final routing
picture, as ``make images`` does).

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
   * - ``r31``
     - 51,968
     - 17,758
     - 15,784
     - 1,251
     - 153
     - 7
     - 0
     -
     -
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

Timing of the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~

Read on the routed database with the flow's extracted parasitics for each corner (probe, flow SDC with
``test_mode`` free, the routed bank's views): setup -110.0 ps at SS, -14.4 ns over 563 endpoints; hold -6.6 ps
at FF on 3 endpoints, all from ``mesh0_ready`` and ``mesh1_ready`` into their ports' output state. Routing made
setup much worse than the global-route estimate (-19.6 ps over 27), as in ``r30`` (-46.2 to -103.5 ps). Every
one of the worst 25 paths runs from a port's release registers (``u_port.release_bank``, ``release_slot``) or a
buffer read return (``g_return[2].selected_q``) into that port's output stage entries, on all four ports, down to
-62.4 ps. In ``r30``'s sign-off the same kind of path showed its time in a BUFx2 with a fanout of 11 (176 ps) and
a 46.6 fF wire into the entry at 333 ps of slew, which sizing on the routed database can mend. ``make tile-eco``
(``r30e`` above) took ``r30``'s -103.5 ps to -40.2 ps by its own figures, but it has not yet been routed to its
end.

The tile's sign-off run had started when the work was landed: lock, placement, size, structure, design, grid and
crossings (12 of 12) had passed, and the final floorplan check passed with no miss. The run was stopped with it.
By the landing it had also passed bench, coverage, macros, rtl, parasitics, corners and gatesim (15 items in all), and two items were open:

* slack, 59 of 63 items: setup -110.0 ps at SS in ``func`` (563 of 23,551 endpoints, -14.62 ns), the same path as
  the probe, and in ``banks_off``; setup passes at TT and FF. Hold -0.8 ps at FF in ``func`` (2 endpoints) and
  -3.0 ps in ``shift`` (3), from ``mesh1_ready`` into ``u_crossbar.g_port[1].u_output.valid_q[1]``.
* electrical: slew over 0.32 ns on 629 pins at SS, 270 at TT and 247 at FF. The worst, 0.754 ns at
  ``place20769/A``, and 0.574 ns at the SE pin of port 2's entry clock gate, are no longer bank outputs, whose
  clamps now stand at their pins.

The clocks, power, IR, routing, DRC and LVS items had not ended, and the run was stopped when the work was landed.

Still open
----------

* Setup on the routed tile: the release and read-return paths into the output stages, which lose about 90 ps
  between global route and routing. The ECO is the next step, once its routing runs to its end.
* Hold at FF on the ``meshQ_ready`` inputs (-6.6 ps, probe), and the missing reconvergence credit of their input
  delay against a reference pin.
* The tile's clock insertion (617 to 622 ps at the bank pins): the leaves of ``g_sram[2]`` and ``g_sram[3]`` see up
  to 205 ps of input slew and set the balance target; the worst clock pin is 69.8 ps at TT (estimate).
* ``r31``'s sign-off items after crossings, and its own checks, did not run by the landing.


Clock-pin slew on the store leaves (probe ``r30t``)
---------------------------------------------------

``r30``'s 36 clock pins over the TT limit are the ``line_q`` and ``data_q`` registers of ``u_crossbar.g_bank[1]``'s
store slots. In each slot these eight flip-flops stand about 100 um from the slot's 96 ``hdr_q`` registers. A
slot's gated clock has 104 sinks, and the tree builder clusters sinks only on nets of more than 200, so the far
group hung off a last-level BUFx12f at (280.7, 103.3) um over 75 to 105 um of M6 and M7 (its log gives "Leaf
buffers 0" and an average sink wire of 77.39 um for the slot). Cluster size 10 with diameter 30, a buffer
distance of 30 um and a 40 ps maximum slew left those leaves as they were. The tree step now gives every group
of flip-flops more than 40 um from its leaf buffer a buffer of its own at the group's centre. The tree step on
``r30``'s placement (4 threads, 38 min) then gave:

.. list-table::
   :header-rows: 1

   * - figure (tree database, placement estimate)
     - ``r30``
     - ``r30t``
   * - worst clock-pin slew at TT
     - 102.8 ps
     - 57.7 ps
   * - pins over 60 ps, over 50 ps
     - 103, 120
     - 0, 1
   * - setup at SS
     - -108.4 ps, -2.69 ns
     - -108.3 ps, -2.65 ns
   * - hold at SS, hold buffers
     - +16.5 ps, 3,793
     - +16.5 ps, 4,144
   * - mean register arrival at SS
     - 521.0 ps
     - 521.2 ps

In ``r31``'s placement no far group of store registers was left, and the step split eight single flip-flops
instead. The split now adds no stage: each new buffer is driven from the leaf buffer's input net, and a group is
split only where the step's own estimate of a clock pin's slew at SS is above 50 ps (the routed TT slew of short
leaves in ``r30`` came out at most 10.0 ps above the estimate). On ``r31``'s placement this made 3 splits in
place of 8, with 778 leaf balance buffers (766), the bank clock pins within 0.1 ps of ``r31``'s and a mean
register arrival of 580.3 ps and setup at -25.2 ps over 92 endpoints (probe ``r31s``, tree step at 4 threads).
On ``r30``'s placement it made 22 splits in place of 31, with the same worst TT slew of 57.7 ps and the store's
line and data registers at 583 ps against 613 ps with the extra stage. This version (``162ced3``) has not been
in a flow run yet.

Timing ECO on ``r30``'s routed tile (probe ``r30e``)
----------------------------------------------------

``make tile-eco`` on ``r30`` had stopped with RSZ-0074 after ten moves. On a routed database ``repair_timing``
takes the detailed-routing parasitics, but it builds the tree of a net it rebuffers or unbuffers from that net's
global route. The incremental router holds routes only for the nets it routes itself, so a move on an untouched
net found none (``[WARNING GRT-0241] Net _21077_ does not have global route``, then ``[ERROR RSZ-0074] ... found
route to 1 pins, expected 3``). ``grt::have_routes`` now loads the guides that the database keeps as every net's
global route before the incremental session opens (``52bd753``), and rebuffering is back on. The tile's setup
repair works on the worst endpoint for 40 moves a phase, since a full pass there takes hours.

On a copy of ``r30``'s routed tile (4 threads) the repair then ran past the old stop: setup at SS from -103.5 to
-40.2 ps and hold at FF from -5.0 to +10.0 ps, by the repair's own figures (extracted parasitics on untouched nets,
estimates on changed ones), with 1,078 resizes (1,074 of them swaps to SLVT) and 74 hold buffers. Legalization
and the incremental global route took 14 min. Detailed routing then stopped twice with DRT-1231 on the SE pin of
an unchanged store register (``g_slot[5].hdr_q[58]``, then ``g_slot[8].hdr_q[3]`` of ``u_crossbar.g_bank[2]``).
Pin access had found access points for every pin. Each of the two nets keeps a wire from ``r30`` that ends on
the pin's M2 bar exactly on a line of the router's first-iteration work boxes, with the pin's access points on
the other side, so the box beyond the line sees the wire end but no access point. A scan of every kept wire
that ends on a pin at a routing-grid line away from the pin's access point finds 72 pins on 70 nets (42
flip-flop pins, 30 SRAM and bank pins), and the ECO now reroutes those nets too (``88db45f``). On the saved
database pin access then found every pin, and routing ran 19 min past the point of the old stop without DRT-1231
before it was stopped to leave memory for ``r31``'s routing (27 GB). No routed ECO database exists yet.

