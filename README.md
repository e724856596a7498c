# Utahite-SF

Utahite-SF is the snoop filter and response distributor of one coherent-link gateway tile, in ASAP7 at
1.125 GHz. Responses from the remote socket enter on a credit-based link port, their data waits in a 128-line
buffer, and their headers are looked up in one of four filter banks, which record which of the 32 local
clusters hold each remote-homed line. A crossbar sends every response and back-invalidation to one of four
mesh ports. The banks are hardened once, placed four times and sit on a switched supply (VDD_SF), and the
tile parks and unparks them through a power sequencer.

![Routed bank](doc/images/sf_bank_routed.png)

The routed bank (run `r19a`, `make signoff`): the pipeline, queue and walker against the west edge with its ports,
and the four tag and sharer SRAMs in a row against the east edge.

**The design is not signed off.** `make signoff` has built both levels from a clean checkout (`r19a`, commit
138af53, `runs/r19_make_signoff.rst`). The bank passed again: `sf_bank: SIGNOFF PASS; own checks 2 of 2 passed`.
The tile went through its whole flow to GDS and views with the balanced clock tree, the clamp guard, the scan
clock's port buffer and the hub's cut straps: global route ended at a total overflow of 483 (`r16b` 1,561) and
detailed routing at 26,078 violations after its two iterations. Its verdict line reads
`sf_tile: SIGNOFF FAIL; own checks 10 of 12 passed (failed: xsim-reset-gates flat-timing)`. Sign-off failed on a
crossing entry that named the wrong bit of a register (commit e6e91d8 mends it) and on the pending row of the
tile's record, which the run then wrote, and it leaves routing, DRC, LVS shorts, slack, clocks, electrical
limits and IR drop open. The four-state reset simulation of the gate netlists misses, for a cause not yet read.
The run took 4 h 53 min after a restart in its first 21 minutes. The tree step's new hold delay took 44 minutes
off that step on the same placement (`r19h`), and has not yet been through a whole run.
The RTL is frozen from commit 909f969 on (see the specification, section Verification).
Every open item is listed in `signoff/pending` with its figure and cause.

![Routed tile, first pass](doc/images/sf_tile_routed.png)

The routed tile of `r19a`: the four banks, the buffer SRAMs between them, and the router's 26,078 remaining
violations (white) over the hub and at the arm's end.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| responses at ingress, peak workload | 1,000 a kcycle | 1,000 | `r8_bank_routed` (bench), commit 286eec3 |
| lookups of one bank | 500 a kcycle | 500 | `r8_bank_routed` (bench) |
| ingress to egress, no contention | at most 10 cycles | 10 | `r8_bank_routed` (bench) |
| mutants caught, tile (all, control) | 26 of 30, 14 of 20 | 28, 17 | `signoff --only mutants`, commit 3c7601e |
| mutants caught, bank (all, control) | 26 of 30, 14 of 20 | 29, 16 | `signoff --only mutants`, commit 3c7601e |
| coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff --only coverage`, commit 3c7601e |
| tile logic cells (synthesized, buffers and banks aside) | 17,000 planned, at most 51,000 | 45,703 | `signoff --only size`, commit efecda2 |
| bank cells (placed, taps aside) | 25,000 planned, at most 50,000 | 21,170 | `r14_make_signoff` |
| bank utilization | 52% | 54.5% (routed, fill aside) | `r19a`, and `r14_make_signoff` |
| bank outline | rectangle, 1:1 to 2:1 | 125.6 x 135.5 um | `r8_bank_routed` |
| bank setup and hold slack, routed, SS and FF | at least 0 | +1.8 ps, +6.8 ps | `r19a` (`make signoff`), commit 138af53; the same in `r14_make_signoff` |
| bank static IR drop on VDD_SF (its own share) | at most 0.4% | 0.29%, estimate | `r14_make_signoff` |
| bank sign-off checks | SIGNOFF PASS in one run | SIGNOFF PASS (26 checks; lock not applicable in a clone outside the project folder), own checks 2 of 2 | `r19a` (`make signoff`), commit 138af53; SIGNOFF PASS also in `r14_make_signoff` (27 checks) and on the database of `r8_bank_routed` (28 checks) |
| bank DRC and router violations | none | 0 and 0 | `r8_bank_routed` |
| tile setup slack after placement, SS | no worse than -44 ps | -35.4 ps with scan, 12 endpoints (estimate) | `r19a` (`make signoff`), commit 138af53 |
| SLVT share | at most 32% | bank 0%, tile 9.8%, tile with banks 4.2% | own check on `r19a`'s final databases |
| scan chains | every flop but synchronizers | bank 2 x 2,301, tile 8 x 3,668 or 3,669 and 1 x 24, banks' flops included | scan shift simulation, SCAN PASS (9 chains) on `r19a`'s final netlists |
| clk_core at the tile, routed | 1.125 GHz at SS, 0.63 V, 100 C | -664.3 ps setup at SS, -100.9 ps hold at FF | `r19a` sign-off run |
| tile global routing | no overflow | total overflow 483 after ten congestion iterations | `r19a` |
| tile detailed routing | no violations | 26,078 after two iterations (the flow's setting); 3,306 DRC markers, 767 LVS shorts | `r19a` sign-off run |
| static IR drop on VDD and VDD_SF at the tile | at most 2.0% | VDD 8.33%, VSS 10.71%, VDD_SF 3.37% | `r19a` sign-off run |
| port register skew at the tile | at most 44.4 ps | 49.3 ps at SS, 75.2 ps at FF; 38.9 ps on the tree database (own check, estimate) | `r19a` sign-off run and own check |

Power and IR figures rest on the SRAMs' typical-only Liberty views and the specification's power per SRAM,
and placed slack on estimated wires, so they are estimates.

## What is closed and what is open

Closed: the interface and the specification, two Murphi models (`make model`) whose counterexamples are bench
cases, the whole RTL at full size, a self-checking tile testbench of twelve runs with its reference model,
mutants and coverage at both levels in CI, the constraints of every mode, the UPF, scan insertion and chain
checks at both levels, the bank through clock tree, routing, GDS, views and a passing sign-off run from
`make signoff`, the tile's placement with scan within its target, `make signoff` from a clean checkout through
both levels with the tile's figures recorded in `runs/signoff.csv` (`r19a`), the clamp trace on the final
netlist, and RTL freeze.

Open: the tile's routing in the hub and at `u_bank1`'s corner into the arm (26,078 router violations after two
iterations), its setup after the clock tree (not repaired) and after routing (-664.3 ps), hold after routing
(-100.9 ps at FF), the port register skew (49.3 ps at SS against 44.4 ps) and clock slew, IR drop (VDD 8.33%,
VSS 10.71%), the reset simulation of the gate netlists, and flat timing. `signoff/pending` holds one row for each.

## Layout of the repository

| path | contents |
|---|---|
| `doc/spec.rst` | the specification: function, pipeline, floorplan, clocking, power, implementation, sizes and margins |
| `doc/interface.rst` | ports, registers, messages, ordering, resets and the power sequence, enough to verify from |
| `doc/design_review.rst` | the review table of the plan, with the fix and the test or run for each case |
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
| `make bank-eco`, `make tile-eco` | a timing repair on a level's routed database, routed and filled again, with the final report and GDS in `build/flow/LEVEL/eco/` (sign-off reads it with `-D results=...`); setup repair there sizes and swaps but does not rebuffer, since `repair_timing` stopped with RSZ-0074 on the routed bank with rebuffering on, and its detailed route reroutes the whole level (about 27 minutes for the bank at 4 threads) |
| `make bank-final`, `make bank-views` | the bank to GDS, and its views from the routed database, one corner a session |
| `make tile-place` | the tile to global placement on the placed bank's views |
| `make tile-final`, `make tile-views` | the tile to GDS on the routed bank's views, and its own views |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels to GDS, `signoff run` and the own checks at each level, one verdict line each; the bank's sign-off runs beside the tile's flow, the own checks beside each sign-off run, and the command fails unless both levels pass (`FLOW_CORES=14` for the tile's routing when nothing else runs; each sign-off run takes 14 threads, `SIGNOFF_FINAL_CORES`) |
| `make flat-timing` | the tile with both levels' routed netlists and parasitics, every mode and corner |
| `make floorplan-check-tile` | the tile's floorplan check, after `tile-place` |
| `make model` | both Murphi models and their seeded faults |
| `make upf-check` | reads the UPF in OpenROAD and checks it against the netlist |
| `make images` | the pictures in `doc/images/`, reduced from the flow's pictures |

Build outputs go to `build/`, which may be a link to a cache folder.
