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
| mutants caught, tile (all, control) | 26 of 30, 14 of 20 | 28, 17 | `signoff --only mutants` on the bench of commit f47becb |
| mutants caught, bank (all, control) | 26 of 30, 14 of 20 | 29, 16 | `signoff --only mutants` on the bench of commit f47becb |
| coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff --only coverage`, commit 3c7601e |
| tile logic cells (synthesized, buffers and banks aside) | 17,000 planned, at most 51,000 | 45,703 | `signoff --only size`, commit efecda2 |
| bank cells (placed, taps aside) | 25,000 planned, at most 50,000 | 21,170 | `r14_make_signoff` |
| bank utilization | 52% | 54.5% (routed, fill aside) | `r19a`, and `r14_make_signoff` |
| bank outline | rectangle, 1:1 to 2:1, at most 17,100 um² | 125.55 x 135.54 um, 17,017 um² | `r8_bank_routed` |
| tile outline | at most 145,000 um² of bounding box | 412.67 x 318.87 um, 131,587 um² | `r22` (floorplan of commit 580a918) |
| bank setup and hold slack, routed, SS and FF | at least 0 | +1.8 ps, +6.8 ps | `r31` (`make signoff`, commit 67a054f), as in `r30`, `r28`, `r26` and `r19a` |
| bank static IR drop on VDD_SF (its own share) | at most 0.4% | 0.29%, estimate | `r14_make_signoff` |
| bank sign-off checks | SIGNOFF PASS in one run | SIGNOFF PASS, own checks 2 of 2 | `r31` (`make signoff`), as in `r30`, `r28` and `r26` |
| bank DRC and router violations | none | 0 and 0 | `r8_bank_routed` |
| tile setup slack after placement, SS | no worse than -44 ps | +51.3 ps with ideal clocks after the placed repair's 60 ps margin (estimate, probe) | `r31` (`make signoff`), the committed floorplan |
| tile setup slack after the tree step, SS | at least 0 | -28.9 ps, 99 endpoints, -0.84 ns (estimate) | `r31` |
| tile setup slack at global route, SS | at least 0 | -19.6 ps, 27 endpoints, -0.10 ns, worst from `mesh3_ready` into port 3's select copies, no bank-output path among the worst (estimate) | `r31`'s global-route database (probe) |
| tile clock insertion at SS, bank registers | about 510 ps (the specification, Clock distribution) | 617.0 to 621.9 ps at the bank pins with the banks' insertion (estimate; 553.0 to 569.0 ps in `r30`; the leaves of two buffer SRAMs see up to 205 ps of input slew and set the balance target) | `r31` tree step |
| SLVT share | at most 32% | bank 0%, tile 9.8%, tile with banks 4.2% | own check on `r19a`'s final databases |
| scan chains | every flop but synchronizers | bank 2 x 2,301, tile 8 x 3,668 or 3,669 and 1 x 24, banks' flops included | scan shift simulation, SCAN PASS (9 chains) on `r19a`'s final netlists |
| clk_core at the tile, routed | 1.125 GHz at SS, 0.63 V, 100 C | -110.0 ps setup at SS (563 endpoints, the ports' release paths into their output stages), -6.6 ps hold at FF (3 endpoints, `meshQ_ready`), with the flow's extraction (probe); `r30`'s sign-off: -259.3 ps (two scan inputs, now false), then -103.5 ps | `r31` routed database; `r30` sign-off run |
| tile global routing | no overflow | 0 after 10 extra iterations (31.4 min with pin access) in `r31`; 0 with resistance-aware layer assignment in `r30` (23.4 min; 19.4 min in `r28`); 0 after 11 congestion iterations without it (`r27`); 19 after ten (`r26g`), 207 with the rows abutting (`r25c`), 988 with the block centred (`r22`) | `r31`, `r30` (`make signoff`) |
| tile detailed routing | no violations | 0 after seven iterations in `r31` (51,968, 17,758, 15,784, 1,251, 153, 7, 0), 2 h 31 min at 14 threads beside other runs; 0 after nine in `r30` (2 h 3 min), with the pins clear of the M5 straps; `r28` stalled near 100 (pins against the straps), `r19a` ended with 26,078 after two iterations on the old floorplan | `r31`, `r30` (`make signoff`); `r28`; `r19a` sign-off run |
| static IR drop on VDD and VDD_SF at the tile | at most 2.0% | VDD 1.80%, VDD_SF 1.66%, VSS 1.44% on the routed tile (estimates: typical SRAM views); VDD 8.33%, VSS 10.71% with the old grid | `r30` sign-off run; `r19a` sign-off run |
| port register skew at the tile | at most 44.4 ps | within the limit at SS, TT and FF; clock-pin slew at TT 69.9 ps against 60 ps on 36 store leaves | `r30` sign-off run |

Power and IR figures rest on the SRAMs' typical-only Liberty views and the specification's power per SRAM,
and placed slack on estimated wires, so they are estimates.

## Status

**The design is not signed off.** The bank is signed off (`sf_bank: SIGNOFF PASS; own checks 2 of 2 passed`
in `r30`, `make signoff` from a clean checkout next to the project, with the same figures as `r28`, `r26` and `r19a`).
The tile went to GDS in `r19a` with its old floorplan and failed sign-off on routing, DRC, LVS, slack, clocks,
electrical limits and IR drop.

Since then the tile's floorplan has been revised from a measurement of `r19a`'s wire (`runs/r20_tile_wire_demand.rst`,
`runs/r21_tile_floorplan_revision.rst`): the hub arm is 48 um high, the mesh 2 and 3 pins spread over the arm's end,
and placement density is 0.45. The grid and bumps were redesigned at the causes of the IR drop, the banks get their
clock through a trunk of their own, and the tree step repairs setup on its worst endpoints. The revision was
reviewed (rows 22 to 31 of `doc/design_review.rst`). The buffer SRAMs stand 20 um west of the hub's middle in
two rows with a 16.2 um gap, and global route reaches no overflow with resistance-aware layer assignment
(`runs/r26_tile_sram_gap.rst`, `runs/r28_tile_resistance_aware.rst`).

In `r30` (`make signoff`) the tile's detailed routing ended with no violation for the first time on the committed
floorplan, after nine iterations, once the M5 pins kept clear of the M5 supply straps; `r28` had stalled near 100
markers between pins and straps (`runs/r30_tile_pins_and_route.rst`). On that routed tile sign-off passes routing, DRC, LVS
and IR drop (VDD 1.80%, VDD_SF 1.66%, VSS 1.44% against 2.0%). It fails setup at SS (-259.3 ps on two scan
inputs timed in the functional mode, and down to -103.5 ps on the output stages of mesh port 2 and the buffer
SRAMs' address paths from `u_bank0`'s messages), hold at FF on two endpoints (-5.0 ps), the slew limit on 525
pins at SS, and one crossing entry, which the next run's configuration fixes. The bank's messages reach
clamps that placement drew 175 um into the hub, so the bank's output stage drives that wire; moving the clamps
to the pins alone made their shared enable the worst path instead. The port register skew now passes; the clock-pin slew at TT
misses on 36 store leaves (69.9 ps against 60 ps). The tile's own checks had not all ended when the work was landed.

In `r31` (`make signoff`, `runs/r31_tile_clamps_at_pins.rst`) each bank's clamps take their enables from a
register pair of their own in the power sequencer (design review rows 32 to 36), and the clamps are held at the
bank pins through global placement. The bank's outputs then drive only a stub to their clamps: the tree step
ended at -28.9 ps (-108.5 ps in `r30`) and global route at -19.6 ps over 27 endpoints (-46.2 ps over 37), with no
bank-output path among the worst. `scan_in` is false in the functional modes. The bank passed again (SIGNOFF
PASS, own checks 2 of 2). The tile's detailed routing ended with no violation after seven iterations, but setup
on the routed tile reads -110.0 ps at SS over 563 endpoints (flow extraction, probe): routing cost the ports'
release paths into their output stages about 90 ps against the global-route estimate. The timing ECO that should
take those up now repairs past its old stop on `r30` (-103.5 to -40.2 ps by its own figures) but has not yet
been routed to its end. The tile's sign-off run of `r31` had passed 15 items (crossings 12 of 12, equivalence and gate simulation among
them) and left slack (setup -110.0 ps at SS, hold -0.8 ps at FF) and electrical (629 pins over slew at SS) open
when the work was landed, and was stopped.

The four-state reset simulation of `r19a`'s gate netlists missed by a zero-delay race in the simulation, not in
the netlists, and passes with a 10 ps clock-to-output time in the flops' models. The power cycle now runs on the
gate netlists of both levels, and the UPF names every clamp and is read against the final netlists. The hand-off
views now carry their supplies, setup and hold margins with the levels' derates and early clock-to-output
arcs, and each clock-to-output arc carries the growth with load of the wire between its driver and the port.
Checked against `r19a`'s routed databases (`make handoff-check`, views written again by the current abstract
step) both levels' views pass at SS, TT and FF; the tile's missed by up to 10.3 ps before that change. Flat timing now reads each net across a bank's edge whole, and the hand-off IR drop
of both levels added is an own check (`make ir-handoff`). The integration notes are in `doc/integration.rst`.
Every open item is listed in `signoff/pending` with its figure and cause. The RTL is frozen from commit 909f969
on (see the specification, section Verification).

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
and coverage at both levels, the bank through placement, the early checks of both levels, the floorplan check
of the bank with its planted faults, the UPF check, the bank's scan shift simulation and chain faults, and
the RTL reset simulation and clamp trace with their planted faults. It prints a closing tally.

| target | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make bank-place`, `make bank-abstract` | the bank to detailed placement, and its placed LEF and Liberty views |
| `make bank-eco`, `make tile-eco` | a timing repair on a level's routed database, routed and filled again, with the final report and GDS in `build/flow/LEVEL/eco/` (sign-off reads it with `-D results=...`); the routed database's guides are loaded as every net's global route before the repair, the tile's setup repair works on its worst endpoint for 40 moves a phase, and the touched nets are rerouted with those whose kept wire ends on a pin at a routing-grid line; the tile's ECO has not yet been routed to its end |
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
| `make upf-final` | reads each level's UPF against its final netlist and checks every clamp that the tile's UPF names |
| `make handoff-check` | reads each level's LEF and Liberty from `build/handoff` in a fresh session and compares pins and port timing with the routed database at each corner |
| `make ir-handoff` | the static IR drop of both levels added, on each rail at 1.25 times the peak workload's power, from the routed databases and both sign-off power runs (after them, in `make signoff`) |
| `make integration-tables RUN=name` | the generated tables of the integration notes (`doc/integration_pins.rst`) from the routed tile |
| `make images` | the pictures in `doc/images/`, reduced from the flow's pictures |

Build outputs go to `build/`, which may be a link to a cache folder.
