Utahite-SF integration notes
============================

The gateway tile (``sf_tile``) is one hard block of the die, placed four times, once for each socket link. It
takes responses from the link layer block, which sits in a notch in its top-left corner, and sends them and the
back-invalidations that their lookups cause to four mesh ports, one for each mesh quadrant. Its four filter banks
(``u_bank0`` to ``u_bank3``, module ``sf_bank``) are hard blocks of their own on the switched supply VDD_SF.
Everything else is on VDD. These notes give what chip integration needs to place, connect, power, time and test
the tile. The ports, registers and protocols are specified in the interface specification (Utahite-SF interface),
and the design and its margins in the specification (Utahite-SF specification).

**The tile is not signed off.** Its routing, DRC, LVS, timing and IR drop are open (section Known
limitations). The figures below come from run ``r19a`` (``make signoff`` from a clean checkout of commit
138af53), the last tile taken to GDS, and will be replaced by later runs. The floorplan has since been revised:
the hub arm is 48 um high, the outline 412.67 x 318.87 um, the mesh 2 and 3 pins spread over the arm's end and
the header lane lies below ``u_bank2``. The pin and outline tables are generated again from the first routed
run of the revision (``make integration-tables``). Figures that rest on the typical-only SRAM models or on the
abstracts are estimates.

Hand-off
--------

``make handoff`` collects the views of both levels in ``build/handoff/sf_tile`` and ``build/handoff/sf_bank``.

====================================  ===========================================================================
file                                  contents
====================================  ===========================================================================
``LEVEL.gds``                         layout after fill, the tile with the bank's layout merged
``LEVEL.lef``                         abstract: outline, pins, supply pins and obstructions
``LEVEL_slow.lib``, ``_typical``,     timing model at SS (0.63 V, 100 C), TT and FF, written from the routed
``_fast``                             database with its extracted parasitics
``LEVEL.v``                           final netlist with the scan chains, the bank a single module in the tile
``LEVEL.spef``                        parasitics of the final routing, one extraction corner
``LEVEL.sdc``                         the flow's constraints as written after routing, with ``test_mode`` and
                                      ``scan_en`` left free
``func.sdc``, ``sf_tile.upf``,        the tile's functional-mode constraints and the power intent of both
``sf_bank.upf``                       levels (tile folder only)
====================================  ===========================================================================

The IR results of both rails are in the sign-off folders (``build/signoff/sf_tile/ir`` and
``build/signoff/sf_bank/ir``), one voltage map and one report for each net. The constraints of the other
modes are in ``constraints/sf_tile``.

Each Liberty file is written by OpenROAD's ``write_timing_model`` in a session of its own corner, and
``scripts/liberty_views.py`` then completes it from figures measured in the same session. The supply pins are
``pg_pin`` groups with the corner's voltage (VDD and VSS, and VDD_SF at the tile), and every signal pin is related
to VDD and VSS, the primary supplies of the level's own domain (``PD_TILE`` at the tile). The delays of the views
(clock to output, input to output and the tile's clock tree paths) are written for the chip to derate the
instance by its global 5%, as it derates any cell. A clock-to-output arc whose path passes an SRAM also carries
the SRAM's extra 5% beyond that. The setup and hold constraints of the inputs already carry the level's own
derate (5% on cells and wires, 10% on the SRAMs), because a derate of cell delays does not reach a timing check
in OpenSTA. The chip must therefore not derate the instance's checks again (``set_timing_derate -cell_check``).
Each clock-to-output arc comes twice, once with the late arrival and once with the early one, and a timer takes
the larger for setup and the smaller for hold. The early arc is labelled ``sdf_cond : "early"``, because OpenSTA
merges two timing groups of the same pins and role unless their ``sdf_cond`` differ. No SDF file uses the label.
The tile reads the bank's views in the same way, in its flow and in sign-off: its constraints derate cell and
wire delays by 5% and leave the checks alone.

``write_timing_model`` gives a clock-to-output arc the arrival at the port with no load on it, the wire inside
the level included, and charges any further load to the driving cell as if it sat on the driver's pin. Behind a
long wire the driver sees little of that load, and the wire's own delay grows with it instead. The abstract step
therefore times every output again with the constraints' load (5 fF) and measures the arrivals at the driving
pin and at the port. Each table keeps the arrival without load, follows the driving cell's curve scaled to the
driver's measured share, and adds the growth of the wire's delay in proportion to the load. The late table takes
the late arrivals and the early table the early ones. At the constraints' load an arc therefore gives the routed
arrival, and at other loads it is an extrapolation.

The hand-off check (``scripts/handoff_check.tcl``) reads each level's LEF and Liberty from the hand-off folder in
a fresh OpenROAD process, with the kit's technology and cell LEFs. It checks that every LEF pin is in the Liberty
with the same direction and bus width, that the supplies are ``pg_pin`` groups with a voltage and that every
signal pin is related to the primary supplies that the level's UPF gives its own domain. It checks that every
pin shape lies on the outline or on an edge of the notch and where the routed database has it. It then places
the level in a small wrapper, derates the instance with the level's own global derates and times its
``clk_core`` ports. The port slacks of the views are compared with those of the routed database, read in an
OpenROAD process of its own with its parasitics at the same corner. A difference above 5 ps fails. Its results
are in section What the views leave out.

Outline and pins
----------------

The tile is an L. Its bounding box is a rectangle, and the notch is cut from its top-left corner for the link
layer block, a third of the width by half the height. The outline follows from the bank's size, the channels
and the hub arm (specification, section Outline and notch), so it moves whenever one of them does. The tables
of this section and the later figure tables are written from the routed database by
``scripts/integration_tables.tcl`` and must be generated again with every floorplan.

.. include:: integration_pins.rst
   :start-after: .. part outline
   :end-before: .. part pins

The link pins sit on the two notch edges close to the inner corner, the header lane and the credit return on
the vertical edge and the data lane on the horizontal one. Mesh ports 0 and 1 leave on the bottom edge either
side of the clock pins, and mesh ports 2 and 3 on the right edge at the end of the hub arm. APB, sideband,
reset and test pins sit at the left end of the bottom edge. Every signal pin is a 0.24 um deep rectangle on M4,
M5 or M6, on the routing track of its layer, and keeps the layer's wide-metal spacing to the tile's M5 and M6
power straps (pins on M5 skip the tracks within 0.144 um of a strap's centre line).

.. include:: integration_pins.rst
   :start-after: .. part pins
   :end-before: .. part supplies

The link layer block must connect to the notch edges from inside the notch, and the mesh from outside the
bottom and right edges. The tile routes signals up to M7 and leaves no routing channel over itself, so no
chip-level signal may cross it.

Power
-----

The tile has two supplies at the same voltage (0.63 to 0.77 V, 0.70 V typical) and one ground. VDD feeds the
hub, strips and channels and stays on. VDD_SF feeds the four banks and is switched off by the package
regulator while the link is parked. VSS is common and joined in metal. No level shifter is needed. The UPF
(``sf_tile.upf``) describes ``PD_TILE`` on VDD and ``PD_BANK`` on VDD_SF, with the power states ``RUN`` and
``PARKED``, and names the tile's clamps as the isolation of every bank output. The clamps are already in the
netlist, so no tool may insert a second set. The bank's own UPF and LEF call its supply VDD. The tile connects
that pin to VDD_SF.

M8 and M9 carry all three nets over the whole tile. The package bumps are on a 50 um grid over the L, alternately
VSS and a supply, with VDD_SF over the banks and VDD elsewhere. Their sites and nets are written from the
floorplan by ``scripts/bump_sources.tcl`` into ``signoff/sf_tile.sources.toml``, and the sign-off IR analysis
feeds each net at the footprint of its bumps on the M9 straps. Static drop is limited to 3% at 1.25 times the
peak workload's power, shared as 2.0% for the tile (bumps to cells and bank pins) and 0.4% for each bank (bank
pins to cells).

.. include:: integration_pins.rst
   :start-after: .. part supplies
   :end-before: .. part clocks

The tile rows count each of the four banks with the power of the bank's full-rate run (one lookup every two
cycles), which is the power of the bank rows. The bank rows are the bank's own analysis from its M6 pins. Both
include the SRAM power of the specification (2.5 mW for each 256x128, 1.0 mW for each 64x256 at the peak).

Clocks
------

=============  ==========  ======================================  ==========================================
clock          period      registers                               notes
=============  ==========  ======================================  ==========================================
``clk_core``   0.888 ns    ingress, buffer, crossbar, sequencer,   each bank through a clock gate in the tile
                           banks
``pclk``       10 ns       APB registers                           asynchronous to ``clk_core``
``scan_clk``   10 ns       every register, in test mode only       asynchronous, held low outside test mode
=============  ==========  ======================================  ==========================================

Each clock enters through a clock mux at its root, which selects ``scan_clk`` in test mode. The tile's trees
are built and balanced inside the tile, including the banks' branches, and the ``pclk`` tree is delayed at
its root to the mean insertion of ``clk_core``. The chip drives each clock pin directly. The port budgets below
start at the tile's own registers, so the chip's timing of the link and the mesh must add the insertion delay
from the clock pin to those registers, which the table below gives.

.. include:: integration_pins.rst
   :start-after: .. part clocks
   :end-before: .. part end

Each interface row counts the registers that launch or capture the worst path through each of its ports. A
mesh output's worst path starts at the select register of its output stage, so those rows count fewer
registers than pins. The spread is the difference between the earliest and the latest clock arrival at those
registers. Sign-off measures the skew of all port registers from their mean instead (49.3 ps at SS against
44.4 ps in ``r19a``, section Known limitations). The last two columns give the worst port slack against the
budgets of the next section, so a negative figure is a budget that the tile does not meet yet.

Port budgets
------------

The budgets are given against the mean clock arrival at the tile's registers of that clock, not against the
clock pin. In the constraints the mean arrival is the reference pin of every port delay (``at_mean_arrival``
of the sign-off library, which ``func.sdc`` sources), and the flow's written SDC names the register clock pin
that it chose. Every minimum delay is 0 ps. Setup uncertainty is 25 ps and hold uncertainty 8 ps, and cell and
wire delays are derated by 5% each way.

=======================================  ==============================  ==============================
ports                                    ``func`` and ``banks_off``      ``shift``
=======================================  ==============================  ==============================
``lnk_hdr*``, ``lnk_data*``              360 ps input delay, clk_core    4.0 ns input delay, scan_clk
``lnk_credit``, ``lnk_rx_ready``         360 ps output delay, clk_core   4.0 ns output delay, scan_clk
``meshQ_valid``, ``meshQ_hdr``,          440 ps output delay, clk_core   4.0 ns output delay, scan_clk
``meshQ_data``
``meshQ_ready``                          440 ps input delay, clk_core    4.0 ns input delay, scan_clk
``apb_*``                                4.0 ns against ``pclk``         4.0 ns against scan_clk
``sb_park_ack``, ``sb_sf_pwr_en``        440 ps output delay, clk_core   4.0 ns output delay, scan_clk
``rst_core_n``, ``presetn``,             at most 888 ps from the pin to  the same
``sb_park_req``, ``sb_sf_pwrok``         its synchronizer, no hold
``scan_in``                              440 ps input delay, clk_core,   4.0 ns input delay, scan_clk
                                         false (ignored)
``scan_en``                              held at 0                       held at 1
``scan_out``                             440 ps output delay, clk_core   4.0 ns output delay, scan_clk
                                         (idle)
``test_mode``                            held at 0                       held at 1
=======================================  ==============================  ==============================

In ``banks_off`` both clamp groups are closed and the bank clocks gated, so no path leaves or enters a bank.
In the functional modes every scan flop takes its functional input, so ``scan_in`` is ignored and its paths
are false. They are timed in ``shift`` alone.
The bank's own budget is 550 ps in and out against the bank's mean register clock arrival. Link inputs and
mesh outputs go straight into or out of registers, and ``meshQ_ready`` passes one level of logic.

Resets
------

===============  ======================  ===================================================================
reset            minimum length          effect
===============  ======================  ===================================================================
``rst_core_n``   4 ``clk_core`` cycles   the ``clk_core`` logic, the filter emptied by a new bring-up
                                         with ``INV_ALL`` on every mesh port, APB registers kept
``presetn``      4 ``pclk`` cycles       every ``pclk`` register, ``CTRL`` cleared, traffic goes on
===============  ======================  ===================================================================

Both resets are asserted asynchronously and released through two-stage synchronizers, and their clocks must
run while they are asserted. A port therefore takes nothing for the length of its reset and two more cycles
of its clock. The resets need no particular order. From the fourth rising ``clk_core`` edge with
``rst_core_n`` low, ``lnk_credit``, ``lnk_rx_ready``, every ``meshQ_valid``, ``sb_sf_pwr_en`` and
``sb_park_ack`` are low outside test mode. The link must clear its credit count while ``lnk_rx_ready`` is low.
The bank resets are driven by the tile's sequencer and need nothing from the chip.

Power sequence and the regulator
--------------------------------

The tile asks for VDD_SF with ``sb_sf_pwr_en`` and expects ``sb_sf_pwrok`` back from the regulator. Both
are level signals. ``sb_sf_pwrok`` passes a two-stage synchronizer on ``clk_core``, and it must be high only
while VDD_SF is within its operating range. The sequencer waits for each edge without a time-out.

=====================================  =======================================================================
step                                   tile and regulator
=====================================  =======================================================================
after ``rst_core_n``                   ``sb_sf_pwr_en`` low until ``sb_sf_pwrok`` is seen low
power-up                               ``sb_sf_pwr_en`` rises, the regulator ramps VDD_SF and raises
                                       ``sb_sf_pwrok``
settle                                 64 cycles (57 ns) after the synchronized ``sb_sf_pwrok``
bank start                             clock gates open, bank resets held 8 cycles, then BIST if enabled and
                                       the init walk (512 cycles)
running                                ``lnk_rx_ready`` high, credits returned
park                                   on ``sb_park_req``: drain, flush walk (1,024 to 8,192 cycles), clamps,
                                       bank resets 8 cycles, clock gates closed
power-down                             ``sb_sf_pwr_en`` falls, the tile waits for ``sb_sf_pwrok`` low and then
                                       raises ``sb_park_ack``
unpark                                 ``sb_park_req`` low in the parked state, then power-up as above without
                                       ``INV_ALL``
=====================================  =======================================================================

A bring-up therefore takes the regulator's ramp plus about 590 cycles (0.52 us) without BIST. A park takes the
drain, the flush (0.91 us for an empty filter, about 7.3 us with every way valid) and the regulator's fall. A
low synchronized ``sb_sf_pwrok`` in any state from ``SETTLE`` to ``CLAMP`` is fatal. Both clamp groups close in
the next cycle, credits are withheld, ``STATUS.PWR_FATAL`` is set and only ``rst_core_n`` recovers. The bank
outputs are unknown for the three or four cycles that the synchronizer takes.

Test mode and scan
------------------

``test_mode`` is static. In test mode both root muxes pass ``scan_clk``, the bank clock gates are forced open,
both clamp groups are held open, the bank resets are released, ``sb_sf_pwr_en`` is forced high and
``sb_park_ack`` low. The tester must see ``sb_sf_pwrok`` high before the first shift, because the banks'
flip-flops are on the chains. Shift runs at 100 MHz with ``scan_en`` high.

=========  ================================================================  ====================================
chain      contents                                                          length in ``r19a``
=========  ================================================================  ====================================
0 to 7     ``clk_core`` tree: bank ``b`` chain ``c`` feeds tile chain        3,668 or 3,669
           ``2b + c``, followed by tile flip-flops
8          ``pclk`` tree                                                     24
=========  ================================================================  ====================================

Every stage is an ``SDFH`` flop with only a ``QN`` output, so each stage inverts. Synchronizer flip-flops are
not on the chains. The chain order is written by the flow, after placement, and changes with every run.

Memory BIST over APB
--------------------

All 20 SRAMs have BIST in the RTL, the four line buffer SRAMs in the tile and four in each bank. BIST runs only
in a bring-up, while the tile accepts no traffic.

#. Write 1 to ``CTRL.BIST_EN`` (offset 0x004).
#. Start a bring-up with ``rst_core_n`` or an unpark.
#. From six ``pclk`` cycles after the bring-up has started (``rst_core_n`` asserted, or ``sb_park_ack`` low),
   poll ``STATUS`` (0x008) until ``BIST_DONE`` (bit 6) reads 1. ``BIST_PASS`` (bit 7) is then valid.
#. Read ``BIST_FAIL`` (0x010) for the failing SRAMs: bits 3 to 0 for the line buffer, then four bits for each
   bank (tag 0, tag 1, sharer 0, sharer 1).

BIST overwrites the SRAMs, and the init walk that follows clears the filter. ``STATUS`` is read from a snapshot
of ``clk_core`` values that lags them by up to six ``pclk`` cycles, so a poll sooner after the start can still
show the previous result.

What the views leave out
------------------------

The hand-off check was run on ``r19a``'s routed databases with views written again by the current abstract
step, at SS, TT and FF for both levels (``r19a``'s own hand-off folder failed on supplies and timing at every
corner, because its Liberty files had no ``pg_pin`` groups, no derate and one clock-to-output table). The pins,
supplies and pin edges of both levels pass. The timing compares the port slacks of the views, derated as a
user derates them, with those of the routed level.

.. table:: Hand-off check on ``r19a``'s databases, largest difference of view minus routed port slack (ps)

   ===========  =======  ===========  ==========  ============  ===========  =======
   level        corner   input setup  input hold  output setup  output hold  result
   ===========  =======  ===========  ==========  ============  ===========  =======
   ``sf_bank``  slow     -0.0         -0.0        +0.0          -0.0         pass
   ``sf_bank``  typical  +0.0         -0.0        +0.0          -0.0         pass
   ``sf_bank``  fast     -0.0         +0.0        +0.0          +0.0         pass
   ``sf_tile``  slow     +0.0         +0.0        +0.0          -0.0         pass
   ``sf_tile``  typical  -0.0         -0.0        +0.0          -0.0         pass
   ``sf_tile``  fast     -0.0         -0.0        +0.0          -0.0         pass
   ===========  =======  ===========  ==========  ============  ===========  =======

A positive figure means that the view promises more slack than the routed level has. Every difference rounds to
0.0 ps, because the output arcs are measured at the load that the check uses (section Hand-off). At 5 fF the
check therefore tests the chain from the routed arrival to a timer reading the view (the derates, the early arcs
and the clock tree paths), not the extrapolation to other loads. Without the wire's growth the tile's views miss
again (``make handoff-check-test``). ``mesh1_valid`` is the largest case. Its wire of about 20 fF delays it by
40.7 ps at SS without load and by 57.2 ps with 5 fF, while its driver's pin moves by 0.8 ps, where the driving
cell's own table gives 9.7 ps.

These limits of the timing views remain:

* An input-to-output arc keeps the late delay alone, which is optimistic for hold at the receiver, and the
  load dependence that ``write_timing_model`` gives it. The tile has 317 of them, from the APB address, select,
  enable and write inputs to ``apb_prdata`` and ``apb_pslverr``, and from ``test_mode`` to ``sb_park_ack`` and
  ``sb_sf_pwr_en``. The check times only ``clk_core`` paths, which use none of them.
* The clock-to-output arcs are measured at the constraints' load of 5 fF on every output and extrapolated to
  other loads, the wire's growth in a straight line. Their transition tables are still those of the driving
  cell with the whole load on its pin, and they were not compared with the routed slew at the port.
* The arcs of ``pclk`` and ``scan_clk`` are written in the same way as those of ``clk_core``, but the check
  times only ``clk_core``.

The abstracts and models also leave these out:

* The tile's LEF obstructs its whole bounding box on every layer from M1 to M9, the notch included. The link
  layer block can be placed in the notch only after the obstruction is cut back to the L (the outline table
  above gives the notch).
* The Liberty files have no power figures that match the workload and no noise or signal-integrity data.
  Power and IR figures come from the sign-off analysis only.
* Both SRAM types have typical-only Liberty views (``fakeram7_64x256`` and ``fakeram_256x128``), used at every
  corner, so SRAM paths at SS and FF are estimates even with the 10% derate that the views carry for them.
* The SPEF comes from one extraction corner and is used with every Liberty corner.
* The files ``LEVEL_CORNER.insertion`` beside the views give the mean late ``clk_core`` arrival at the level's
  registers for the tile's own clock tree step, and ``make handoff`` does not copy them. For the bank they
  are 164.6 ps at SS, 105.3 ps at FF and 126.7 ps at TT. For the tile they read 775.0 ps at SS. The tile's
  clock tree paths in its Liberty files are the figures for the chip's clock tree.
* The UPF names the clamps by their RTL hierarchy (``u_bank_port0/u_clamp_data/g_bit[0]/u_and``). The flat
  netlist names the same cells ``u_bank_port0.u_clamp_data.g_bit[0].u_and``.
* ``func.sdc`` sources the sign-off library for ``at_mean_arrival``. The written SDC (``sf_tile.sdc``) does not
  need it, because it names the reference register pin directly.

Known limitations
-----------------

Every open item is listed with its figure and cause in ``signoff/pending``. The table gives the figures of
``r19a`` at the tile. The bank passed sign-off in the same run.

==========================  ====================================================  ===============
item                        ``r19a``                                              target
==========================  ====================================================  ===============
detailed routing            26,078 violations after two iterations, most in the   none
                            hub and at ``u_bank1``'s corner into the arm
global routing              total overflow 483                                    none
DRC                         3,306 markers in 17 rules                             none
LVS                         767 shorts, from the router's shorts                  none
setup, func                 -664.3 ps at SS, -447.7 ps at TT, -317.5 ps at FF     at least 0
hold, func                  -71.9 ps at SS, -100.9 ps at FF                       at least 0
port register skew          49.3 ps at SS, 75.2 ps at FF                          at most 44.4 ps
clock slew                  459.7 ps at TT on 423 register clock pins             at most 60 ps
static IR drop, tile        VDD 8.33%, VSS 10.71%, VDD_SF 3.37%                   at most 2.0%
static IR drop, bank        VDD 0.20%, VSS 0.29%                                  at most 0.4%
four-state reset, netlists  230 unknown values on control outputs                 none
flat timing, both levels    func setup -664.3 ps and hold -128.6 ps at SS         at least 0
==========================  ====================================================  ===============

Until the tile is signed off, its timing model reflects a layout that does not meet its own targets. The port
figures of the model are those of ``r19a``'s routing, with its violations, and a later run will move them.
