Tile clock tree and the first sign-off from a clean checkout
============================================================

``r13``: the tile's clock tree and routing
------------------------------------------

The placement of ``r13`` (``runs/r11_r13_tile_placement.rst``) went on through the clock tree at 12 threads with
the settings of commit db53213 (the run's tree step took them from a copy of the tree-step files; placement
itself is that of commit c339ad9).

Three trials of the tree step on the same placement decided the settings.

.. list-table::
   :header-rows: 1

   * - trial
     - branch means, SS
     - hold misses before repair, SS and FF
     - worst setup, worst hold
   * - tree as built
     - 5,626 to 5,764 ps (73 branches)
     - 932, 1,725
     - -160.8, -122.0 ps
   * - gated branches balanced (399 buffers)
     - 5,865 to 5,937 ps
     - 462, 978
     - -96.7, -132.5 ps

The arrivals are read through ``scan_clk``, which reaches every register through the same tree, so only
their differences count. The balance (``flow/common/branch_balance.tcl``) puts a chain of clock buffers in front
of each early gate and at the root of the ungated registers. The setup repair after that tree ran 430
iterations in 45 minutes, from -96.6 to -48.3 ps over 1,051 endpoints, without ending. To reach GDS in this
state, the tree step now repairs hold only and the global route step does not repair.

The hold repair added 4,875 buffers in 35 minutes and ended with every endpoint above its 10 ps margin. On the
tree step's database, with placement parasitics, the worst setup slack is -160.8 ps and the worst hold slack
-68.1 ps (TNS -61.7 ns), read by ``report_worst_slack`` with both corners loaded. The pclk tree got 32 buffers
at its root (mean arrival 628.7 ps against 619.1 ps for ``clk_core``).

Own checks on that database (``make clock-skew slvt-share utilization channels`` on the tree step's database of
the tile and ``r8_bank_routed`` of the bank):

- clock skew across levels: MISS. The registers at the tile's ports lie within 82.8 ps of their mean of
  702.1 ps, against 44.4 ps. Tile insertion runs from 619.3 to 760.1 ps, and the bank registers from 686.9 to
  769.1 ps.
- SLVT share: PASS, bank 0.0%, tile 9.2%, tile with banks 4.0%.
- utilization: PASS, bank 54.4%, tile 79.4% over the L with its banks.
- channels: PASS, widest 12.000 um, hub arm 36.156 um.

``r14_make_signoff``: ``make signoff`` from a clean checkout
------------------------------------------------------------

``make signoff SIGNOFF_RECORD=1 FLOW_CORES=7 SIGNOFF_CORES=7`` ran on a fresh clone of commit 0270572. Commit
c339ad9, which changes only the tile's flow and SDC, was pulled into the clone while the bank was in detailed
routing. The bank went from synthesis to GDS and views and passed:

::

  sf_bank: SIGNOFF PASS; own checks 2 of 2 passed
  SIGNOFF PASS sf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup +1.8 ps at SS, hold +6.8 ps at FF, 35.4 mW, IR drop 0.29%
(estimate, typical-only SRAM views), 21,170 cells, 54.5% utilization, DRC 0, clock skew 34.5 ps. The tile part
was stopped in its clock tree step, whose setup repair ran as in ``r13`` without ending, so ``make signoff`` has
no tile verdict yet.

A second full run of ``signoff run signoff/sf_bank.toml`` on the database of ``r8_bank_routed``, whose views the
tile of ``r13`` uses, also ended in SIGNOFF PASS (28 checks, commit 3c7601e).

Global routing of ``r13``
-------------------------

The global route step had passed 11 of its 30 congestion iterations after 25 minutes and was still running when
these records were written. A separate pass of the router on the tree step's database, without congestion
iterations (``global_route -congestion_iterations 0 -allow_congestion``), reads 82,851 overflowed edges at an
overall use of 40% of the derated tracks, so the overflow is local. Summed over 40 um squares, the worst are:

.. list-table::
   :header-rows: 1

   * - area (um)
     - overflow
     - place
   * - x 200 to 240, y 80 to 120
     - 6,850
     - the 20 um channel between the buffer SRAM pairs and the gap between the pairs, where their pins are
   * - x 400 to 440, y 120 to 160
     - 6,741
     - the end of the hub arm at the mesh port 2 and 3 pins, next to the box of the output stages
   * - x 280 to 320, y 80 to 160
     - 12,072
     - the 12 um channel between the hub and ``u_bank1`` and the arm's entrance
   * - x 160 to 240, y 40 to 120
     - 9,488
     - round the buffer SRAMs
   * - x 160 to 280, y 240 to 280
     - 5,256
     - over ``u_bank2``, where only M7 is free

The tile is therefore not routed in this state. The next changes are a wider channel between the buffer SRAM
pairs, the output stages' box kept clear of the pin edge with more room, and routing layer adjustments for the
channels, each to be judged at global route.
