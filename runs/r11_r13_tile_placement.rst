Tile placement with scan, the select copies and the arm's output stages
========================================================================

Three placement runs of the tile with scan, each from synthesis on the routed bank's views of
``r8_bank_routed``, at 8 threads (``r11``, ``r12``) and 5 threads (``r13``).

``r11``: commit 909f969
-----------------------

Detailed placement stopped on one wire buffer of the resize step (DPL-0036). The buffer stood over a bank,
and the legalizer searches only about 27 um round a cell, less than half a bank's side. Since commit 9efe3d2,
``flow/common/off_blocks.tcl`` moves each cell over a block, an SRAM or a hard blockage to the nearest edge
before every legalization. ``r12`` moved 277 cells that way and ``r13`` 527.

``r12``: commit 0270572
-----------------------

The scan stitch now keeps each of the 68 gated branches of ``clk_core`` in one run of its chain. Placement
ended at -169.4 ps over 54 endpoints, all of them mesh port 2 outputs. The worst path ran from a select copy
in the hub through the output mux, which the placer had left below the buffer SRAMs, to a pin at the far end
of the hub arm, 270 um away::

  u_crossbar.g_port[2].u_output.g_select[3].u_select.u_reg/QN   57.8
  three buffers, NOR2x1, AO21x2 at (167, 25) um                194.6
  place19459 at (284, 12) um                                    104.4
  place8583 at (411, 153) um, the wire across u_bank1's corner  234.9
  mesh2_data[96]                                       arrival  592.4, required 423.0, slack -169.4

Of the 725 cells of each of the two far output stages, 500 stood in the arm and 225 elsewhere.

The clock tree of ``r12`` showed a second fault. The placement's SDC, which the tree step reads back, kept
the -180 ps ideal latency that models the banks' insertion before the tree, so the banks were timed 180 ps
early against the propagated tree: 10,918 hold misses at SS before repair, -450.4 ps of setup at the bank
inputs and -536.7 ps of hold. Commit c339ad9 unsets the latency once the tree is built. The tree step run
again with the corrected SDC began its repair at 1,549 setup misses (worst -178.0 ps, at the same mesh port 2
output), and was stopped there once ``r13`` had placed better. Among the hold misses before repair, scan hops
fell from 4,439 at SS and 6,615 at FF, on a tree of the ``r9`` placement, to 49 and 494 on the first tree of
``r12``, which was read with the stale latency, so the comparison is rough.

``r13``: commit c339ad9
-----------------------

``flow/sf_tile/place_arm.tcl`` moves the registers and clock gates of the mesh port 2 and 3 output stages,
with the logic between them and their pins, 4,867 cells, into a 64 x 32 um box at the end of the arm after
global placement, keeping their order. A fence with the same members was tried first and made global
placement diverge (GPL-0307), because the placer counts the notch's blockage into the fence's fixed area.

After the setup repair of detailed placement, setup is -12.5 ps over 25 endpoints (TNS -115.9 ps), within
the -44 ps allowed at placement. The worst paths now run from the ``mesh3_ready`` input, with its 440 ps
budget, into the select copies::

  mesh3_ready (in)                        464.7
  AND2x4, XOR2x2, NOR2x1, OA21x2          709.8
  two buffers                             796.2
  u_crossbar.g_port[3].u_output.g_select[4].u_select.u_reg/D   832.5, required 819.9, slack -12.5

.. list-table::
   :header-rows: 1

   * - figure
     - ``r12``
     - ``r13``
   * - setup WNS after placement, SS
     - -169.4 ps
     - -12.5 ps
   * - setup TNS, violating endpoints
     - -2,026.2 ps, 54
     - -115.9 ps, 25
   * - worst hold before the tree
     - -17.3 ps
     - -17.4 ps
   * - cells, taps aside
     - 56,417
     - 57,029
   * - SLVT share
     - 11.1%
     - 9.9%
   * - utilization of the core outside the notch
     - 78.8%
     - 79.0%

The slacks are placement estimates with ideal clocks, the banks' insertion modelled as -180 ps of latency on
their clock pins.
