Design review
=============

The plan of Utahite-SF was reviewed against the statement of work before design work started. Each fault was
shown by a concrete case worked through the plan, and the specification carries its fix. Rows 1 to 14 come from
the first review. Rows 15 to 19 come from a second reading of the corrected plan, rows 20 and 21 from the Murphi
models, rows 22 to 29 from the review of the tile's floorplan revision after run ``r19a``, and rows 30 and 31
from the review of the buffer SRAMs in two rows with a gap (run ``r26g``). Rows 32 to 36 come from the review
of the clamp enables that each bank got after run ``r30``, with its clamps held at its pins. The last column names the test or
run that must show each fix. Whether each passes is recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - 1
     - At power-on or unpark the bank clock gate waited for the bank to report itself initialized. Both the
       synchronous bank reset and the init walk run on that clock, so the bank could not start and no credit
       came back. The walk-done flag was also held at zero by its clamp.
     - high
     - The gate opens once ``sb_sf_pwrok`` is seen, and the reset is held with the clock running. The clamps
       are split in two groups. The status outputs open at reset release and the data outputs after the init
       walk.
     - ``park`` and ``reset_core`` runs, four-state power-cycle simulation
   * - 2
     - ``sb_park_ack`` rose as ``sb_sf_pwr_en`` fell, so a quick unpark took an old ``sb_sf_pwrok`` as good and
       released the clamps while the rail was collapsing. An unpark during the flush started the init walk, which
       erased sets not yet flushed while clusters still held their lines.
     - high
     - From ``CLAMP`` on a park runs to ``PARKED``, and ``sb_park_ack`` rises only after ``sb_sf_pwrok`` is
       seen low. A park can be withdrawn only in ``DRAIN`` or ``FLUSH``. An unpark starts only from
       ``PARKED`` and waits for ``sb_sf_pwrok`` and ``SETTLE_CYCLES``.
     - ``park`` run (withdrawn at each state), inclusion model
   * - 3
     - A single queue in front of each mesh port, filled from four bank streams that must each stay in order,
       makes a 4x4 switch that blocks at the head of line. It saturates near 0.66 messages a cycle a port,
       against the 0.75 of the peak, which limits the tile to about 0.87 responses a cycle.
     - high
     - Each bank has a store in the crossbar that each port reads in order but independently of the others, so
       a message waiting for one port holds up no other port.
     - ``workload`` run (``FIGURE rsp_per_kcycle`` at least 1000)
   * - 4
     - A fixed outline of 410 x 310 um was too small for the banks. Its left column needed 314 um of height,
       and its right column left a plain channel of more than 13 um.
     - high
     - The outline now follows from the bank size (W = 3 bw + 36, H = 2 bh + 36). The bank ports lie on one
       edge, and the APB channel is 6 um wide.
     - floorplan check script (outline, channel widths, utilization), tile placement in CI
   * - 5
     - With ``rst_core_n`` asserted alone, the link kept its credits and the tile returned a full pool after
       release. The link could then hold twice the pool and overflow the ingress FIFO under back-pressure.
     - medium
     - New output ``lnk_rx_ready``, low during reset and bring-up. The link drops its credits while it is
       low, and the pool is returned only once it has risen.
     - ``reset_core`` run (mid-traffic, access in the first cycle after release), ``reset_min`` run
   * - 6
     - In shift mode ``sb_sf_pwr_en`` followed the shifted data, so a scan load could switch VDD_SF off with
       the clamps open.
     - medium
     - In test mode, gates placed after the sequencer registers force ``sb_sf_pwr_en`` high and
       ``sb_park_ack`` low, keep both clamp groups open and release the bank resets.
     - scan shift simulation (these outputs checked constant), ``shift`` timing at sign-off
   * - 7
     - With all mesh ports stalled, an update had nowhere to put its messages and could not hold back its
       write without making the bypass stale. Either a message was lost or one line ended up in two ways. The
       flush could also finish while invalidations were still leaving the bank, after the clamps were on.
     - medium
     - A bank reads only with store places reserved for its messages, and a write is never delayed. The
       clamps go on only when all walks are done and the stores and crossbar are empty.
     - pipeline model, ``stall`` run
   * - 8
     - A write two cycles after the read fell in the read slot of the next lookup on a single-port SRAM, or
       else compare and update had to share one cycle.
     - medium
     - The stages are read at *t*, read register at *t*\ +1, compare at *t*\ +2 and update at *t*\ +3,
       where the update logic writes the SRAMs directly. A single bypass register is then sufficient.
     - pipeline model, ``one_bank`` run (``FIGURE bank_lookups_per_kcycle`` at least 500)
   * - 9
     - Two banks alone can carry one response a cycle, and each of their SRAMs then works in every cycle, at
       2.5 mW instead of the 1.25 mW assumed. The Liberty SRAM power adds to that, and a bank share of 0.8%
       left too little for the drop from the bumps.
     - medium
     - Each bank is analysed at full rate, with the ``one_bank`` run as its power run and the Liberty SRAM
       power counted. The 2.4% is split as 2.0% for the tile and 0.4% for the bank.
     - ``ir`` at sign-off on both levels
   * - 10
     - The mesh ports were to leave on the outer edges opposite the notch, which are two edges, yet all four
       sat on the bottom edge. Ports 2 and 3 would have needed 708 wires through a 12 um channel, more than its
       tracks.
     - medium
     - A 36 um hub arm between ``u_bank1`` and ``u_bank3`` takes ports 2 and 3 to the right edge and holds
       their output stages as tile logic.
     - floorplan check script (pin sides), tile routing at sign-off
   * - 11
     - An allocation leaves one sharer on its line, so a steady run of allocations never evicts a victim with
       two sharers. The stated peak was out of reach and the power activity too low.
     - low
     - Before measuring, the ``workload`` run fills all ways with lines held by two clusters. Its 2,000-cycle
       window allocates no more than twice in any set.
     - ``workload`` run, which reports the sharer count of its victims
   * - 12
     - Losing ``sb_sf_pwrok`` during traffic gives three or four cycles in which the bank outputs are unknown
       before the clamp register can react.
     - low
     - No fix for those cycles, which the synchronizer sets. The loss is fatal instead: both clamp groups go
       on at once, credits are withheld, ``STATUS.PWR_FATAL`` is set, and only ``rst_core_n`` recovers.
     - ``pwr_loss`` run
   * - 13
     - With the test enables of the clock gates held at 1 by case analysis, OpenSTA passed no clock edge, so
       the flow left shift paths into the banks unrepaired.
     - low
     - ``test_mode`` and ``scan_en`` stay unconstrained in the SDC of the flow. Only the sign-off modes fix
       their values.
     - ``shift`` timing at sign-off on both levels
   * - 14
     - Nine register stages and one read-slot wait made exactly ten cycles, with no margin.
     - low
     - The hash is computed in the cycle that loads the request register to the bank, so it has no stage of
       its own.
     - ``latency`` run (``FIGURE idle_latency_cycles`` at most 10)
   * - 15
     - A park withheld new credits, but the link could still spend the credits it held while the banks
       flushed. A response could then record a line after the walk had passed its set, leaving a grant that no
       bank records once the rail is off, or a header could reach an unpowered bank.
     - high
     - ``lnk_rx_ready`` falls at the first step of a park (``DRAIN``), so the link clears its credits. The
       sequencer waits ``LINK_STOP`` cycles for late transfers, and then for an empty tile, before the flush.
     - ``park`` run (link spending held credits), inclusion model
   * - 16
     - A reset of ``clk_core`` alone emptied the filter while clusters still held lines that it had recorded.
       A later eviction could not invalidate them.
     - high
     - After each ``rst_core_n`` the tile sends ``INV_ALL`` on all mesh ports before the first credit.
     - ``reset_core`` run, inclusion model
   * - 17
     - A reset with the rail up had no safe power sequence. A short drop of ``sb_sf_pwr_en`` with a regulator
       that lags could leave ``sb_sf_pwrok`` high from before, and the clamps would open onto a falling rail.
     - medium
     - The sequencer starts in ``OFF`` after ``rst_core_n`` and waits there until ``sb_sf_pwrok`` is seen
       low, so the rail is off before bring-up.
     - ``reset_core`` and ``reset_min`` runs with a lagging regulator, four-state power-cycle simulation
   * - 18
     - The read rule left no room for the messages of the new lookup itself. With all ports stalled and four
       places free, lookups A, B and C read at edges 0, 2 and 4. C found the places claimed by A and B, and one
       of its messages was lost.
     - high
     - A lookup reads only if two places remain after all earlier reservations, reserves two at its read and
       gives back the unused one at its update.
     - pipeline model, ``stall`` run
   * - 19
     - The VDD_SF analysis of the tile at workload power loads all banks at half rate, but two banks can be
       busy at full rate.
     - medium
     - The VDD_SF analysis of the tile loads every bank with its full-rate power.
     - ``ir`` at sign-off on the tile (not built yet, since IR analysis needs the routed database)

   * - 20
     - A park ran its flush walk to the end and was withdrawn before the clamps. New traffic allocated lines.
       A second park found the old ``flush_done`` still high and powered the banks off, so a cluster held a
       line that nothing recorded.
     - high
     - ``flush_done`` falls with ``flush_req``, and every rise of ``flush_req`` walks again from set 0.
     - inclusion model; bench run ``park``: a park withdrawn in ``FLUSH`` after its walks finished, new
       allocations, then a second park that must back-invalidate them
   * - 21
     - A park withdrawn in ``DRAIN`` within ``LINK_STOP`` cycles restarted the credit count while the link
       could still spend a credit that it held before ``lnk_rx_ready`` fell, so the link could hold more credits
       than the ingress FIFO has places.
     - medium
     - ``lnk_rx_ready`` rises only after ``LINK_STOP`` cycles have passed since it fell, also when a park is
       withdrawn.
     - inclusion model; bench run ``park``: five parks withdrawn in ``DRAIN`` within ``LINK_STOP`` while the
       link spends held credits
   * - 22
     - The revised floorplan with its 48 um arm rounded the tile's height up to whole rows. The data strip
       and the channel under ``u_bank0`` then shared 24.03 um, and the channel came out 12.048 um wide, which
       the channel check rejects.
     - medium
     - The height is rounded down, so the arm is 47.77 um and the two strips 11.99 and 11.90 um.
     - floorplan check on run ``r22`` (channels 11.90 to 12.00 um)
   * - 23
     - The header strip stays 12 um wide and took 436 of 481 usable tracks at its hub end in ``r19a`` (91%),
       against 340 planned wires. Part of the header lane still entered it.
     - medium
     - The whole header lane goes below ``u_bank2``'s lower edge, so only ``u_bank2``'s ports use the strip.
       The strip cannot widen unless a plain channel exceeds 12 um. What remains above 60% is listed.
     - global route of run ``r22``, header strip at its hub end
   * - 24
     - The buffer SRAM block against ``u_bank2`` is fed on M5 from below only, because the M6 straps are cut
       over the SRAMs. Its top SRAMs sit 48 to 95 um up the straps, about 5% of drop by hand estimate.
     - high
     - Every third M6 pair stays over the SRAMs and the block's top is placed level with the arm's floor, so
       the M5 straps meet M6 above and below it.
     - ``ir`` at sign-off on the revised tile
   * - 25
     - The review's database was built with the committed grid, not the grid then being revised, so the
       track shares over the banks and the block did not hold for the next run.
     - medium
     - The floorplan variants are judged with the committed grid. The revised grid was analysed on ``r19a``'s
       tree database and joins the flow in the first run after them.
     - runs ``r21a`` to ``r21c``, ``r20i`` and ``r22``
   * - 26
     - ``u_bank0`` falls under two VDD_SF bumps on the taller outline where the other banks have three, which
       raises its share of the bump current by half.
     - medium
     - The bump columns and rows are anchored so that every bank lies under at least three VDD_SF bumps.
     - ``scripts/bump_sources.tcl`` on the revised floorplan, ``ir`` on VDD_SF
   * - 27
     - The buffer SRAMs have pins along their whole 46.8 um edge, not only its lower half. With the block
       against ``u_bank2``, the top right SRAM's 512 data pins face the arm's entrance, and the top SRAMs' clock
       and enable pins sit 0.31 um under ``u_bank2``.
     - medium
     - The block is placed with its top level with the arm's floor (``TILE_BUFFER_PLACE`` ``low``), judged
       against the block at the top at global route.
     - runs ``r21a`` and ``r21b``, global route and pin access
   * - 28
     - Ten ``mesh3`` pins on M6 lay level with a VDD strap, because the pin script took the strap's centre
       for its lower edge.
     - low
     - The keep-out is moved down by half a strap.
     - floorplan of run ``r22``, global route at the arm's end
   * - 29
     - The specification still gave the 36 um arm, the 6 um channel and the SRAM pairs.
     - low
     - The outline, channel and grid tables are derived again for the revision.
     - the specification, section Floorplan
   * - 30
     - The floorplan check accepts MX or R180 for either SRAM of the buffer's lower row, and R0 or MY for
       either SRAM of the upper row. With the lower left SRAM turned R180 in place on ``r26g``'s placed
       database, its 521 signal pins lie at x 186.29 to 186.33 um against the back of the lower right SRAM,
       and the check passes that database as it passes the unchanged one.
     - low
     - The check expects one orientation at each of the four places (upper west R0, upper east MY, lower
       west MX, lower east R180), which puts each column's pins toward the hub beside it and each row's read
       data pins next to the gap. A planted fault with the lower left SRAM in R180 must fail it.
     - floorplan check and its planted faults ``buffer_unmirrored`` and ``buffer_turned``, on ``r26g``'s
       placed database
   * - 31
     - The specification places the read return's AND-OR selects in the gap between the rows. In ``r26g``'s
       tree database 453 of the 1,024 select outputs stand east of the block (87, 115, 125 and 126 for ports
       0 to 3), so the left column's read data crosses the whole block to reach them. Every overflowed edge
       in the congestion report after the tree step lies at the gap's two east corners (x 218.9 to 219.5 um),
       where those wires meet the right column's read data turning into the gap. The same paragraph also
       gives 523 signal pins, where the SRAM's abstract has 521 signal pins and two supply pins.
     - low
     - The specification states where the selects stand and the pin count. The selects are left to the
       placer for now, because the read paths keep their margin (worst +27.8 ps from the upper left SRAM to
       port 3, placement parasitics, estimate). If detailed routing leaves markers at the gap's east corners,
       a placement region holds the selects in the gap.
     - detailed routing of ``r26g`` at the gap's east corners, the specification, section Floorplan
   * - 32
     - The change gives each bank its own pair of clamp enable registers, so ``status_open`` and ``data_open``
       are now 4-bit vectors. The UPF still named one ``status_open`` and one ``data_open`` as the isolation
       signal of every bank. On run ``r31``'s synthesized netlist the UPF check reported 468 faults, among them
       each of the 464 clamps with an enable that is not its strategy's signal. The check's bad input then
       failed only because the good UPF failed as well.
     - high
     - One strategy for each bank and group, eight in all, each with its own bank's enable. The UPF check
       requires each signal to come from that bank's register and ``test_mode`` alone, and a bad input with
       one bank's clamps on another bank's enable must fail it.
     - ``make upf-check`` on the synthesized netlist and ``upf-final`` on the final one, with their bad inputs
   * - 33
     - The clamp trace looked for one net of each enable's name and for the single sequencer register, so on
       the same netlist it missed with "4 nets named status_open", although every clamp was correct.
     - medium
     - The trace follows each bank's clamps to that bank's enable bit and requires it to come from that
       bank's register pair and ``test_mode``. A planted fault with one bank's clamps on another bank's
       enable must fail it.
     - ``clamp-trace`` on the final netlist and its bad inputs
   * - 34
     - The specification still described one enable register for each clamp group.
     - low
     - The specification names the eight registers, their identical next state and the test-mode hold after
       each of them.
     - the specification, sections Domains and clamps and UPF
   * - 35
     - The reason of the new false path from ``scan_in`` in the functional modes said that the testbench
       drives random values on ``scan_in``, but the bench held it at zero.
     - low
     - The bench drives random values on ``scan_in`` in every functional run, so a scan input that leaked into
       the function would break its checks.
     - every functional bench run, and gate simulation of the final netlist
   * - 36
     - The clamps were held 1 um outside each bank, but the rows stop 2 um short of a bank. Sourced on
       ``r30``'s floorplan, the script held 456 clamps and none on a row, so the placer kept no row space for
       them and legalization had to push every clamp into row ends it had already filled.
     - low
     - Each clamp is held 2.3 um out, on the first sites of its row.
     - tile placement of run ``r31`` (clamp distance from its pin after legalization)

One risk had no failing case. Early estimates put the same-set bypass cycle at 890 to 930 ps with RVT cells at
SS, above the 888 ps period, and near 700 ps with LVT. LVT was made the default. In the placed bank of run ``r3_bank_q24``
(LVT only) the worst register-to-register path, in the compare stage, has +132 ps, and the bypass is not among
the worst paths. This is an estimate until routing.
