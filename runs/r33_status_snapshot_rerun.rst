Tile: the APB status, BIST and reset mends through make signoff r33
====================================================================

The four faults of the APB registers and the power sequencer (status read bit by bit across the clock
crossing, BIST results after ``rst_core_n`` and at an unpark, OKAY answers while the APB port is in reset)
changed the tile's RTL after its freeze. ``r33`` is a ``make signoff`` from a clean clone of the project with the
mended RTL, next to its checkout. The bank's RTL did not change.

All timing figures are at SS with 5% OCV, 10% on the SRAMs (typical view only, so SRAM paths are estimates) and
the 25 ps setup uncertainty. Figures before extraction use the placement or global-route estimate and are
estimates.

Changes
-------

* RTL (``d37da8f``, ``a4c62b3``): ``STATUS``, ``BIST_FAIL`` and ``PERR_COUNT`` cross from ``clk_core`` as one
  snapshot under a toggle request and acknowledge. While the APB port is in reset every transfer ends with
  ``PSLVERR``, and status reads after the reset wait for the first snapshot. ``BIST_EN`` is taken at an unpark
  as the sequencer enters ``POWER_UP``, where ``BIST_DONE`` falls, and after ``rst_core_n`` as ``SETTLE`` ends.
* Configuration (``d37da8f``): the crossing entries name the snapshot handshake, the scan chain end entry takes
  every register of ``u_apb_regs`` toward ``scan_out``, and ``apb_pready`` is no longer a constant output.
* Testbench (``9b8d8be``, ``655119f``): checks of the four faults, each seen to fail on the RTL of
  ``5d32560``, and a unit testbench of ``sf_apb_regs`` (``make apb-regs-test``).

``r32``, a ``make signoff`` of ``d37da8f``, took ``BIST_EN`` as the sequencer left ``OFF``. Its bank sign-off
showed the cost in gate simulation from all ones: the ``bist`` and ``apb`` runs read ``STATUS`` 0xC6 with no
BIST asked for, because the core's bring-up starts three cycles after its reset and the first ``pclk`` edge of
``presetn``'s reset can come later, so the power-up value of ``CTRL.BIST_EN`` was taken. ``r32`` was stopped at
the tile's global route, and ``a4c62b3`` takes ``BIST_EN`` after ``rst_core_n`` only as ``SETTLE`` ends.

make signoff r33
----------------

``r33`` is a clean clone of ``a4c62b3``, started with ``make signoff SIGNOFF_RECORD=1``. The testbench commits
were pulled in before the tile's sign-off run. The bank's first sign-off run, before them, failed on the old
testbench's expectations alone, and a second one passed.

.. list-table::
   :header-rows: 1

   * - step
     - ``r33``
     - ``r31``
   * - bank
     - SIGNOFF PASS, 28 passed, own checks 2 of 2; setup +1.8 ps, hold +6.8 ps
     - the same figures
   * - tile placement
     - +42.4 ps with ideal clocks after the placed repair (its own figure, 60 ps margin), 9.5 min
     - +51.3 ps
   * - tile tree step
     - -42.2 ps, -0.95 ns over 77 endpoints after its repair, worst on ``g_sram[2]``'s address; hold +12.3 ps
       at SS and +10.0 ps at FF; mean ``clk_core`` arrival 515.3 ps
     - -28.9 ps, -0.84 ns over 99; bank clock pins at 617 to 622 ps
   * - tile global route
     - no overflow, 12.4 min
     - no overflow, 31.4 min
   * - tile detailed routing
     - 0 violations after eight iterations (50,909, 16,702, 14,632, 1,077, 116, 8, 3, 0), 45 min, 28.3 GB
     - 0 after seven, 2 h 31 min
   * - tile sign-off
     - 25 passed; failed: clocks (only its pending row, now removed), constrained (one path); open: slack,
       electrical
     - stopped after 17 items

In the tile's sign-off run routing, DRC, LVS, IR drop (VDD 1.65%, VDD_SF 1.66%, VSS 1.44% against 2.0%),
crossings (12 of 12 with the new entries), equivalence, the bench, gate simulation and the clock items pass.
Every clock item passes for the first time: port skew 23.1 ps at SS against 44.4 ps, and clock-pin slew at TT
52.1 ps against 60 ps.

These stay open::

    OPEN  slack  setup/func/SS: -0.12688 ns, u_crossbar.g_port[3].u_port.release_slot[9] to
                 u_crossbar.g_port[3].u_output.g_entry[0].entry_q[291]; 421 of 23601 endpoints miss, by 10.36 ns
                 hold/func/FF: -0.000728 ns, u_ingress.hdr_q[13] to u_ingress.g_entry[4].entry_q[76]/SI
                 hold/banks_off/FF: -0.006359 ns, scan_in[8] to u_apb_regs.clear_pending/SI
    OPEN  electrical  slew/func/SS: 637 pins over; worst place21241/A 0.7147 ns (at most 0.32)
    FAIL  constrained  crossings/func: clk_core to pclk: no bound on the paths to u_apb_regs.clear_pending/SI

The setup misses are the release paths into the ports' output stages, as in ``r31``. ``constrained`` names the
``pclk`` chain's first flip-flop: ``func.sdc`` referred ``scan_in[8]`` to ``clk_core`` and made it false, so the
path to that flop's scan input became a crossing without a bound. ``func.sdc`` now refers ``scan_in[8]`` to
``pclk``, as ``banks_off.sdc`` does, before the false path. In ``banks_off`` the same pin misses hold by
6.4 ps at the flop's scan input, because the flow timed ``scan_in`` against ``scan_clk`` alone. The flow's
SDC now also refers ``scan_in[8]`` to ``pclk``, so that the next run's hold repair sees it.

Own checks
----------

Scan shift (SCAN PASS, 9 chains), both four-state reset simulations, the power cycle, SLVT share (tile 11.3%),
utilization, channels and clock skew (port registers within 24.7 ps of their mean, 533.6 ps) pass. Flat timing
fails on the design's own misses (func setup -126.9 ps at SS, banks_off hold -6.4 ps at FF). The clamp trace and
the final UPF check missed three enable nets each, whose logic back to their register lay deeper than six gates
because the checks counted repair buffers. Both now pass buffers and inverters (``0dd5142``, ``665831a``), find
no fault on ``r33``'s final netlist, and still catch their planted faults.

Timing ECO r33e
---------------

``make tile-eco`` ran on ``r33``'s routed database beside its sign-off run, with 4 threads and
``TILE_ECO_SETUP_ARGS='-max_iterations 100 -repair_tns 0 -skip_last_gasp'``, using the script of ``859d34e``
(slew and capacitance repair ahead of the timing repair). Its own report, with the flow's extraction read for
each corner::

    Before, slow: setup worst slack -126.9 ps, TNS -10293.7 ps; hold worst slack 4.1 ps, TNS 0.0 ps
    Before, fast: setup worst slack 82.0 ps, TNS 0.0 ps; hold worst slack -0.7 ps, TNS -0.9 ps
    Before: 411 setup and 2 hold violating endpoints
    Before: 648 slew and 0 capacitance violations
    Cells: 325 added, 926 resized, 0 moved, 0 removed
    Pins on a cut of a kept wire: 75
    Nets rerouted: 2737

``repair_design`` inserted 217 buffers on 195 nets. The setup repair then ran from -114.1 ps to -20.0 ps (its
own figure) with 955 cells resized, and the hold repair added 107 buffers for 98 endpoints below its 10 ps
margin. The incremental detailed routing rerouted far more than the 2,737 nets that it was given, but ended with
no violation after eight iterations (30,519, 4,362, 2,669, 244, 7, 1, 1, 0), the first ECO of the tile routed to
its end. The ECO took 1 h 36 min, and its final report and GDS 5 min more::

    After, slow: setup worst slack -56.9 ps, TNS -1661.6 ps; hold worst slack 20.2 ps, TNS 0.0 ps
    After, fast: setup worst slack 98.9 ps, TNS 0.0 ps; hold worst slack 7.6 ps, TNS 0.0 ps
    After: 96 setup and 0 hold violating endpoints
    After: 109 slew and 0 capacitance violations
    Detailed route: 0 violations, every net routed

The sign-off run on the ECO's database (``signoff run signoff/sf_tile.toml -j 14 -D
results=build/flow/sf_tile/eco/results``, configuration of ``faed125``)::

    OPEN  slack  setup/func/SS: -0.056886 ns, u_crossbar.g_port[3].u_port.release_slot[5] to
                 u_crossbar.g_port[3].u_output.g_entry[0].entry_q[307]; 103 of 23601 endpoints miss, by 1.709 ns
                 hold/banks_off/FF: -0.006353 ns, scan_in[8] to u_apb_regs.clear_pending/SI
    OPEN  electrical  slew/func/SS: 107 pins over; worst u_bank_port1.req_hdr[83]/D 0.4628 ns (at most 0.32)

Routing, DRC, LVS, crossings, the bench, the final netlist's gate simulation, clocks (21 of 21) and
constrained (26 of 26, with ``9c69c57``'s ``func.sdc``) pass, and hold passes in ``func`` and ``shift``. Size,
equivalence and the synthesized netlist's gate simulation could not run, because the ECO's folder holds no
``1_2_yosys.v``. ``levels`` failed (no run of the bank's own had judged the GDS as the check reads it), so the
bank's power was not counted: the run's 52.6 mW and its VDD_SF drop of 0.0004% are not figures of the tile.
The scan shift simulation of the ECO's netlist passes (SCAN PASS, 9 chains), and so do the clamp trace and the
UPF check.

.. list-table::
   :header-rows: 1

   * - at SS
     - ``r33``
     - ``r33e``
   * - setup
     - -126.9 ps, 421 endpoints, -10.36 ns
     - -56.9 ps, 103 endpoints, -1.71 ns
   * - hold (worst mode)
     - -6.4 ps (``banks_off``), -0.7 ps in ``func``
     - -6.4 ps (``banks_off``), ``func`` passes
   * - slew over 0.32 ns
     - 637 pins, worst 0.715 ns
     - 107 pins, worst 0.463 ns

What remains is the same release paths, 57 ps short, and the bank request registers' slew, which a second ECO
round or more setup moves may take up. The ECO is not yet part of ``make signoff``: with
``TILE_ROUTED=tile-eco-take`` the ECO's database replaces the flow's in ``results/`` before the views and
sign-off, and ``levels``, size and equivalence then read it in place. That path has not been run.
