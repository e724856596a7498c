# Utahite-SF

Utahite-SF is the snoop filter and response distributor of one coherent-link gateway tile, in ASAP7 at
1.125 GHz. Responses from the remote socket enter on a credit-based link port, their data waits in a 128-line
buffer, and their headers are looked up in one of four filter banks, which record which of the 32 local
clusters hold each remote-homed line. A crossbar sends every response and back-invalidation to one of four
mesh ports. The banks are hardened once, placed four times and sit on a switched supply (VDD_SF), and the
tile parks and unparks them through a power sequencer.

![Placed tile](doc/images/sf_tile_placed.png)

The placed tile of run `r26g`, on the committed floorplan: the link layer's notch at the top left, the four
banks, the buffer SRAMs in two rows west of the hub's middle with the read selects in the gap between them, and
the output stages of mesh ports 2 and 3 at the end of the hub arm on the right.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| responses at ingress, peak workload | 1,000 a kcycle | 1,000 | `r8_bank_routed` (bench), commit 286eec3 |
| lookups of one bank | 500 a kcycle | 500 | `r8_bank_routed` (bench) |
| ingress to egress, no contention | at most 10 cycles | 10 | `r8_bank_routed` (bench) |
| mutants caught, tile (all, control) | 26 of 30, 14 of 20 | 27, 18 | `signoff --only mutants` on the bench and RTL of commit 655119f (`build/signoff/bench26`) |
| mutants caught, bank (all, control) | 26 of 30, 14 of 20 | 29, 16 | `r33` bank sign-off |
| coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff --only coverage`, commit 3c7601e |
| tile logic cells (synthesized, buffers and banks aside) | 17,000 planned, at most 51,000 | 45,703 | `signoff --only size`, commit efecda2 |
| bank cells (placed, taps aside) | 25,000 planned, at most 50,000 | 21,170 | `r14_make_signoff` |
| bank utilization | 52% | 54.5% (routed, fill aside) | `r19a`, and `r14_make_signoff` |
| bank outline | rectangle, 1:1 to 2:1, at most 17,100 um² | 125.55 x 135.54 um, 17,017 um² | `r8_bank_routed` |
| tile outline | at most 145,000 um² of bounding box | 412.67 x 318.87 um, 131,587 um² | `r22` (floorplan of commit 580a918) |
| bank setup and hold slack, routed, SS and FF | at least 0 | +18.8 ps, +7.4 ps (`r33`: +1.8 ps, +6.8 ps) | `r36` (`make signoff`, commit 52b1828) |
| bank static IR drop on VDD_SF (its own share) | at most 0.4% | 0.29%, estimate | `r14_make_signoff` |
| bank sign-off checks | SIGNOFF PASS in one run | SIGNOFF PASS, own checks 2 of 2 | `r36` (`make signoff`), as in `r33`, `r31`, `r30`, `r28` and `r26` |
| bank DRC and router violations | none | 0 and 0 | `r8_bank_routed` |
| tile setup slack after placement, SS | no worse than -44 ps | +43.6 ps with ideal clocks after the placed repair's 60 ps margin (the repair's own figure, estimate) | `r36` (`make signoff`), the committed floorplan |
| tile setup slack after the tree step, SS | at least 0 | -21.8 ps, 40 endpoints, -0.32 ns, worst on a line buffer SRAM input (the repair's own figure, estimate) | `r36` |
| tile setup slack at global route, SS | at least 0 | not read in `r33`; -19.6 ps, 27 endpoints, -0.10 ns in `r31` (probe, estimate) | `r31`'s global-route database |
| tile clock insertion at SS, bank registers | about 510 ps (the specification, Clock distribution) | mean `clk_core` arrival 483.8 ps after the tree step, 489.9 ps in the sign-off run | `r36` |
| SLVT share | at most 32% | bank 0%, tile 9.8%, tile with banks 4.2% | own check on `r19a`'s final databases |
| scan chains | every flop but synchronizers | bank 2 x 2,301, tile 8 x 3,668 or 3,669 and 1 x 24, banks' flops included | scan shift simulation, SCAN PASS (9 chains) on `r19a`'s final netlists |
| clk_core at the tile, routed | 1.125 GHz at SS, 0.63 V, 100 C | -74.9 ps setup at SS (430 endpoints, the ports' release paths into their output stages), hold -8.7 ps at SS and -5.9 ps at FF on one scan input, -6.3 ps at FF in `shift` | `r36` sign-off run |
| clk_core at the tile, after the timing ECO | 1.125 GHz at SS | -56.9 ps setup at SS (103 endpoints), hold -6.4 ps at FF (`scan_in[8]` in `banks_off`), 107 slew pins | `r33e` sign-off run (`make tile-eco` on `r33`) |
| tile global routing | no overflow | 0 in `r36` (13.5 min), `r33` and `r31`; 19 after ten iterations with the SRAMs abutting (`r26g`), 988 with the block centred (`r22`) | `r36`, `r33`, `r31` (`make signoff`) |
| tile detailed routing | no violations | 0 after nine iterations (48,912, 15,308, 13,984, 965, 79, 15, 11, 11, 0), 1 h 8 min at 14 threads, 28.6 GB; sign-off routing, DRC and LVS pass | `r36` (`make signoff`) |
| static IR drop on VDD and VDD_SF at the tile | at most 2.0% | VDD 1.72%, VDD_SF 1.66%, VSS 1.44% on the routed tile (estimates: typical SRAM views) | `r36` sign-off run |
| port register skew at the tile | at most 44.4 ps | 42.0 ps (`r33`: 23.1 ps); clock-pin slew at TT 48.0 ps against 60 ps | `r36` sign-off run |

Power and IR figures rest on the SRAMs' typical-only Liberty views and the specification's power per SRAM,
and placed slack on estimated wires, so they are estimates.

## Status

**The design is not signed off.** The bank is signed off (`sf_bank: SIGNOFF PASS; own checks 2 of 2 passed` in
`r36`, a `make signoff` from a clean clone of commit 52b1828 next to the project; setup +18.8 ps, hold +7.4 ps).

The tile went to GDS in `r36` with the line buffer's BIST mend (`runs/r36_line_buffer_bist.rst`). Its sign-off
run reads `SIGNOFF OPEN`: 27 items pass, among them routing, DRC, LVS, IR drop (VDD 1.72%, VDD_SF 1.66%,
VSS 1.44%), crossings, equivalence, the bench, gate simulation, constraints and every clock item (port skew
42.0 ps against 44.4 ps, clock-pin slew 48.0 ps at TT), and only the two pending items fail:

* setup -74.9 ps at SS over 430 endpoints, the ports' release registers into their output stage entries. On
  these paths the data part grows by about 130 ps from the tree step's placement estimate to the routed wires,
  and the launch and capture clocks share only the root, so the 5% OCV on both costs about 45 ps more;
* hold -8.7 ps at SS and -5.9 ps at FF on one scan input path, and -6.3 ps at FF in `shift` over 7 endpoints;
* 821 pins over the slew limit at SS, worst 0.549 ns on an output stage clock gate's test enable.

The timing ECO (`make tile-eco`, outside `make signoff` and CI) has not run on `r36`. On `r33`'s routed database,
with the script of commit 859d34e and 100 setup moves a phase (`r33e`), it routed to its end with no violation,
and its sign-off run read setup -56.9 ps at SS over 103 endpoints and 107 pins over the slew limit. Size,
equivalence and the synthesized netlist's gate simulation could not run from the ECO's folder, and `levels`
did not find the bank's run, so that run left out the bank's power. `make signoff TILE_ROUTED=tile-eco-take`
signs off the ECO's database instead of the flow's; it has not run in a `make signoff`.

On `r36`'s final databases the own checks pass the final floorplan check, scan shift (SCAN PASS, 9 chains), both
four-state reset simulations, the power cycle, the clamp trace, SLVT share, utilization, channels, clock skew
(port registers within 24.7 ps of their mean) and the final UPF check. Flat timing fails on the design's own
misses above (func at SS: setup -74.9 ps, hold -11.1 ps). The hand-off check and the hand-off IR drop did not
finish in `r36`: `make signoff`'s hand-off step places the tile again (the placed bank's views are rewritten, and
the flow's placement step follows file dates; the routed tile is not touched), and the run was stopped there. On
`r33`'s databases both passed. Every open item is listed in `signoff/pending` with its figure and cause.

The RTL changed after its freeze (commit 909f969) for four faults of the APB registers and the power sequencer
(commits d37da8f and a4c62b3) and for the line buffer's BIST (commit 52b1828). `STATUS`, `BIST_FAIL` and
`PERR_COUNT` cross to `pclk` as one snapshot, the APB port answers every transfer with `PSLVERR` while it is in
reset, and `BIST_DONE` falls when an unpark with BIST starts. Every bring-up with `BIST_EN` set tests all 20
SRAMs, the line buffer's four included. The testbench checks each of these, and the unit testbench of
`sf_apb_regs` (`make apb-regs-test`, in CI) reads the snapshot against skewed inputs (`tb/README.rst`). Reads of
`STATUS`, `BIST_FAIL` and `PERR_COUNT` after `presetn` wait for a snapshot from `clk_core`, so they do not
complete while `clk_core` is stopped.

The integration notes are in `doc/integration.rst`.

### Limits of the own checks

* The four-state reset simulation of gate netlists passes only with a 10 ps clock-to-output time in the flops'
  models; with none it misses on a zero-delay race of the simulation.
* The UPF check and the clamp trace look for the sources of a bank's enable at most six gates back, buffers and
  inverters aside. The UPF check's own quick synthesis, used only where the flow has not synthesized the tile,
  keeps the hierarchy and reports 472 faults on this machine's OpenROAD; `make ci` runs it on the flow's netlist.
* The planted faults of the power-cycle simulation already show at power-on, not first at the park.
* No check ties the scan chain ends to their pins.
* The hand-off check times the views at the constraints' 5 fF load alone.
* The testbench sees the clamp enables only through the bank outputs, so a fault in which one bank's two enable
  copies differ passes it.

## Layout of the repository

| path | contents |
|---|---|
| `doc/spec.rst` | the specification: function, pipeline, floorplan, clocking, power, implementation, sizes and margins |
| `doc/interface.rst` | ports, registers, messages, ordering, resets and the power sequence, enough to verify from |
| `doc/design_review.rst` | the review table of the plan, with the fix and the test or run for each case |
| `doc/integration.rst` | integration notes: outline and pins, bumps and currents, clocks, budgets, resets, power sequence, test, BIST, limitations |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `bank/`, `tile/`; `macros/` holds the SRAM simulation models |
| `tb/` | the tile testbench, its reference model and the fault-injection package |
| `model/` | Murphi models of the inclusion protocol and the bank pipeline |
| `constraints/` | SDC for each level and mode, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts for both levels |
| `upf/` | the power intent of both domains |
| `signoff/` | sign-off configurations, locked limits, the tile's generated bump feed points and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, four-state simulations, clamp trace, SLVT share, utilization, channels and skew, flat timing, UPF, CI steps |
| `tests/cases/` | bad inputs and their generators, which the own checks must reject |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog for the four-state simulations, KLayout and ImageMagick for the pictures, and Debian's `rumur`
for `make model`, which runs outside CI. The tile's pclk tree balance (`flow/common/tree_balance.tcl`) reads
mean clock arrivals with a procedure of the installed `signoff`'s Tcl library, so the tile's flow needs
`signoff` too. The SRAM models in `rtl/macros/` stand in for the kit's macros in
simulation only, because the kit ships an empty stub for `fakeram7_64x256` and a model of `fakeram_256x128`
that ORs writes into the word.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the lock comparison, design, bench, mutants
and coverage at both levels, the unit testbench of the APB registers with its planted fault, the test of the
ECO's take with its planted fault, the bank through
placement, the early checks of both levels, the floorplan check
of the bank with its planted faults, the UPF check, the bank's scan shift simulation and chain faults, and
the RTL reset simulation and clamp trace with their planted faults. It prints a closing tally.

| target | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make bank-place`, `make bank-abstract` | the bank to detailed placement, and its placed LEF and Liberty views |
| `make bank-eco`, `make tile-eco` | a timing repair on a level's routed database, routed and filled again, with the final report and GDS in `build/flow/LEVEL/eco/` (sign-off reads it with `-D results=...`): slew and capacitance repair, then setup (the tile's on its worst endpoint, 100 moves a phase by default, `TILE_ECO_SETUP_ARGS`) and hold; the routed guides serve as every net's global route, and the touched nets are rerouted with those whose kept wire ends on a pin at a routing-grid line. Neither is part of `make signoff`; `make signoff TILE_ROUTED=tile-eco-take` signs off the tile's ECO instead of its flow database (not yet run in a `make signoff`). `tile-eco-take` runs the ECO again only when a stamp of its inputs (the flow's final database, `flow/common/eco.tcl`, `flow/eco.mk` and the setup arguments) differs from the one that the ECO wrote, and the ECO takes the route's threads (`TILE_ECO_CORES`) |
| `make bank-final`, `make bank-views` | the bank to GDS, and its views from the routed database, one corner a session |
| `make tile-place` | the tile to global placement on the placed bank's views |
| `make tile-placed` | the tile to detailed placement on the placed bank's views, beside the bank's tree and routing |
| `make tile-final`, `make tile-views` | the tile's tree, routing and GDS on the routed bank's views (after `tile-placed`, whose bank LEF must equal the routed one), and its own views |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels to GDS, `signoff run` and the own checks at each level, one verdict line each; the bank's sign-off runs beside the tile's flow, the own checks beside each sign-off run, and the command fails unless both levels pass (the flow takes 8 threads, `FLOW_CORES`, and the tile's detailed routing and the steps after it 14, `TILE_ROUTE_CORES`, since nothing else runs then; each sign-off run takes 14 threads, `SIGNOFF_FINAL_CORES`) |
| `make flat-timing` | the tile with both levels' routed netlists and parasitics, every mode and corner |
| `make floorplan-check-tile` | the tile's floorplan check, after `tile-place` |
| `make model` | both Murphi models and their seeded faults |
| `make upf-check` | reads the UPF in OpenROAD and checks it against the synthesized netlist |
| `make apb-regs-test` | the unit testbench of `sf_apb_regs` at two seeds, and on the planted bit-by-bit crossing of `tests/cases/apb_regs_bitwise.sv`, which must fail |
| `make eco-take-test` | `tile-eco-take` with a stand-in for the flow in six cases (first take, taken again, other content, same content but newer, other arguments, a failing ECO), and on `tests/cases/eco_take/eco_by_dates.mk`, a take by file dates, which must miss |
| `make upf-final` | reads each level's UPF against its final netlist and checks every clamp that the tile's UPF names |
| `make handoff-check` | reads each level's LEF and Liberty from `build/handoff` in a fresh session and compares pins and port timing with the routed database at each corner |
| `make ir-handoff` | the static IR drop of both levels added, on each rail at 1.25 times the peak workload's power, from the routed databases and both sign-off power runs (after them, in `make signoff`) |
| `make integration-tables RUN=name` | the generated tables of the integration notes (`doc/integration_pins.rst`) from the routed tile |
| `make images` | the pictures in `doc/images/`, reduced from the flow's pictures |

Build outputs go to `build/`, which may be a link to a cache folder.
