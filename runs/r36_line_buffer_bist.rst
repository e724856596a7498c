Tile: the line buffer's BIST at every bring-up, through make signoff r36
========================================================================

At an unpark with ``CTRL.BIST_EN`` set, the four line buffer SRAMs were not tested again: the line buffer's
BIST engine kept its done output and fail bits until the core reset, so the sequencer found it done and
``BIST_FAIL[3:0]`` kept the result of the first BIST after ``rst_core_n``. The mend changed the tile's RTL
after its freeze, and ``r36`` is a ``make signoff`` from a clean clone of the project with it.

All timing figures are at SS with 5% OCV, 10% on the SRAMs (typical view only, so SRAM paths are estimates) and
the 25 ps setup uncertainty. Figures before extraction use the placement or global-route estimate and are
estimates.

Changes
-------

* RTL (``52b1828``): the line buffer resets its BIST engine for one cycle at each rising edge of
  ``bist_start`` (``sf_line_buffer``), and the engine starts in the next cycle. ``sf_mem_bist`` and the bank
  are unchanged; the banks' engines are reset with their bank at every bring-up.
* Testbench (``ddcf60a``): the ``bist`` run parks and unparks twice with ``BIST_EN`` set, the first time with a
  bank SRAM bit stuck at 0, the second with a line buffer SRAM bit stuck at 0. On the RTL of ``0a57cca`` it
  fails with ``STATUS`` 0xC6 where 0x40 is expected (the line buffer's bit missing from ``BIST_FAIL``); on the
  mended RTL the tile's 17 runs pass.
* Flow (``35adec8``): ``off_blocks.tcl`` moves a cell outside the core to the nearest point inside it before
  each legalization.
* ECO make logic (``ddcf60a``, ``e191000``): ``tile-eco-take`` runs the ECO again when a stamp of its inputs
  differs, not by file dates, with a test in CI (``make eco-take-test``).

Runs that stopped
-----------------

``r34``, a ``make signoff`` of ``ddcf60a``, carried the first form of the mend, inside ``sf_mem_bist``: each
rising edge of ``start`` began a new test and cleared done and the fail bits. ``sf_mem_bist`` is shared with the
bank, so the bank was implemented again.

* Bank: SIGNOFF FAIL. Scan chain 0 ended on ``u_queue.head_select[11]``, far from ``scan_out[0]``, and missed
  that port's budget in ``func`` at SS by 59.4 ps. VSS drop read 0.419% against 0.4% (2.94 mV at
  ``clkbuf_3_2_0_clk_core``, at the end of an 8 um channel between two SRAMs). Every other item passed.
* Tile: the tree step stopped with DPL-0036. The tree builder put a ``clk_core`` leaf buffer and its dummy
  load at (212.8, 318.85) um, above the top row and over bank 2, and the legalizer found no site within its
  reach.

``r35`` (``35adec8``) ended the bank's chains near their outputs, brought the SRAM grid's rail vias to 1 um
from the SRAMs, and moved cells outside the core into it before each legalization. The tile's tree step then
legalized (12 and 21 cells moved in). The bank failed again: VSS drop 0.439% (3.07 mV at
``clkbuf_2_2_0_clk_core``, in the same channel) and slew on 15 pins at SS (worst 0.346 ns at
``place2680/A``); the scan output budget passed. ``r35`` was stopped in the tile's tree step.

The banks' engines never had the fault, since each bring-up resets them. ``52b1828`` moves the mend into the
line buffer and restores ``sf_mem_bist``, the bank's scan end and its SRAM grid halo, so that the bank's RTL and
flow settings are those of its ``r33`` sign-off.

make signoff r36
----------------

``r36`` is a clean clone of ``52b1828``, started with ``make signoff SIGNOFF_RECORD=1``, the flow at 8 threads and
the tile's detailed routing and later steps at 14.

.. list-table::
   :header-rows: 1

   * - step
     - ``r36``
     - ``r33``
   * - bank
     - SIGNOFF PASS, 28 passed, own checks 2 of 2; setup +18.8 ps, hold +7.4 ps, VDD_SF drop 0.29%
     - SIGNOFF PASS; setup +1.8 ps, hold +6.8 ps
   * - tile placement
     - +43.6 ps with ideal clocks after the placed repair (its own figure, 60 ps margin)
     - +42.4 ps
   * - tile tree step
     - -21.8 ps, -0.32 ns over 40 endpoints after its repair, worst on a line buffer SRAM input; hold +11.5 ps
       at SS and +10.0 ps at FF; mean ``clk_core`` arrival 483.8 ps; 3 and 14 cells moved into the core or off
       blocks before legalizing
     - -42.2 ps, -0.95 ns over 77; mean arrival 515.3 ps
   * - tile global route
     - no overflow, 13.5 min
     - no overflow, 12.4 min
   * - tile detailed routing
     - 0 violations after nine iterations (48,912, 15,308, 13,984, 965, 79, 15, 11, 11, 0), 1 h 8 min, 28.6 GB
     - 0 after eight, 45 min
   * - tile sign-off
     - SIGNOFF OPEN, 27 passed, open: slack, electrical. Setup -74.9 ps at SS over 430 endpoints (-8.98 ns),
       ``g_port[2].u_port.release_slot[7]`` to ``g_port[2].u_output.g_entry[1].entry_q[294]`` the worst; TT
       +64.6 ps, FF +109.3 ps. Hold -8.7 ps at SS, -5.5 ps at TT, -5.9 ps at FF on ``perr_total[7]`` to
       ``u_bank_port0.req_hdr[11]/SI``, and -6.3 ps at FF in ``shift`` over 7 endpoints. Slew over 0.32 ns on 821
       pins at SS (worst 0.549 ns). IR drop VDD 1.72%, VDD_SF 1.66%, VSS 1.44%. Port skew 42.0 ps, clock-pin
       slew 48.0 ps at TT. Power 195.9 mW in the workload window (estimate).
     - 25 passed; setup -126.9 ps (421 endpoints), hold -6.4 ps at FF (``scan_in[8]``), 637 slew pins

The release paths
-----------------

The worst path of ``r33``'s sign-off run (``g_port[3].u_port.release_slot[9]`` to
``g_port[3].u_output.g_entry[0].entry_q[291]``, -126.9 ps) was read again in two ways: in that run's routed
report, and in ``r33``'s tree-step database (``4_cts.odb``) timed in OpenROAD with the flow's placement
estimate and the clock wires on M5, as the tree step times them.

* The clocks: both put the launch register's clock at about 555 to 560 ps (late) and the capture register's at
  467 to 470 ps (early). The two clocks part at the root buffer's output, 112 ps in, so the 5% OCV derates
  about 450 ps of separate clock path on each side. The branch balance, which reads late arrivals, had put
  both branches within its window. The clock side of the miss was thus already in the tree step's estimate.
* The data part grew from 739 ps in the estimate to 870 ps routed. Most of it is on two wires from the
  port's release logic in the hub to the output stage: the stage of a BUFx2 that drives 12 mux inputs, its
  input wire included, 84 ps in the estimate against 164 ps routed, and the last buffer with its wire to the
  entry register's D pin, 129 ps against 174 ps.

``r33``'s tree step read -42.2 ps on these paths and its sign-off run -126.9 ps; ``r36`` reads -21.8 ps and
-74.9 ps. The estimate misses the routed wires of these long nets, so the tree step's repair stops short.

The routed pictures in ``doc/images`` (``sf_tile_routed.png``, ``sf_bank_routed.png``) are ``r36``'s, reduced
from the flow's final routing pictures by the two routed lines of ``make images``; the target itself stopped on
the placed tile picture, which a ``make signoff`` does not make.

Own checks on ``r36``'s final databases: the final floorplan check, scan shift (SCAN PASS, 9 chains), both
four-state reset simulations, the power cycle, the clamp trace (464 bank output bits), SLVT share (tile 10.8%),
utilization (bank 54.5%), channels, clock skew (port registers of both levels within 24.7 ps of their mean,
501.3 ps) and the final UPF check pass. Flat timing fails on the design's misses: func setup -74.9 ps and hold
-11.1 ps at SS, hold -6.3 ps at FF; ``banks_off`` hold -8.7 ps at SS and -5.9 ps at FF; ``shift`` hold +1.1 ps
at SS and -2.9 ps at FF.

The hand-off check and the hand-off IR drop did not finish. The hand-off step runs ``bank-abstract``, which
writes the placed bank's views again, and the flow's placement step of the tile, which follows file dates, then
synthesized and placed the tile a second time (``tile-final`` takes ``3_place.odb`` as old, so the routed tile
stays as it is). ``r36`` was stopped there, in the tile's second global placement, for the landing. ``make
signoff`` therefore wrote no verdict line for the tile, and ``runs/signoff.csv`` holds the figures of the two
sign-off runs.
