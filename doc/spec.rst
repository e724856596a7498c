Utahite-SF specification
========================

Utahite-SF is a four-bank snoop filter with a response distributor, built for one coherent-link gateway tile. The
die carries four such tiles, one for each socket link. Responses from the remote socket enter on the link port.
Their data is held in a line buffer while the header is looked up in one of four filter banks, and a crossbar then
sends each response, together with any back-invalidation that its lookup causes, to one of four mesh ports. The
design is built in ASAP7 for ``clk_core`` at 1.125 GHz (0.888 ns) at the SS corner (0.63 V, 100 C). It is planned at
about 117,000 placed cells, with 20 SRAM macros.

The ports, registers, message formats, ordering rules and sequencer states are defined in the interface
specification (Utahite-SF interface). This document explains how the design meets them and derives its sizes and
margins.
Figures that depend on the SRAM abstracts or on their typical-only timing and power models are marked as
estimates.

Function
--------

The filter is inclusive. Each line homed on the remote socket that one of the 32 local two-core clusters holds
has an entry in a bank, with a sharer vector of one bit a cluster. Each response records its requester as a
sharer of its line. When the set of a new line is full, a way is evicted, and its sharers receive a
back-invalidation (``BINV``), sent once to each mesh quadrant that holds one of them. A response goes to the mesh
port of the quadrant of its requester, and a data response carries its line from the buffer as two beats.

The banks are on VDD_SF, which the package regulator switches off while the link is parked. Before that, the
banks are flushed, so the clusters drop all the lines that the filter records. The rest of the tile stays on
VDD, keeps its state and stops returning credits. APB holds configuration, memory BIST control and status.

As an example, a data response from cluster 13 for line address ``0x12_3456_789A`` is hashed to bank 1, set
``0x26``, tag ``0x48D_159E``. If that set is full and way 3 is the victim, holding a line of clusters 2 and 20,
then the response goes to mesh port 1 and a ``BINV`` follows it to ports 0 and 2. The section on the bank
pipeline follows this lookup cycle by cycle.

Levels and units
----------------

The design has two levels. The bank is hardened once and placed four times, with no parameter override.

===========  ===========================  ======  ================  ====================================
level        module and instances         count   planned cells     supply
===========  ===========================  ======  ================  ====================================
tile (top)   ``sf_tile``                  1       17,000            VDD, always on
bank         ``sf_bank``, ``u_bank0..3``  4       25,000 each       VDD_SF, switched outside the die
===========  ===========================  ======  ================  ====================================

The tile figure counts its logic outside the banks.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 48

   * - unit
     - instances
     - level
     - function
   * - ingress
     - ``u_ingress``
     - tile
     - input registers, bank hash, link credits, line allocation, header FIFO of ``INGRESS_DEPTH`` (16)
   * - line buffer
     - ``u_line_buffer``
     - tile
     - 128 lines of two 256-bit beats in four ``fakeram7_64x256``, one write and up to three reads a cycle,
       buffer BIST
   * - bank port
     - ``u_bank_port0..3``
     - tile
     - request register and request credits for one bank, clamps on the outputs of that bank
   * - crossbar
     - ``u_crossbar``
     - tile
     - a message store for each bank, multicast by quadrant, round-robin arbitration for each mesh port,
       buffer reads, mesh output registers
   * - APB registers
     - ``u_apb_regs``
     - tile
     - registers on ``pclk`` and their crossings to ``clk_core``
   * - power sequencer
     - ``u_power_seq``
     - tile
     - rail request, bank clock gates, clamp enables (a register pair for each bank), bank resets, flush
       requests, ``INV_ALL``
   * - clocks and resets
     - ``u_clock_mux_core``, ``u_clock_mux_pclk``, ``u_reset_sync_core``, ``u_reset_sync_apb``,
       ``u_bank_gate0..3``
     - tile
     - test clock selection, reset synchronizers, bank clock gates
   * - bank queue
     - ``u_queue``
     - bank
     - ``QUEUE_DEPTH`` entries of header, line index and data flag
   * - bank pipeline
     - ``u_pipe``, ``u_tag0``, ``u_tag1``, ``u_sharer0``, ``u_sharer1``
     - bank
     - read, compare, update and write of one set on four ``fakeram_256x128``
   * - walker
     - ``u_walker``
     - bank
     - init walk (clear all sets) and flush walk (invalidate all valid ways)
   * - bank BIST
     - ``u_bist``
     - bank
     - memory BIST of the four bank SRAMs

A set is one word in each of the four bank SRAMs. ``u_tag0`` holds the 32-bit tag entries of ways 0 to 3 and
``u_tag1`` those of ways 4 to 7. ``u_sharer0`` and ``u_sharer1`` hold the 32-bit sharer vectors of the same
ways. A lookup therefore reads and writes 512 bits. Each SRAM has 256 words of 128 bits.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==============  ============================  ========  ==============================================================
clock           enters through                period    registers it drives
==============  ============================  ========  ==============================================================
``clk_core``    ``u_clock_mux_core``          0.888 ns  ingress, line buffer and its SRAMs, bank ports, crossbar, power
                                                        sequencer, ``clk_core`` side of the APB crossings, and each
                                                        bank register and SRAM through ``u_bank_gate0..3``
``pclk``        ``u_clock_mux_pclk``          10 ns     APB registers and the ``pclk`` side of their crossings
``scan_clk``    both muxes, in test mode      10 ns     all registers of both trees, banks included, while shifting
==============  ============================  ========  ==============================================================

``pclk`` and ``scan_clk`` are asynchronous to ``clk_core``. Signals cross in three ways:

* ``sb_park_req`` and ``sb_sf_pwrok`` pass two-stage synchronizers into the power sequencer.
* ``CTRL`` and ``CLEAR`` reach ``clk_core`` as idempotent commands, so a reset of either side leaves a command
  done once or not at all.
* ``STATUS``, ``PERR_COUNT`` and ``BIST_FAIL`` reach ``pclk`` together as one snapshot, which ``clk_core``
  takes on a request from ``pclk`` and returns with an acknowledge. A read therefore shows all their fields from
  one ``clk_core`` cycle.

The clock pins are placed at the middle of the bottom edge, under the hub. The clock of each bank passes a clock
gate in the tile. The gate opens in ``CLOCK_ON``, before the bank reset is released, and stays open through
initialization, normal operation and the flush. It closes only at the end of ``CLAMP``, after the reset has been
held with the clock running and both clamp groups are enabled. In test mode it is forced open.

Resets
~~~~~~

===============  =======================  ==================================================================
reset            minimum length           effect
===============  =======================  ==================================================================
``rst_core_n``   4 ``clk_core`` cycles    Resets all ``clk_core`` registers of the tile but the status
                                          snapshot, which goes on through the reset. The sequencer
                                          restarts in ``OFF``, and the banks go through a power cycle and
                                          ``INV_ALL``. The APB registers keep their values.
``presetn``      4 ``pclk`` cycles        Resets all ``pclk`` registers and returns ``CTRL`` to zero.
                                          Traffic goes on.
bank ``rst_n``   ``BANK_RESET_CYCLES``    Resets all bank registers. The sequencer drives it with the bank
                 (8), clock running       clock running, and the init walk follows.
===============  =======================  ==================================================================

``rst_core_n`` and ``presetn`` are asserted asynchronously and released through two-stage synchronizers. The
registers behind the synchronizers use synchronous reset, so their clock must run while the reset is asserted. A
port is dead for the length of its reset and two more cycles of its clock.

A reset of ``clk_core`` alone drops ``lnk_rx_ready`` and the ``meshQ_valid`` outputs. The link then clears its
credit count. Transfers from the link during the reset are dropped, including any within ``LINK_STOP`` cycles of the
fall of ``lnk_rx_ready``, since a port takes no transfer while its logic is held in reset. Responses held
in the tile are lost. The APB port keeps working, and ``STATUS`` follows the sequencer from ``OFF``. Because the
banks are emptied, ``INV_ALL`` is sent on all four ports before the first credit, so the clusters drop the lines
that the filter no longer records.

A reset of ``pclk`` alone clears ``CTRL`` and the ``pclk`` side of the crossings. Link and mesh traffic go on, and
the first status reads after the reset wait for a new snapshot.

Modes
~~~~~

=============  ====  ====  ==============================================================
mode           tile  bank  case analysis
=============  ====  ====  ==============================================================
``func``       yes   yes   ``test_mode`` = 0, ``scan_en`` = 0
``banks_off``  yes   no    as ``func``, with both clamp groups enabled and bank clocks gated
``shift``      yes   yes   ``test_mode`` = 1, ``scan_en`` = 1
=============  ====  ====  ==============================================================

These values are set only by the sign-off timing modes. The flow leaves ``test_mode`` and ``scan_en`` free, so
that the repair steps see the shift paths through the bank clock gates.

Bank pipeline
-------------

Stages
~~~~~~

The table follows one response through the tile with no contention. Edge 1 is the ``clk_core`` edge that samples
``lnk_hdr_valid``. Within the bank, *t* is the edge of the SRAM read. A bank reads on its even edges and writes
on its odd edges, counted from the release of its reset, so a lookup may wait one cycle for a read slot before
edge 4. All later edges then move by one.

=====  =====  =====================  =================================================================
edge   bank   unit                   loaded at this edge
=====  =====  =====================  =================================================================
1             ingress                input registers (header, and the first beat of a data response)
2             bank port              request register, with the bank hash computed in the cycle before
                                     (the ingress FIFO is bypassed when it is empty)
3             bank queue             queue entry
4      t      bank SRAMs             read of the set at the queue head, with two store places reserved
5      t+1    read register          512 bits of the set, straight from the SRAM outputs
6      t+2    compare register       hit way or victim and parity result, with the same-set bypass mux
                                     at the stage input
7      t+3    SRAMs, update and      write of the new set from the update logic, update register,
              message registers      first message on ``msg_*``
8             crossbar store         first message, which goes straight to arbitration when the store is
                                     empty for its port and the port is free, and the buffer read starts
9             mesh output register   header and first beat, and ``meshQ_valid`` rises
10            mesh                   first transfer taken with ``meshQ_ready`` high
=====  =====  =====================  =================================================================

A lookup emits at most two messages, the response first and then its invalidation, on consecutive cycles. A
bank puts out at most one message a cycle. Because the response goes first, a response that allocates and evicts
reaches the mesh as early as a hit. The interface specification shows in section Filter behaviour why this order
keeps the filter inclusive.

A lookup step by step
~~~~~~~~~~~~~~~~~~~~~

We follow the example of the first section, with edge 4 a read slot of bank 1.

#. At edge 1 the header and first beat are registered, and a free line (say line 17) is allocated. The two
   beats are written into line 17 of the buffer on the next two cycles.
#. The hash of ``0x12_3456_789A`` gives bank 1. At edge 2 the header goes into the request register of
   ``u_bank_port1`` and one request credit is spent.
#. At edge 3 the queue entry is written, and at edge 4 set ``0x26`` is read from all four SRAMs. The bank now
   holds two places of its store in the crossbar.
#. At edge 5 the read register holds the eight tags and sharer vectors. No tag matches, all ways are valid, and
   way 3 is the first with ``nru`` set, so the compare register at edge 6 names way 3 as the victim.
#. At edge 7 way 3 is written with the new tag, ``valid``, ``nru`` clear and sharer vector ``0x0000_2000``
   (cluster 13 only). The message register holds the response. Both reserved places are used.
#. At edge 8 the response enters the store of bank 1. The store is empty for port 1 and the port is free, so the
   response goes straight to arbitration and the buffer read of line 17, beat 0, starts. The ``BINV`` of the old
   line, with sharers ``0x0010_0004``, moves onto ``msg_*``.
#. At edge 9 the output register of port 1 holds the header with beat 0, and ``mesh1_valid`` rises. The ``BINV``
   enters the store and goes straight to arbitration for ports 0 and 2.
#. At edge 10 the mesh takes beat 0 on port 1, 9 cycles after edge 1, and the output registers of ports 0 and 2
   hold the ``BINV``. At edge 11 the mesh takes the second beat and both copies of the ``BINV``. Both messages
   have then left the store, so both places return to the bank by ``msg_credit``.

Same-set bypass
~~~~~~~~~~~~~~~

The next lookup of the bank reads at *t*\ +2, one edge before the write of the previous lookup lands at *t*\ +3. If
both lookups use the same set, its read data is stale. Its compare stage therefore selects, through a 512-bit mux at
its input, the update register loaded at *t*\ +3 in place of its read register. This cycle (tag compare, way select
and the mux on registered read data) is the tightest path of the bank. The sharer update and the write data are
built in the following cycle, so no single cycle holds the whole read-modify-write.

One bypass register is enough. The lookup after the next reads at *t*\ +4 or later, after the write at *t*\ +3
has landed, and writes are never delayed. Only the one lookup that reads between a read and its write can see
stale data, and it sees the newest set in the update register.

Read rule and store places
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write cannot wait, because a delayed write would leave the bypass register stale for the next lookup. The
messages of an update must therefore always find room in the crossbar. The bank keeps a count of free places in
its store, which starts at ``STORE_DEPTH`` (10) when ``rst_n`` is released.

* A lookup reads only if at least two places remain after all earlier reservations, and reserves two at its
  read.
* At its update it gives back the place that it does not use (a lookup without an invalidation).
* A walk reserves one place for each ``BINV`` or ``BINV_SET`` before it sends it.
* Each ``msg_credit`` pulse returns one place, when a message has been taken by all the ports that it targets.

An earlier form of the rule reserved room only for the lookups already past their read, and it lost a message.
With all mesh ports stalled and four places free, lookups A, B and C read at edges 0, 2 and 4. At edge 4, A and
B were past their read and held claims to all four places, which the rule allowed, so C read as well. At its
update C found no place for its two messages and, since the write could not wait, one message was lost. Under the
present rule A and B reserve the four places and C waits until a credit returns.

These are the only stalls of the pipeline: the wait for a read slot and the wait for two free places before a
read. The only bypass is the one above.

Crossbar
--------

The crossbar keeps a message store of ``STORE_DEPTH`` places for each bank. Each mesh port has a separate read
position in each store and reads that store in order, skipping messages that are not for it. A message leaves
the store when all the ports that it targets have taken it, and one ``msg_credit`` pulse then goes back to its
bank. A message that waits for a stalled port therefore holds up only that port. Each port chooses among the four
stores round-robin.

* A response goes to the port of ``cluster[4:3]``. A data response is two transfers with the same header, and
  nothing else is sent on that port between them. Its line is freed once the second beat has been read.
* A ``BINV`` or ``BINV_SET`` goes to each quadrant with a bit set in its sharer vector, one copy a port with the
  whole vector.
* ``INV_ALL`` goes once on each port, at the request of the sequencer, before the first credit after
  ``rst_core_n``.

Each port ends in an output stage of two entries used as a ring. The port is driven from the oldest valid
entry, or from the last one taken while both are empty, so ``meshQ_hdr`` and ``meshQ_data`` do not change while
``meshQ_valid`` is low. The crossbar hands a transfer to the stage only while an entry is free, which is
registered state, so ``meshQ_ready`` moves only the stage's pointers and valid bits. With two entries the port
still sends one transfer a cycle after a stall, because the crossbar refills the entry that was freed one cycle
earlier.

Messages of one bank reach each port in lookup order, so a cluster that is granted a line and later loses it
to a ``BINV`` receives the two in that order. Between banks there is no order. Buffer reads of several
ports on one buffer SRAM are granted round-robin, the ingress write wins over reads, and a port that loses waits
one cycle.

A bank at full rate with an invalidation on each lookup puts out one message a cycle. Each lookup then holds
its two places from its read at *t* until the credits come back, about ten cycles later in the RTL. With a new
lookup every two cycles about ten places are held. The ``one_bank`` run measured 440 lookups a kcycle with 8
places and a registered credit, 499 with 10 places and a registered credit, and the full 500 with 10 places and
the store credit sent to the bank unregistered, which is the design. Twelve places would also reach 500, but
they cost about 7,500 cells in the crossbar.

Throughput and latency
----------------------

At the peak the link delivers a response each cycle, half of them with data. Each lookup allocates a way and
evicts a line held by two clusters in different quadrants.

======================  ======================  =======================  ============================================
resource                load at the peak        capacity                 note
======================  ======================  =======================  ============================================
link headers            1 a cycle               1 a cycle                one header lane, half the responses with data
bank lookups            1 a cycle, 0.25 a bank  2 a cycle, 0.5 a bank    hash bursts wait in the FIFO and bank queues
buffer write            1 beat a cycle          1 a cycle                the write wins over reads
buffer reads            1 beat a cycle          3 a cycle                four single-port SRAMs, one written
mesh transfers          3.5 a cycle             4 a cycle                0.875 a port with requesters spread evenly
======================  ======================  =======================  ============================================

The mesh load is 1.5 transfers a cycle for responses (half of them two transfers, half one) and 2 for
back-invalidations (one victim a response, sharers in two quadrants), 3.5 in all. A queue of ``QUEUE_DEPTH``
entries fills at 0.5 entries a cycle under a run of headers for one bank, so 16 entries absorb a run of 32 such
headers before the head of the ingress FIFO waits. The tile takes 3 cycles of the credit loop, since a header
sampled at edge 1 frees a credit that the link samples high at edge 4. The credit pool of 16 therefore sustains
one header a cycle while the link takes at most 13 cycles from the edge at which it samples ``lnk_credit`` high
to the edge that samples the header that credit allows. The 128 buffer lines allow an average stay of 256
cycles per data response at the peak before free lines limit the credits.

Latency is counted from the edge that samples ``lnk_hdr_valid`` to the edge at which the mesh takes the first
transfer, with all mesh ports ready.

=================================  ======
case                               cycles
=================================  ======
response, read slot free           9
response, one read-slot wait       10
=================================  ======

A response leaves the bank ahead of its invalidation, so a response that allocates and evicts a victim takes as
long as a hit, and the invalidation follows one cycle behind it. The 10-cycle budget therefore holds for every
uncontended response, with no cycle to spare when it waits for a read slot. The ``latency`` run reports the
largest latency it sees as ``FIGURE idle_latency_cycles N``.

Floorplan
---------

The link layer block sits in a notch cut from the top-left corner, and the tile wraps around it as an L. The
bottom-middle cell is the hub, which holds the tile logic and the four buffer SRAMs. An arm of the hub runs to
the right edge between the two right-hand banks, and the banks take the remaining four cells. The sketch is not
to scale.

::

     |<- bw+12 ->|12|<---- bw ---->|12|<---- bw ---->|
     +-----------+--+--------------+--+--------------+  -
     |           |h |              |c |              |  bh
     |   notch   |d |   u_bank2    |h |   u_bank3    |
     |  (link    |r |     R0       |  |     R0       |
     |   layer)  |  +--------------+--+--------------+  -
     |           |  pocket                           |  48, hub arm
     +-----------+        +-------+      hub arm     |  --> mesh2, mesh3
     | data strip (12)    | SRAMs +------------------+  -
     +-----------+        | 2 x 2 |   |              |
     |           |  hub   +-------+   |   u_bank1    |  bh
     |  u_bank0  |                    |     R0       |
     |    MY     |                    |              |
     +-----------+                    |              |
     | APB, test (12)                 |              |
     +--------------------------------+--------------+  -
                 mesh0, mesh1, clocks

The bank ports are on its west edge. ``u_bank0`` is placed MY, so its ports face the hub. ``u_bank1`` faces the
hub directly. The ports of ``u_bank2`` open onto the header strip, and those of ``u_bank3`` onto the channel
between the two top banks, and both run down into the hub. Inside the bank the four SRAMs are placed along the
east edge, opposite the ports, in R0 or MY only, with their pin edges towards the pipeline.

The buffer SRAMs stand in two rows of two, 20 um west of the middle of the hub's width, with the upper row's top
level with the arm's floor (``u_bank1``'s top edge) and a 16.2 um gap between the rows. The left column is placed
R0 and MX and the right one MY and R180, so the pins of each column face the hub beside it and the lower row is
mirrored about the x axis. An SRAM has its 521 signal pins on M4 along the whole 46.8 um of its pin edge, the 256
read data pins in the lowest 12.3 um of an unmirrored edge, and it blocks M1 to M4. The mirrored lower row puts the
read data pins of all four SRAMs next to the gap. The read return's AND-OR selects are left to the placer, which
puts most of them in the gap and the rest just east of the block (in run ``r26g``'s tree database 571 of the 1,024
select outputs stand in the gap and 453 east of the block), so part of the left column's read data crosses the
block.

The crossbar's east-west traffic runs below the block or in the band level with the arm above it, which leads
straight from the pocket under the header strip into the arm. In the first floorplans the SRAMs stood as two
facing pairs in the middle of the hub, and the crossbar's traffic between the hub's columns squeezed through the
30 um gaps between them, the east one at 93% of its tracks (run ``r20``). Against ``u_bank2``'s lower edge a
block of two by two stood between the hub's west part and the arm, and global routing left 3,851 of overflow over
it, against 562 with the block level with the arm's floor (runs ``r21a`` and ``r21b``). Centred in the hub's
width, that block left the east column 47.5 um wide, and global routing overflowed at both of that column's upper
corners (run ``r22``). Moved 20 um west, the block leaves the east column 67.5 um and the west one 27.5 um, and
the placed tile's global route fell from 557 to 50 of overflow (run ``r25c``). What was left lay along the pin
edges: with both rows unmirrored and abutting, the read select stood under the block, and the upper SRAMs' 512
read data wires ran down the pin edges past the lower SRAMs' pins. With the gap and the mirrored lower row the
placed tile's global route left 1 of overflow (run ``r26g``).

The output stages of mesh ports 2 and 3, whose outputs have 440 ps budgets, are drawn to the far end of the arm
after global placement, with the logic between each ``meshQ_ready`` input and the stage's registers. The two
entry registers and the select of each output bit go into the row of that bit's pin, so that the output wires
run straight to the edge. Port 2 uses every 2.5th M4 track and port 3 every 1.5th M6 track clear of the grid's
straps, so that each port spreads over about 43 um of the arm's end. Packed into 34 um of a 36 um arm, the pin
end took 94% of its tracks (run ``r20``).

==========================================  ==========================  ============================================
pins                                        edge                        place
==========================================  ==========================  ============================================
``lnk_hdr``, ``lnk_hdr_valid``,             vertical notch edge         below ``u_bank2``'s lower edge, within
``lnk_credit``, ``lnk_rx_ready``                                        20 um of the inner corner
``lnk_data``, ``lnk_data_valid``            horizontal notch edge       within about 70 um of the inner corner,
                                                                        registers in the data strip
mesh ports 0 and 1                          bottom                      below the hub
mesh ports 2 and 3                          right                       end of the hub arm, which holds their
                                                                        output stages
APB, sideband, ``rst_core_n``, test         bottom                      left end, wired to the hub under ``u_bank0``
``clk_core``, ``pclk``, ``scan_clk``        bottom                      middle of the hub
==========================================  ==========================  ============================================

The mesh ports leave on the two outer edges opposite the notch edges. The hub arm is tile logic and not a plain
channel. Each plain channel holds the clamps of the bank beside it, repeaters and both grids.

Each bank output's clamp stands at its pin, on the first row sites 2.3 um outside the bank, and the flow holds
it there through global placement, so that the bank's output stage drives only that stub and the clamp drives
the wire into the hub. Placed freely, timing-driven placement drew the clamps of widely used outputs up to
175 um toward the hub (run ``r30``). With the clamps held, the placer puts each bank's pair of enable registers
between the sequencer and that bank's clamps. In run ``r31`` a clamp ended 4.55 um from its pin on average after
legalization.

Power
-----

Domains and clamps
~~~~~~~~~~~~~~~~~~

=============  ==========  ======================================================  ==================================
domain         supply      contents                                                state
=============  ==========  ======================================================  ==================================
``PD_TILE``    VDD         ``sf_tile`` except the banks, clamps included           always on
``PD_BANK``    VDD_SF      ``u_bank0`` to ``u_bank3``                              off while parked, switched by the
                                                                                   package regulator
=============  ==========  ======================================================  ==================================

Both supplies run at the same voltage, so no level shifters are needed, and VSS is common to both and joined in
metal. The UPF describes both domains and names the tile clamps as the isolation of the ``PD_BANK`` outputs.
Nothing is retained, since the banks are flushed before the rail goes off.

The clamps are AND gates on VDD, behind a wrapper in each bank port. Each bank output passes one, scan outputs
included. A clamped output reads zero (no credit, no message, not done). Each bank has its own pair of enable
registers in the sequencer, ``g_open[N].u_status_open`` and ``g_open[N].u_data_open``, which drive bit N of the
sequencer outputs ``status_open`` and ``data_open``. The clamps stand at the bank pins, and one register for all
four banks had to reach every bank edge within a cycle (257 ps to a clamp of ``u_bank0`` in the placement probe
``r30cl``). The four copies of a group share their next state, so they always hold the same value. In test mode
a gate after each of the eight registers holds its enable high.

======  ====================================================  ============  ==========================================
group   bank outputs                                          bits a bank   opened
======  ====================================================  ============  ==========================================
status  ``init_done``, ``flush_done``, ``bist_done``,         7             at reset release (``INIT``)
        ``bist_fail``
data    ``req_credit``, ``msg_valid``, ``msg_hdr``,           109           after the init walk (``INV_ALL``)
        ``msg_line``, ``msg_data``, ``perr``, ``scan_out``
======  ====================================================  ============  ==========================================

In ``CLAMP`` the data clamps go on before the bank reset is asserted, and the status clamps after it. After a
loss of power both groups go on in the next cycle.

UPF
~~~

The tile UPF (``upf/sf_tile.upf``, IEEE 1801-2013) has the supply ports and nets VDD, VDD_SF and VSS and the two
domains above, ``PD_TILE`` on VDD and VSS and ``PD_BANK`` on VDD_SF and VSS. Its power state table has two
states, ``RUN`` with both rails on and ``PARKED`` with VDD on and VDD_SF off. The bank UPF (``upf/sf_bank.upf``)
describes the bank hardened alone, one domain on its VDD and VSS pins, which the tile connects to VDD_SF.

The outputs of ``PD_BANK`` have one isolation strategy for each clamp group of each bank, eight in all. Each
clamps to 0, is placed in the parent domain and names the kit's AND2 cells as its interface cells (``AND2x2``,
``AND2x4`` and ``AND2x6`` in LVT and SLVT, since timing repair may size the clamps).

=====================  ==============================================  =============================  ===========
strategy (N = 0 to 3)  outputs of ``u_bankN``                          enable                         clamps when
=====================  ==============================================  =============================  ===========
``iso_bankN_status``   ``init_done``, ``flush_done``, ``bist_done``,   ``u_bank_portN/status_open``   low
                       ``bist_fail``
``iso_bankN_data``     ``req_credit``, ``msg_valid``, ``msg_hdr``,     ``u_bank_portN/data_open``     low
                       ``msg_line``, ``msg_data``, ``perr``,
                       ``scan_out``
=====================  ==============================================  =============================  ===========

Each enable is named by the input of its bank port, which carries bit N of the sequencer output of the same
name. A flat netlist keeps that input as a net (``u_bank_port0.status_open`` in the synthesis of run ``r31``),
where the name of the tile's vector is lost. The clamps already exist in the RTL, as ``u_clamp_status`` and
``u_clamp_data`` in each bank port, so the strategies name these cells bit by bit and no tool is to insert a
second set. The OpenROAD flow does not read the UPF, because OpenROAD turns ``PD_BANK`` into an exclusive
placement region when it initializes a floorplan after reading one.

``scripts/check_upf.tcl`` reads a UPF with OpenROAD onto the synthesized netlist and fails on any fault.
OpenROAD reads the domains, the isolation strategies and their interface cells. It has no commands for supplies
or power states and no ``-elements`` option for ``set_isolation``, so the script reads those parts itself. It
then checks that every domain element is an instance, every enable is a net or pin, every element of a strategy
is an output of a ``PD_BANK`` instance, and every such output belongs to exactly one strategy. A strategy's
elements and clamps must belong to the bank of its enable, each clamp must take that enable through buffers,
and the enable must come from that bank's register of its group and ``test_mode`` alone.

Sequence
~~~~~~~~

The sequencer runs on ``clk_core``. Its states and their codes are listed in the interface specification, section
Power sequencing. The normal cycle is as follows.

==============================  ================================================================================
phase                           states and actions
==============================  ================================================================================
bring-up                        ``OFF`` (rail request low until the rail is seen off), ``POWER_UP`` (request
                                high, wait for ``sb_sf_pwrok``), ``SETTLE`` (``SETTLE_CYCLES``), ``CLOCK_ON``
                                (gates open, resets held ``BANK_RESET_CYCLES``), ``INIT`` (resets released,
                                status clamps open, BIST if enabled, then the init walk)
first use after ``rst_core_n``  ``INV_ALL`` (data clamps open, ``INV_ALL`` on all ports)
running                         ``RUN`` (``lnk_rx_ready`` high, credits returned)
park                            ``DRAIN`` (``lnk_rx_ready`` low, ``LINK_STOP`` cycles, then until the tile holds
                                no response), ``FLUSH``, ``CLAMP``, ``POWER_DN``, ``PARKED``
==============================  ================================================================================

Four rules make this cycle safe.

* **Credits stop at the first step of a park.** ``lnk_rx_ready`` falls on entry to ``DRAIN``, so the link
  clears its credit count and cannot spend credits that it still holds while the banks flush.
* **A reset starts on the power-down path.** After ``rst_core_n`` the sequencer holds the rail request low in
  ``OFF`` until the synchronized ``sb_sf_pwrok`` is low. The rail is seen off before it is requested again, so a
  regulator that lags behind a short drop of ``sb_sf_pwr_en`` cannot leave a stale ``sb_sf_pwrok`` that opens
  the clamps onto a falling rail.
* **INV_ALL follows each core reset.** The reset empties the filter while clusters may still hold lines.
  ``INV_ALL`` on all mesh ports, before the first credit, makes them drop those lines. After an unpark it is
  skipped, because the flush has already invalidated all recorded lines.
* **A lost rail is fatal.** A low synchronized ``sb_sf_pwrok`` in ``SETTLE`` to ``CLAMP`` enables both clamp
  groups in the next cycle, withholds credits, sets ``STATUS.PWR_FATAL`` and holds ``lnk_rx_ready`` low until
  ``rst_core_n``. The bank outputs are unknown for the three or four cycles that the synchronizer takes, so
  nothing received from the banks in that window is trusted.

A park withdrawn in ``DRAIN`` or ``FLUSH`` returns to ``RUN``, because a partly flushed filter still records
the lines that it has not yet invalidated. From ``CLAMP`` on a park runs to ``PARKED``. An unpark starts only
from ``PARKED``, when ``sb_park_req`` falls, and goes through ``POWER_UP``, ``SETTLE``, ``CLOCK_ON`` and ``INIT`` to
``RUN``. Test mode overrides the sequencer outputs, as described under scan.

A park step by step
~~~~~~~~~~~~~~~~~~~

Suppose the link holds five credits and three headers wait in the ingress FIFO when ``sb_park_req`` rises.

#. Two or three cycles later the synchronized request moves the sequencer from ``RUN`` to ``DRAIN``, and
   ``lnk_rx_ready`` falls one cycle after that. The link clears its count of five and sends nothing new. A
   header that the link had already started within ``LINK_STOP`` (4) cycles still arrives and is handled like
   any other.
#. The sequencer waits until the FIFO, the bank queues and pipelines, the stores and the buffer are empty. The
   three waiting responses, and any late header, reach the mesh.
#. In ``FLUSH`` each bank walks its 256 sets and sends a ``BINV`` for each valid way. The sequencer waits for
   all ``flush_done`` outputs, empty stores and an empty crossbar. Had the link kept its five credits, a
   response could have arrived now and recorded a line after the walk had passed its set. The clusters would
   then hold a line that no bank records once the rail is off, or a header would reach a bank that is no longer
   powered.
#. ``CLAMP`` turns the data clamps on, holds the bank resets for ``BANK_RESET_CYCLES`` with the clocks
   running, turns the status clamps on and closes the clock gates.
#. ``POWER_DN`` drops ``sb_sf_pwr_en`` and waits for the synchronized ``sb_sf_pwrok`` to fall. Only then does
   ``PARKED`` raise ``sb_park_ack``.

A flush with all ways of all banks valid and sharers in all four quadrants sends 8,192 ``BINV`` messages as
32,768 transfers. Over four ports that takes at least 8,192 cycles, about 7.3 us. The walk itself issues one
operation for each valid way and one for a set with none, each four cycles after the one before. A full filter
therefore takes about 8,192 cycles whatever its sharers, and an empty one about 1,024 cycles (0.91 us). The init
walk writes 256 sets in write slots, which takes 512 cycles.

Grid and bumps
~~~~~~~~~~~~~~

Inside a bank the grid and the signals use M1 to M6, and the supply pins are on M6. The tile adds M7 for
signals and straps, and M8 and M9 for power only. M8 and M9 carry all three nets across the tile, 2.0 um wide
(the layers' widest) every 9 um for each net, so that VDD also reaches the channels between the banks.
Over the banks, VDD_SF and VSS come down on M7 straps every 5.4 um to the banks' M6 pins. Two thirds of the
tile's M6 straps stop at the edges of the buffer SRAMs, since M6 is the only layer below M7 that signals can
take across an SRAM. Every third pair stays, because an SRAM fed only along its M5 straps from its edges
dropped 1.2% of VDD. A rail on the edge of a row area (the die's lower edge, the notch's lower edge) gets no via
from the grid generator, so the flow copies the nearest M5 via stack onto it. These rails were fed from their
ends alone and set the worst VSS drop of run ``r19a`` (10.7%).

The bumps are on a 50 um pitch over the whole outline, with VDD_SF and VSS above the banks and VDD and VSS
elsewhere, alternating. Each supply takes the alternation that gives it more of its sites. The array is shifted
within the outline's slack so that the bank under the fewest sites has as many as possible. On the 318.87 um
outline the centred array left ``u_bank0`` under two VDD_SF bumps and the others under three. The IR analysis
of the tile feeds each net at the footprint of its bumps on the M9 straps.

Implementation
--------------

Both levels go through OpenROAD-flow-scripts with the hook scripts in ``flow/``. The stages and what the
project's scripts add to the stock flow are listed below.

=================  =========================================================================================
stage              what is done
=================  =========================================================================================
synthesis          at SS, LVT first (SLVT allowed at the tile), ``DFFHQx4`` barred because it has no scan twin
floorplan          outline, notch and rows, pins by interface, macros by query, the grid of the level
scan               every flip-flop but the synchronizers swapped for ``SDFH`` of the same drive, after the
                   floorplan, and the chains stitched by location after the first global placement
placement          timing-driven global placement, buffering, detailed placement and a setup repair at both
                   corners, at the tile with a 60 ps margin for the tree's OCV, so that the placed timing
                   already includes repair; a port buffer on ``scan_clk``,
                   and after each repair any buffer between a bank output and its clamp moved behind the clamp
clock tree         clock wires estimated on M5 (19 ohm/um), ``BUFx12f`` buffers, SRAM clock pins taken off the
                   tree and joined to the nearest leaf of the register tree afterwards, then the SDC read again
                   against the built tree; at the tile the root mux stays at the ``clk_core`` pin and the bank
                   clock gates at their banks' clock pins, a trunk of ``BUFx24`` feeds the gates and another
                   ``BUFx24`` the hub's tree (see Clock distribution), the early leaves of each tree and the
                   early branches are delayed by chains of clock buffers to the latest, a bank counting with
                   the insertion delay that its views give, and the ``pclk`` tree is then delayed at its root
                   to the mean insertion of the ``clk_core`` tree, because both trees carry ``scan_clk`` in
                   test mode; at the tile a setup repair of the worst 5% of the endpoints by sizing, then
                   chains of ``BUFx2`` ahead of endpoints short of hold whose setup has room, then the hold
                   repair
routing            the bank up to M6 and the tile up to M7, repair at global route (not at the tile), at the
                   tile resistance-aware layer assignment and up to 30 congestion iterations, fill and GDS;
                   detailed routing runs until it has no violations left or ends its iterations
views              Liberty for each corner, each written in a session of its own from the routed database and
                   an SDC without a driving cell, the LEF abstract, and the mean clock arrival at the level's
                   registers beside each Liberty file
=================  =========================================================================================

The SRAM clock pins need care because the tree builder otherwise gives them a macro tree of their own that
arrives well before the flip-flops, and the SRAMs' 50 ps hold requirement then costs hundreds of hold buffers.

Clock distribution
~~~~~~~~~~~~~~~~~~

In run ``r19a`` every register of the tile got its clock about 761 ps after the ``clk_core`` pin at SS, 86% of
the period. The tree builder had moved the root mux 170 um into the hub, and it balanced the bank clock gates as
if the banks had no insertion of their own (164.6 ps at SS), so ``u_bank1``'s branch came out 596 ps after the
pin and every other branch was delayed to it. About 372 ps of the mean register's arrival was balancing, and a
path between two branches lost about 59 ps of its setup to the 5% derate on that unshared tree.

The tile therefore builds the banks' clock apart from the hub's. The root mux stays at the ``clk_core`` pin. Each
bank's clock gate is an ``ICGx2`` placed right at its bank's clock pin, and a trunk of ``BUFx24`` runs from the
mux up the hub's middle under the buffer SRAMs, then west to ``u_bank0``'s pin and east to ``u_bank1``'s, and up
the header strip and the channel beside ``u_bank3`` to the top banks, about 350 um to the farthest gate. A second
``BUFx24`` at the mux drives the hub's tree, which the tree builder makes as before. The branch balance then
delays the early branches, banks included, to the latest. On ``r21b``'s placement this brought the bank
registers to 493 to 507 ps and every branch to 491 to 517 ps (run ``r22k``, estimated wires). The target is
about 510 ps at SS for every register, with port registers within 25 ps of their mean.

Clock gates in the tile are kit ``ICG`` cells behind the ``sf_clock_gate`` wrapper, forced open in test mode.
A gate's clock arrives about 280 ps before the clock of its registers, because the gated branch below it is
balanced against the free branches. A gate enable therefore has about 280 ps less than a register input, and an
enable that depends on a tile input cannot meet timing. The first output stage of the mesh ports loaded its two
registers through gates whose enables depended on ``meshQ_ready``, and missed by up to 459 ps after the tree.
The output stage now gates its entries on registered state alone (see Crossbar).

Sizes and margins
-----------------

Cells
~~~~~

The planned counts are estimates from the statement of work. The synthesized and placed rows come from the
flow's synthesis and placement of the RTL of commit 946be39 (runs ``r3_bank_q24`` and ``r4_tile_s10``), and the
routed row from run ``r19a`` of the frozen RTL (run ``r20``). The tile's own logic came out at 2.8 times its
planned size, and that measured size is what the floorplan is sized for.

============================================  ====================  ====================  ====================
item                                          bank (each)           tile without banks    total
============================================  ====================  ====================  ====================
planned cells                                 25,000                17,000                117,000
ceiling in the sign-off limits                50,000                34,000
``QUEUE_DEPTH``                               24 (8 to 24
                                              accepted)
synthesized, buffers and ties included        20,765                55,134                138,194
placed, taps aside                            19,918                57,495                137,167
routed, taps aside                            21,170                64,664 (47,256 logic  149,344
                                                                    and registers, 9,482
                                                                    um²)
============================================  ====================  ====================  ====================

``QUEUE_DEPTH`` moves the bank size most. An entry is 104 bits (header 96, line 7, data flag 1), so eight entries
more or less change the bank by 832 flip-flops, about 2,100 cells with their write enables and read mux. That is
about 270 um² of cells and about 3% of the bank core at 52% utilization (an estimate).

Bank area
~~~~~~~~~

We assume an average ASAP7 cell area of 0.13 um². That is a mix in which about one cell in five is a flip-flop
(``DFFHQNx1`` is 0.29 um²) and the rest are gates and buffers of 0.04 to 0.13 um². The SRAM figures come from the
abstract of ``fakeram_256x128``, so the result is an estimate.

=============================================  ===========================================  ============
item                                           arithmetic                                   um²
=============================================  ===========================================  ============
four SRAMs, footprint                          4 x 16.72 um x 84.00 um                      5,617.9
four SRAMs, Liberty area (for comparison)      4 x 1,375.9                                  5,503.8
standard cells                                 25,000 x 0.13                                3,250
placed area                                    5,617.9 + 3,250                              8,867.9
core at 52% utilization                        8,867.9 / 0.52                               17,054
=============================================  ===========================================  ============

Placement counts the SRAM footprint, which is 2% larger than the Liberty area. A bank of about 125 x 136 um
(17,000 um², aspect 1.09) meets this at 52.2%. The four SRAMs side by side take 66.9 um of its width and 84 um of
its height, which leaves room for pin access and the pipeline. The placed bank of run ``r3_bank_q24`` is
125.6 x 135.5 um at 51.5%, with 19,918 cells.

Outline and notch
~~~~~~~~~~~~~~~~~

The outline is set by the bank width ``bw`` and height ``bh`` and the hub arm's height ``A``.

* From left to right the top row is the notch, a header strip of 12 um, ``u_bank2``, a channel of 12 um and
  ``u_bank3``. The notch takes a third of the width, so W = 3 bw + 36 and the notch is bw + 12 wide.
* From bottom to top the right column is ``u_bank1``, the hub arm and ``u_bank3``, so H = 2 bh + A.
* From top to bottom the left column is the notch (H / 2), a data strip, ``u_bank0`` and a channel under it. The
  data strip and the channel share H / 2 - bh = A / 2. Both are plain channels of at most 12 um, so A is at most
  48 um. The same holds for the top row, where the header strip and the channel beside ``u_bank3`` share
  24 um, so W cannot grow without a plain channel wider than 12 um.

The arm was first 36 um high. The measured tile (run ``r20``) needs about 1,660 usable horizontal tracks at the
arm's entrance to stay at 60%, which takes 44 um at the entrance's measured share of usable tracks (61% of the
raw count, after the macros' halos, the grid and the router's layer adjustment). The arm is therefore 48 um, the
most that the plain channels allow. The height is rounded down to whole rows, which leaves 47.77 um. The tile's
die-area goal of 145,000 um² of bounding box is met with room to spare.

==============================  ================================  =====================
figure                          arithmetic                        value
==============================  ================================  =====================
bank                            its abstract                      125.55 x 135.54 um
tile width W                    3 x 125.55 + 36, to whole sites   412.67 um
tile height H                   2 x 135.54 + 48, to whole rows    318.87 um
notch                           W / 3 x H / 2                     137.56 x 159.44 um
bounding box                    W x H                             131,587 um²
tile area (the L)               131,587 - 137.56 x 159.44         109,654 um²
area outside the banks          109,654 - 4 x 17,017              41,586 um²
buffer SRAMs                    4 x 33.25 x 46.8                  6,224 um²
tile cells (run ``r19a``)       standard cells, taps aside        9,482 um², 26.8% of
                                                                  the free area
==============================  ================================  =====================

The tile's own logic came out at 47,256 cells and registers against the 17,000 planned (run ``r20``, 3.1 times at
synthesis), 80% of it in the crossbar, and it makes 0.122 mm of wire for each um² of cells, twice the bank's
0.057. The hub and arm are sized for that wire rather than for the cells, and placement spreads the cells to a
density of 0.45.

Rows stop at the notch's right edge, and so does the row whose top edge meets the notch. The grid puts no via on
the rail along that edge, and its cells lost 352 mV on VSS in run ``r16b``.

Channels and wire loads
~~~~~~~~~~~~~~~~~~~~~~~

Plain channels are at most 12 um wide. Their wires run along the channel, so they use the routing layers of that
direction. The track counts come from the pitches in the ASAP7 technology LEF.

=====  ==========  =========  ===============
layer  direction   pitch      tracks in 12 um
=====  ==========  =========  ===============
M2     horizontal  0.036 um   333
M3     vertical    0.036 um   333
M4     horizontal  0.048 um   250
M5     vertical    0.048 um   250
M6     horizontal  0.064 um   187
M7     vertical    0.064 um   187
=====  ==========  =========  ===============

A 12 um channel therefore has 770 tracks in each direction (M2, M4 and M6, or M3, M5 and M7). M2 follows the cell rows, where the kit track pattern leaves seven tracks in each
270 nm row, about 311 in 12 um.

The bank has 231 signal ports: 115 inputs (``clk_core`` 1, ``rst_n`` 1, ``bank_id`` 2, ``bist_en`` 1,
``req_valid`` 1, ``req_hdr`` 96, ``req_line`` 7, ``req_data`` 1, ``msg_credit`` 1, ``flush_req`` 1, ``scan_en``
1, ``scan_in`` 2) and 116 outputs (109 in the data group and 7 in the status group). The planned loads follow.

=======================  =====  ==========  ==============================================  =====  ======  =====
channel                  width  direction   wires                                           count  tracks  share
=======================  =====  ==========  ==============================================  =====  ======  =====
header strip             12 um  vertical    ``u_bank2`` 231                                 ~230   770     30%
data strip               12 um  horizontal  data lane 257                                   ~260   770     34%
beside ``u_bank3``       12 um  vertical    ``u_bank3`` 231                                 ~240   770     31%
under ``u_bank0``        12 um  horizontal  APB 83, sideband 4, reset 1, test 19            ~110   770     14%
=======================  =====  ==========  ==============================================  =====  ======  =====

Each channel is planned below 60% of its raw tracks. The rest holds the straps of the grids, which cross on M7
in the vertical channels, and the local wiring of the clamps and repeaters. The measured use is higher, because
the router keeps only part of the raw tracks (run ``r20``). With the header lane in the strip as well, the
header strip's hub end took 436 of its 481 usable tracks (91%), and the header lane now enters the hub below
``u_bank2`` instead. The data strip took 57%, the channel beside ``u_bank3`` 56% and the channel under
``u_bank0`` 21%.

IR drop
~~~~~~~

The limit is 3% of the supply at 1.25 times peak-workload power on each of VDD and VDD_SF, which is 2.4% at the
workload power itself. The drops of the two levels add, so the limit is split between them.

=======  ======  ============================================================  ===================================
level    share   path                                                          analysis
=======  ======  ============================================================  ===================================
tile     2.0%    bumps to the tile cells and to the M6 supply pins of banks    tile, on VDD and VDD_SF
bank     0.4%    M6 supply pins to the bank cells                              bank, with the ``one_bank`` run
=======  ======  ============================================================  ===================================

The SRAM power of the statement of work is counted by access rate, on top of the internal power in the kit
Liberty. Both rest on the typical-only SRAM models, so all figures here are estimates.

========================  ========================  ==============================  ============  ==========
SRAM                      per access every cycle    rate in the analysis            each          total
========================  ========================  ==============================  ============  ==========
``fakeram_256x128``       2.5 mW                    every cycle, bank at full rate  2.5 mW        10 mW a bank
``fakeram_256x128``       2.5 mW                    workload average, every other   1.25 mW       not used
                                                    cycle
``fakeram7_64x256``       2.0 mW                    every other cycle at the peak   1.0 mW        4 mW
========================  ========================  ==============================  ============  ==========

At the peak each bank does 0.25 lookups a cycle on average, half its full rate. Nothing in the hash prevents a
stretch of traffic that uses only two banks at one response a cycle. Each of those banks then does a lookup every
two cycles, and each of its SRAMs is read or written in every cycle. The bank analysis therefore uses the
``one_bank`` run as its power run. The VDD_SF analysis of the tile loads every bank with this full-rate power (10 mW
of SRAM power a bank, 40 mW in all), so any two busy banks are covered. Each buffer SRAM sees one beat written
and one read a cycle over four SRAMs, which is one access every other cycle. The peak-workload power itself is to be
set from the first power run.

Timing budgets
--------------

The timing corner is SS, 0.63 V, 100 C with 25 ps setup and 8 ps hold uncertainty and 5% OCV, and 10% on the
SRAMs because only a typical view exists. LVT cells are the default, and SLVT is used only where a path needs
it, up to 32% of the cells. A path has at most about 12 levels of logic, and no SRAM output feeds logic before a
register.

==========================  ==========================================================================
boundary                    budget
==========================  ==========================================================================
link inputs                 360 ps input delay, straight into registers
``lnk_credit``,             360 ps output delay, from registers
``lnk_rx_ready``
mesh outputs                440 ps output delay, from registers
``meshQ_ready``             440 ps input delay, one level of logic before its register
APB                         4.0 ns against ``pclk``
scan                        4.0 ns against ``scan_clk``
sideband                    asynchronous, inputs through two-stage synchronizers, outputs from flops, at most one
                            ``clk_core`` period from the pin to the first flop
tile to bank                registered on both sides, split below
==========================  ==========================================================================

Each port between the tile and a bank has a register on each side. A bank output leaves a flip-flop, passes
its clamp, a channel and repeaters, and is captured by a tile register. A bank input leaves the request register
or a sequencer register in the tile and is captured by a bank flip-flop after at most a little logic. The period
is thus spent on wire, one clamp and the clock skew between the two ends, which sign-off checks at the port
registers. The split of the period between the tile and the bank is given in the sign-off configuration of the
bank.

SRAM paths use a clock-to-output of 218 ps, 50 ps setup and 50 ps hold from the typical-only model, so their
slack is an estimate. Before synthesis the same-set bypass cycle was estimated at about 700 ps in LVT and 890 to
930 ps in RVT at SS, against 888 ps, which is why LVT is the default. The first placed timing at SS decides
whether the cycle needs SLVT cells.

Scan
----

The tile has ``SCAN_CHAINS`` (9) chains on ``scan_in`` and ``scan_out``, and each bank has
``BANK_SCAN_CHAINS`` (2). The scan ports exist in the RTL with outputs tied low, and the flow stitches the
chains. Chains do not cross between the ``clk_core`` and ``pclk`` trees, so chains 0 to 7 belong to the
``clk_core`` tree and chain 8 to the ``pclk`` tree. Tile chain ``2b + c`` enters chain ``c`` of bank ``b`` straight
from ``scan_in``, and the bank chain's output returns through its data clamp to the tile's flip-flops of that
chain. The tile's ``clk_core`` flip-flops are shared out so that chains 0 to 7 have about the same length. Chain 8
holds only the registers of the ``pclk`` tree and is much shorter. Synchronizer and reset synchronizer
flip-flops stay off the chains.

The flow swaps every other flip-flop for the ``SDFH`` cell of the same drive after the floorplan, and stitches
the chains after a first global placement, in the order of a Hilbert curve over the cell positions, split evenly
within each clock tree. At the tile each chain ends on the flip-flop of its share nearest its ``scan_out`` pin,
and the flip-flops beyond it on the curve follow in reverse, because the port's 440 ps output budget against
``clk_core`` leaves the last wire little of the cycle. The bank's scan outputs are timed against ``scan_clk``
alone, and its chains end where the curve ends. No chain ends on an output stage of mesh ports 2 or 3, since those move to the arm's
end after the stitch. ``SDFH`` has only ``QN``, so every stage inverts. Once the output stages of mesh ports 2
and 3 are moved to the arm, the runs of their entry registers are stitched again in row order between the same
neighbours, and the chain report is rewritten to match. The first stitched placements gave these lengths.

=========  =========================================  ===================
level      chains                                     length
=========  =========================================  ===================
bank       0 and 1                                    2,301 each
tile       0 to 7, bank chain and tile flip-flops     2,301 + 1,361 or 1,362
tile       8, ``pclk`` tree                           24
=========  =========================================  ===================

In test mode the clock muxes give ``scan_clk`` to both trees, and the bank clock gates are forced open. Gates
placed after the sequencer registers keep both clamp groups open, release the bank resets, and force
``sb_sf_pwr_en`` high and ``sb_park_ack`` low. Loading a chain therefore cannot clamp a bank chain or switch the
rail off. Shifting starts only after the tester has seen ``sb_sf_pwrok`` high.

Memory BIST
-----------

All 20 SRAMs have memory BIST in the RTL. Each bank tests its four SRAMs with ``u_bist``, and the tile tests the
four buffer SRAMs. BIST runs only during a bring-up, after ``rst_core_n`` or an unpark, when ``CTRL.BIST_EN`` is
set as an unpark starts, or as ``SETTLE`` ends after ``rst_core_n``. In a bank it runs after ``rst_n`` is
released and before the init walk, and ``INIT`` waits for all ``bist_done`` outputs. BIST overwrites the SRAMs,
and the init walk clears the filter afterwards. The results appear in ``STATUS.BIST_DONE``, ``STATUS.BIST_PASS``
and ``BIST_FAIL``. The ``bist`` run shows BIST on the RTL and, at sign-off, on the final netlists.

Verification
------------

Two Murphi models (``make model``) check the inclusion protocol and the bank pipeline. The inclusion model follows
the messages of one bank, with park, flush and the reset of ``clk_core``. The pipeline model follows the stages
above cycle by cycle with only the stalls and bypass stated here. Their sizes, results and what they leave out are in the models' own document (Murphi models, in ``model/``).

The tile testbench checks both levels, with the banks tested where they stand. Its runs are listed below.

==============  ==========================================================================================
run             checks
==============  ==========================================================================================
``workload``    peak workload after filling every way with two-sharer lines, ``FIGURE rsp_per_kcycle``
                (at least 1000) over a 2,000-cycle window, which is also the power window of the tile
``one_bank``    traffic on one bank, ``FIGURE bank_lookups_per_kcycle`` (at least 500), power run of the bank
``latency``     uncontended responses, ``FIGURE idle_latency_cycles`` (at most 10)
``reset_core``  ``rst_core_n`` alone in mid-traffic, access in the first cycle after release, ``INV_ALL``
``reset_apb``   ``presetn`` alone in mid-traffic and in each cycle of a crossing
``reset_min``   both resets at their minimum length, alone and together, from a random state
``park``        park and unpark, withdrawn at each state, with the link spending credits until ``LINK_STOP``
``pwr_loss``    ``sb_sf_pwrok`` dropped in mid-traffic
``bist``        memory BIST of all 20 SRAMs
``stall``       all mesh ports stalled with same-set lookups back to back
``parity``      tag parity errors, scrubbing and ``BINV_SET``
``apb``         register map, unmapped addresses and ``apb_pslverr``
==============  ==========================================================================================

The RTL is frozen from commit 909f969 on. The tile's first full pass and the runs after it (``r16b`` to
``r18c``) left their misses in the clock tree, the placement, the routing of the hub and the flow, and none of
them called for an RTL change. A later RTL change needs a reason from a report, a review or a failing test, and
its commit and the runs record name it.

Short scripts in the project shift data through each scan chain, simulate a power cycle in four-state logic
with the bank outputs unknown, trace the clamps on the final tile netlist and time both levels flat. Others
count the SLVT share and hold the placed design to the floorplan targets (outline, utilization, channel widths,
pin sides, macro orientation and routing layers).
