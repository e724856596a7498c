Utahite-SF interface
====================

This document gives what is seen at the ports and registers of the tile (``sf_tile``) and of the filter bank
(``sf_bank``), fully enough to verify the design from. Times are in cycles of ``clk_core`` (0.888 ns) unless a
clock is named. Sizes that the implementation may still move are given as package constants of ``sf_pkg``.

Constants
---------

=====================  =======  ==========================================================
name                   value    meaning
=====================  =======  ==========================================================
``QUEUE_DEPTH``        24       bank queue entries (8 to 24 accepted)
``STORE_DEPTH``        10       message store entries for each bank in the crossbar
``INGRESS_DEPTH``      16       ingress header FIFO entries, equal to the credit pool
``LINES``              128      line buffer lines, two 256-bit beats each
``LINK_STOP``          4        cycles within which the link stops after ``lnk_rx_ready`` falls
``SETTLE_CYCLES``      64       wait after ``sb_sf_pwrok`` rises before the bank clocks open
``BANK_RESET_CYCLES``  8        cycles that a bank reset is held with its clock running
``SCAN_CHAINS``        9        tile scan chains (``scan_in``, ``scan_out``)
``BANK_SCAN_CHAINS``   2        bank scan chains
=====================  =======  ==========================================================

Messages
--------

Every header on the link and on the mesh ports is 96 bits wide with the fields below.

===========  ============  ===============================================================
bits         field         use
===========  ============  ===============================================================
[3:0]        ``opcode``    message type, table below
[8:4]        ``cluster``   requesting cluster (0 to 31), quadrant is ``cluster[4:3]``
[20:9]       ``txn``       requester's transaction tag, carried unchanged
[59:21]      ``la``        line address ``LA[38:0]`` (physical address bits 44 to 6)
[91:60]      ``sharers``   sharer vector of a back-invalidation; payload of a response
[95:92]      ``spare``     carried unchanged on responses, zero on messages the tile makes
===========  ============  ===============================================================

======  ============  =========  ==============================================================
code    name          source     meaning
======  ============  =========  ==============================================================
0x1     ``RSP_DATA``  link       response with a line of data (two beats)
0x2     ``RSP_ACK``   link       dataless response
0x8     ``BINV``      tile       back-invalidation of ``la`` for every cluster in ``sharers``
0x9     ``BINV_SET``  tile       invalidate every remote line of bank ``la[1:0]``, set ``la[9:2]``
0xA     ``INV_ALL``   tile       invalidate every remote-homed line (sent after a tile reset)
======  ============  =========  ==============================================================

The link sends only ``RSP_DATA`` and ``RSP_ACK``. The tile decides whether a response has data from
``lnk_data_valid`` in the header's cycle, not from the opcode, and forwards the header to the mesh unchanged.
Every response, with or without data, records its requester as a sharer of ``la``. On ``BINV``, ``BINV_SET``
and ``INV_ALL`` the fields ``cluster`` and ``txn`` are zero, as are ``la`` on ``INV_ALL`` and ``la[38:10]`` on
``BINV_SET``.

Address mapping
~~~~~~~~~~~~~~~

The bank is ``LA[1:0]`` XOR the fold of ``LA[38:2]``, where the fold is the XOR of the nineteen two-bit groups
``LA[3:2]``, ``LA[5:4]`` and so on up to ``{1'b0, LA[38]}``. The set is ``LA[9:2]`` and the tag is
``LA[38:10]``. A bank rebuilds a victim's line address from its tag, its set and its own bank number.

Tile ports
----------

=====================  =====  =======  ===================================================================
port                   dir    width    function
=====================  =====  =======  ===================================================================
``clk_core``           in     1        core clock, 1.125 GHz
``rst_core_n``         in     1        core reset, asserted low asynchronously, released through a synchronizer
``lnk_hdr_valid``      in     1        a header is on ``lnk_hdr``
``lnk_hdr``            in     96       response header
``lnk_data_valid``     in     1        a data beat is on ``lnk_data``
``lnk_data``           in     256      data beat
``lnk_credit``         out    1        one credit returned in each cycle that it is high
``lnk_rx_ready``       out    1        high while the tile accepts traffic, table below
``meshQ_valid``        out    1        mesh port Q (0 to 3) holds a transfer
``meshQ_hdr``          out    96       header of the transfer
``meshQ_data``         out    256      data beat of the transfer (zero on dataless transfers)
``meshQ_ready``        in     1        the mesh takes the transfer in this cycle
``pclk``               in     1        APB clock, 100 MHz, asynchronous to ``clk_core``
``presetn``            in     1        APB reset, asserted low asynchronously, released through a synchronizer
``apb_*``              both            APB3 slave: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
                                       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
``sb_park_req``        in     1        park request from the package, asynchronous
``sb_sf_pwrok``        in     1        VDD_SF is good, asynchronous
``sb_park_ack``        out    1        the tile is parked and VDD_SF is off
``sb_sf_pwr_en``       out    1        asks the regulator to turn VDD_SF on
``scan_clk``           in     1        scan shift clock, 100 MHz
``test_mode``          in     1        test mode, static
``scan_en``            in     1        scan shift enable
``scan_in``            in     9        scan chain inputs, ignored while ``scan_en`` is low
``scan_out``           out    9        scan chain outputs (tied low in the RTL, stitched by the flow)
=====================  =====  =======  ===================================================================

``lnk_credit``, ``lnk_rx_ready``, ``meshQ_valid``, ``meshQ_hdr``, ``meshQ_data``, ``sb_park_ack`` and
``sb_sf_pwr_en`` are driven from registers, apart from the test-mode gates on the last two. Link and mesh inputs
go straight into registers, except ``meshQ_ready``, which passes one level of logic before its register.

Link ingress
~~~~~~~~~~~~

A response is one header. A data response's header comes with its first beat (``lnk_hdr_valid`` and
``lnk_data_valid`` both high), and its second beat follows in the next cycle with ``lnk_data_valid`` high. The
header lane is free again in that next cycle, so a dataless header may come with the second beat. The link can
therefore send one header every cycle, with at most every other response carrying data. A ``lnk_data_valid`` in
any other cycle is a protocol error of the link and is ignored.

Each header spends one credit. The tile returns a credit (one cycle of ``lnk_credit``) only while the credits
held by the link, plus the headers in the ingress FIFO, stay within ``INGRESS_DEPTH``, and the credits held by the
link stay within the free lines of the line buffer. Every header that a credit allows is therefore accepted, and
every data response finds a free line. At most one credit is returned a cycle, so the full pool of 16 takes 16
cycles. With every port ready the tile takes one header a cycle while the link takes at most 13 cycles from the
edge at which it samples ``lnk_credit`` high to the edge that samples the header that credit allows.

``lnk_rx_ready`` is low while the tile does not accept traffic. While it is low the link clears its credit count
and sends nothing. The tile still processes the headers that it samples at the first ``LINK_STOP`` edges at
which ``lnk_rx_ready`` is low, and the second beat of a data response whose header came at the last of them.
Later headers are dropped. A credit pulse in the cycle where ``lnk_rx_ready`` falls is void. ``lnk_rx_ready``
rises again only after ``LINK_STOP`` cycles have passed since it fell, also when a park is withdrawn early, so
the link's old credits are written off exactly once. After it rises, the tile returns the full pool again.

==========================================  =========================================================
state                                       ``lnk_rx_ready``
==========================================  =========================================================
``rst_core_n`` asserted                     low
bring-up after reset or unpark              low, until every bank is initialized and ``INV_ALL`` sent
running                                     high
park, from the request to the parked state  low
fatal power loss                            low until ``rst_core_n``
==========================================  =========================================================

Mesh ports
~~~~~~~~~~

Each mesh port is valid/ready. A transfer happens in a cycle where ``meshQ_valid`` and ``meshQ_ready`` are both
high. Once valid, a transfer holds its header and data until it is taken. A data response is two transfers with
the same header, the first beat and then the second, with no other transfer of that port between them. A
dataless response, a ``BINV``, a ``BINV_SET`` and an ``INV_ALL`` are one transfer each, with ``meshQ_data`` zero.

A response goes to the port of its requester's quadrant (``cluster[4:3]``). A ``BINV`` or ``BINV_SET`` goes once
to each quadrant that holds a sharer (any bit of ``sharers[8Q+7:8Q]``), with the whole vector in each copy. An
``INV_ALL`` goes once to every port, with ``sharers`` all ones.

Order and contention
~~~~~~~~~~~~~~~~~~~~

===================================================  ================================================================
case                                                 outcome
===================================================  ================================================================
two responses for one line, back to back             same bank, looked up in arrival order; both requesters are sharers
two responses for one set, different lines           same bank, looked up in arrival order; the second sees the first
one lookup's messages                                its response first, then its ``BINV`` or ``BINV_SET``
messages of one bank on one port                     in lookup order
messages of different banks on one port              order free; round-robin over banks for each port
one message for several ports                        each port takes it independently; it leaves the store after all
responses of one bank queue full                     ingress FIFO head waits; later headers for other banks wait too
write and reads on one buffer SRAM                   the ingress write wins; ports that lose a read wait a cycle
reads of several ports on one buffer SRAM            round-robin among the ports
a credit and a new header in one cycle               both happen; the count allows for it
``INV_ALL`` after reset                              taken by the mesh on every port before ``lnk_rx_ready`` rises
===================================================  ================================================================

Ingress-to-egress latency without contention is at most 10 cycles, counted from the clock edge that samples
``lnk_hdr_valid`` to the edge at which the mesh takes the first transfer of the response with ``meshQ_ready``
held high.

Filter behaviour
----------------

Each bank holds 256 sets of 8 ways. A tag entry is 32 bits: ``tag`` in [28:0], ``valid`` in [29], ``nru``
(not recently used) in [30] and ``parity`` in [31], set so that the XOR of all 32 bits is zero. The sharer vector
of a way is 32 bits, one bit a cluster.

A lookup for line ``la`` from cluster ``c`` does the following.

#. A valid way whose parity holds and whose tag matches is a hit. The cluster's bit is set in its sharers.
#. Otherwise a way is allocated, the first invalid way (lowest index), else the first way with ``nru`` set. If
   the chosen way was valid, a ``BINV`` for its line with its whole sharer vector is sent. The way gets the tag,
   ``valid`` set and the sharer vector with only bit ``c`` set.
#. The accessed way's ``nru`` is cleared. If that leaves no way of the set with ``nru`` set, every other way's
   ``nru`` is set.
#. The response is released to the mesh, and then the invalidation if there is one. The response goes first
   to keep the latency of an allocating response within budget. This is safe, because a ``BINV`` names another
   line, and a ``BINV_SET`` that follows a grant in the same set at worst drops a line that the filter still
   records, which keeps the filter inclusive.

A way whose parity fails never hits. In each lookup the lowest such way is scrubbed: it is treated as invalid for
step 2, written back as invalid with an empty sharer vector, and, if its sharer vector was not empty, a
``BINV_SET`` for the bank and set goes to those sharers in place of a ``BINV``. Its sharer vector is still trusted,
because only the tag words carry parity. Other ways with a bad parity stay bad when their ``nru`` bit changes,
because the update flips their parity bit with it, so each is scrubbed by a later lookup. The error is counted in ``PERR_COUNT`` and marked in ``STATUS``. A lookup
therefore sends at most one invalidation and one response.

Bank interface
--------------

The bank is hardened once and placed four times. Its ports are on its west edge.

=================  =====  =====  ===========  ============================================================
port               dir    width  clamp group  function
=================  =====  =====  ===========  ============================================================
``clk_core``       in     1                   bank clock from the tile's gate (``scan_clk`` in shift mode)
``rst_n``          in     1                   synchronous reset from the power sequencer
``bank_id``        in     2                   bank number, tied in the tile
``bist_en``        in     1                   run memory BIST before the init walk after ``rst_n`` rises
``req_valid``      in     1                   a lookup request
``req_hdr``        in     96                  its header
``req_line``       in     7                   its line buffer index
``req_data``       in     1                   the response has data in the line buffer
``msg_credit``     in     1                   the crossbar freed one place in this bank's store
``flush_req``      in     1                   run the flush walk while high
``scan_en``        in     1                   scan shift enable
``scan_in``        in     2                   scan chain inputs
``req_credit``     out    1      data         one queue entry freed
``msg_valid``      out    1      data         a message for the crossbar
``msg_hdr``        out    96     data         its header
``msg_line``       out    7      data         its line index (responses with data)
``msg_data``       out    1      data         the message is a response with data
``perr``           out    1      data         a tag parity error was found in this cycle
``scan_out``       out    2      data         scan chain outputs
``init_done``      out    1      status       the init walk has finished since ``rst_n`` rose
``flush_done``     out    1      status       the flush walk has finished and ``flush_req`` is still high
``bist_done``      out    1      status       BIST has finished (stays low when ``bist_en`` was low)
``bist_fail``      out    4      status       BIST failure of tag 0, tag 1, sharer 0 and sharer 1
=================  =====  =====  ===========  ============================================================

The tile holds ``QUEUE_DEPTH`` request credits for each bank after the bank's reset and spends one for each
request. The bank holds ``STORE_DEPTH`` message credits. It issues a lookup's SRAM read only if two places remain
after all earlier reservations, reserves two places at the read, and gives back the unused one at the update.
A walk's ``BINV`` reserves one place. The bank sends no message and takes no request while ``rst_n`` is low.

While ``flush_req`` is high and the bank's queue and pipeline are empty, the bank walks every set, sends a
``BINV`` for every valid way with a good parity, a ``BINV_SET`` for a way with a bad one and sharers, and writes
the set back empty. When ``flush_req`` falls the walk stops at the end of the current set, ``flush_done`` falls,
and lookups go on. Each new rise of ``flush_req`` walks again from set 0, so a walk finished for a withdrawn park
never counts for a later one.

The init walk starts when ``rst_n`` rises (after BIST when ``bist_en`` is high) and writes every set empty in
256 write slots. Lookups wait for it.

Power sequencing
----------------

The power sequencer runs on ``clk_core``. ``sb_park_req`` and ``sb_sf_pwrok`` pass two-stage synchronizers.
Its state is readable in ``STATUS``.

=====  ============  ====================================================================================
code   state         action, and the condition to leave
=====  ============  ====================================================================================
0      ``OFF``       after ``rst_core_n``: clamps on, bank clocks off, resets held, ``sb_sf_pwr_en`` low;
                     leave when the synchronized ``sb_sf_pwrok`` is low
1      ``POWER_UP``  ``sb_sf_pwr_en`` high; leave when the synchronized ``sb_sf_pwrok`` is high
2      ``SETTLE``    wait ``SETTLE_CYCLES``
3      ``CLOCK_ON``  bank clock gates open, resets held ``BANK_RESET_CYCLES``
4      ``INIT``      resets released, status clamps open; leave when every bank has ``init_done`` (and
                     ``bist_done`` when BIST was enabled)
5      ``INV_ALL``   data clamps open; send ``INV_ALL`` on every port (only after ``rst_core_n``); leave when
                     the mesh has taken it on all four
6      ``RUN``       ``lnk_rx_ready`` high, credits returned
7      ``DRAIN``     ``lnk_rx_ready`` low; wait ``LINK_STOP`` cycles, then until the tile holds no response
8      ``FLUSH``     ``flush_req`` high; wait for every ``flush_done``, empty stores and an empty crossbar
9      ``CLAMP``     data clamps on, resets asserted for ``BANK_RESET_CYCLES``, status clamps on, gates closed
10     ``POWER_DN``  ``sb_sf_pwr_en`` low; leave when the synchronized ``sb_sf_pwrok`` is low
11     ``PARKED``    ``sb_park_ack`` high; leave for ``POWER_UP`` when ``sb_park_req`` is low
15     ``FATAL``     clamps on, gates closed, resets held, ``sb_sf_pwr_en`` low, credits withheld
=====  ============  ====================================================================================

``lnk_rx_ready`` falls one cycle after the sequencer leaves ``RUN`` and rises at the earliest one cycle after it
enters ``RUN``. On a loss of ``sb_sf_pwrok`` in ``RUN`` it therefore falls one cycle after ``sb_sf_pwr_en``.

After ``rst_core_n`` the sequencer starts from ``OFF``, so the rail is seen off before it is turned on again
and a stale ``sb_sf_pwrok`` is never taken as good. After an unpark the sequencer skips ``INV_ALL``, because the
flush walk has already invalidated every recorded line. From ``RUN``, a high ``sb_park_req`` starts a park. A
park withdrawn in ``DRAIN`` or ``FLUSH`` returns to ``RUN``. From ``CLAMP`` on, a park runs to ``PARKED``.

A low synchronized ``sb_sf_pwrok`` in ``SETTLE`` to ``CLAMP`` is fatal. Both clamp groups are enabled in the
next cycle, ``STATUS.PWR_FATAL`` is set and only ``rst_core_n`` leaves ``FATAL``.

In test mode, gates after the sequencer's registers hold both clamp groups open, the bank resets released,
``sb_sf_pwr_en`` high and ``sb_park_ack`` low.

Resets
------

===============  ======================  ===================================================================
reset            minimum length          effect
===============  ======================  ===================================================================
``rst_core_n``   4 ``clk_core`` cycles   every ``clk_core`` register but the status snapshot and its request
                                         synchronizer, which have no reset and go on through it; the filter is
                                         emptied through the power-up sequence and ``INV_ALL``; APB registers
                                         keep their values
``presetn``      4 ``pclk`` cycles       every ``pclk`` register; ``CTRL`` returns to zero; traffic goes on
===============  ======================  ===================================================================

Both resets are asserted asynchronously and released through two-stage synchronizers, so a port is dead for
the length of the reset plus two cycles of its clock. A command crossing from ``pclk`` to ``clk_core`` is
idempotent, so a reset of either side in mid-transfer leaves it done once, or not done.

At power-up the outputs are undefined until each reset has been held for its minimum length with its clock
running. From the fourth rising ``clk_core`` edge with ``rst_core_n`` low, ``lnk_credit``, ``lnk_rx_ready``,
every ``meshQ_valid``, ``sb_sf_pwr_en`` and ``sb_park_ack`` are low (the last two outside test mode), and the
APB outputs are defined from the fourth rising ``pclk`` edge with ``presetn`` low. The two resets need no
particular order.

The runs of the tile testbench below test the resets. The gate-level runs start from random register values
and from all ones, so each power-on is a reset from a random state.

==============  ==========================================================================================
run             reset cases
==============  ==========================================================================================
``reset_core``  At power-on, ``presetn`` alone and then ``rst_core_n`` alone, each at its minimum length.
                Then ``rst_core_n`` alone in mid-traffic, twice. A header without credit at every edge from
                the third in reset to the seventh after the release is dropped, and a header in the first
                cycle that the first credit allows is taken. ``BIST_EN``, set before the second reset, is kept,
                so BIST runs in the bring-up after it.
``reset_apb``   At power-on, ``rst_core_n`` alone and then ``presetn`` alone in traffic, each at its minimum
                length, with a write in the first cycle after ``presetn``. Then ``presetn`` alone in
                mid-traffic, with a ``CLEAR`` and a ``CTRL`` write during it that are not taken, ``STATUS``
                and ``PERR_COUNT`` unchanged, and a read in the first cycle after it.
``reset_min``   Each reset alone at its minimum length from a random traffic state, with the same first-cycle
                checks. Both at their minimum length, asserted together and released together, where BIST
                runs in full or not at all. ``presetn`` in each ``pclk`` cycle of a ``CLEAR`` write and its
                handshake, and ``rst_core_n`` in each ``clk_core`` cycle from the setup phase of a ``CLEAR``
                write to the third of three ``STATUS`` reads chained after it (69 cycles). The ``CLEAR`` must
                be done once or not done, and three ``STATUS`` reads never return to ``RUN`` once they show
                the bring-up.
every run       Both resets together at their minimum length at power-on (the two runs above aside).
==============  ==========================================================================================

Registers
---------

The APB registers are on ``pclk``. While the port is in reset (``presetn`` low and the two ``pclk`` cycles after
its release), every transfer completes in its access phase with ``apb_pslverr`` high, and a write is lost. After
the reset, reads of ``STATUS``, ``BIST_FAIL`` and ``PERR_COUNT`` wait with ``apb_pready`` low until the first
status snapshot has arrived, up to four ``pclk`` cycles. Every other transfer completes with ``apb_pready`` high
in its access phase. A read of an unmapped address returns zero, and any access to an unmapped address or a
write to a read-only register sets ``apb_pslverr``. An address with ``paddr[1:0]`` not zero is unmapped. A read
of ``CLEAR`` returns zero without an error.

=======  ==============  =====  ================================================================================
offset   name            type   fields
=======  ==============  =====  ================================================================================
0x000    ``ID``          RO     0x5346_0001
0x004    ``CTRL``        RW     [0] ``BIST_EN``: while set, each bring-up runs memory BIST of all 20 SRAMs
0x008    ``STATUS``      RO     [3:0] sequencer state, [4] ``PWR_FATAL``, [5] ``PERR``, [6] ``BIST_DONE``,
                                [7] ``BIST_PASS``
0x00C    ``CLEAR``       WO     [0] write 1 to clear ``STATUS.PERR``
0x010    ``BIST_FAIL``   RO     [3:0] line buffer SRAMs 0 to 3, [7:4] bank 0, [11:8] bank 1, [15:12] bank 2,
                                [19:16] bank 3 (tag 0, tag 1, sharer 0, sharer 1)
0x014    ``PERR_COUNT``  RO     [7:0] tag parity errors since ``rst_core_n``, saturating at 255
=======  ==============  =====  ================================================================================

``STATUS``, ``BIST_FAIL`` and ``PERR_COUNT`` are read from one snapshot of their ``clk_core`` values, which
``clk_core`` takes on a request from ``pclk`` and returns with an acknowledge. All fields of a read therefore
come from one ``clk_core`` cycle, and they lag ``clk_core`` by up to six ``pclk`` cycles.

BIST runs only during a bring-up (after ``rst_core_n`` or an unpark), while no traffic is accepted. At an unpark
``CTRL.BIST_EN`` is taken as the sequencer enters ``POWER_UP``, and after ``rst_core_n`` as it leaves
``SETTLE``, because at power-up the reset of ``presetn`` may not yet have cleared it when the sequencer leaves
``OFF``. ``BIST_DONE`` reads 0 from the start of a bring-up with BIST until its BIST has finished, and
``BIST_FAIL`` and ``BIST_PASS`` are valid once ``BIST_DONE`` reads one. The last result, with ``BIST_PASS`` and
``BIST_FAIL``, is kept through bring-ups without BIST and cleared by ``rst_core_n``. BIST overwrites the SRAMs,
and the init walk that follows clears the filter.
