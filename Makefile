# Utahite-SF: top-level targets

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
OPENROAD ?= openroad

include flow/Makefile.inc
include flow/eco.mk
include scripts/checks/checks.mk
include scripts/scan/scan.mk

.PHONY: ci scan-ci checks-ci lock bench early early-bank early-tile floorplan-check floorplan-check-tile model upf-check handoff flat-timing flat-timing-test signoff signoff-bank signoff-tile
.PHONY: handoff-check handoff-check-views handoff-check-test integration-tables apb-regs-test eco-take-test

# CI: lock, design, bench, mutants and coverage at both levels, the bank through placement, early checks,
# and the own checks that run on the placed bank or the synthesized tile, each with its planted fault
CI_STEPS = lock bench apb-regs-test eco-take-test bank-place early floorplan-check upf-check scan-ci checks-ci

ci:
	scripts/ci_steps.sh $(CI_STEPS)

lock:
	$(SIGNOFF) lock

scan-ci: bank-place
	$(MAKE) --no-print-directory scan-sim-bank scan-sim-test scan-chain-test

checks-ci: tile-synth
	$(MAKE) --no-print-directory xsim-reset-rtl xsim-reset-rtl-bad clamp-trace clamp-trace-bad

bench:
	$(SIGNOFF) run signoff/sf_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci_tile_bench
	$(SIGNOFF) run signoff/sf_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bank_bench

# Unit bench of sf_apb_regs (status snapshot, waits and the port's reset). The planted fault is the module
# with status crossing bit by bit, which must show a state never held in the phase with bit 1 of seq_state
# late, and OKAY answers with prst_n low.
APB_REGS_TEST = build/apb_regs_test
APB_REGS_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j 4 --top sf_apb_regs_tb rtl/common/sf_pkg.sv rtl/common/sf_sync.sv

apb-regs-test:
	mkdir -p $(APB_REGS_TEST)
	$(APB_REGS_BUILD) rtl/tile/sf_apb_regs.sv tb/sf_apb_regs_tb.sv -Mdir $(APB_REGS_TEST)/rtl \
	  > $(APB_REGS_TEST)/rtl_build.log 2>&1 || { tail -n 20 $(APB_REGS_TEST)/rtl_build.log; exit 1; }
	for seed in 1 2; do \
	  timeout 60 $(APB_REGS_TEST)/rtl/Vsf_apb_regs_tb +seed=$$seed > $(APB_REGS_TEST)/rtl_seed$$seed.log 2>&1; \
	  grep -h "^ERROR\|^NOTE\|^BENCH" $(APB_REGS_TEST)/rtl_seed$$seed.log; \
	  grep -q "^BENCH PASS$$" $(APB_REGS_TEST)/rtl_seed$$seed.log || exit 1; \
	done
	$(APB_REGS_BUILD) tests/cases/apb_regs_bitwise.sv tb/sf_apb_regs_tb.sv -Mdir $(APB_REGS_TEST)/bitwise \
	  > $(APB_REGS_TEST)/bitwise_build.log 2>&1 || { tail -n 20 $(APB_REGS_TEST)/bitwise_build.log; exit 1; }
	timeout 60 $(APB_REGS_TEST)/bitwise/Vsf_apb_regs_tb +seed=1 > $(APB_REGS_TEST)/bitwise.log 2>&1
	grep -h "^NOTE\|^BENCH" $(APB_REGS_TEST)/bitwise.log
	grep -q "^BENCH FAIL" $(APB_REGS_TEST)/bitwise.log
	grep -q "^NOTE phase 1 .* reads, [1-9][0-9]* with a state not held" $(APB_REGS_TEST)/bitwise.log
	grep -q "^NOTE errors of kind reset response: [1-9]" $(APB_REGS_TEST)/bitwise.log

# tile-eco-take with a stand-in for the flow: the ECO runs again when the flow's final database, the
# ECO's scripts or its arguments change in content, not when a file is only newer. The planted fault is
# flow/eco.mk as it was with file dates alone, which must miss.
ECO_TAKE_TEST = build/eco_take_test

eco-take-test:
	tests/cases/eco_take/run.sh flow/eco.mk $(ECO_TAKE_TEST)/eco
	tests/cases/eco_take/run.sh tests/cases/eco_take/eco_by_dates.mk $(ECO_TAKE_TEST)/dates \
	  > $(ECO_TAKE_TEST)/dates.log 2>&1; test $$? -eq 1
	cat $(ECO_TAKE_TEST)/dates.log
	grep -q "^MISS flow rebuilt with the same content, newer: ECO run 1" $(ECO_TAKE_TEST)/dates.log
	grep -q "^eco-take-test: FAIL" $(ECO_TAKE_TEST)/dates.log

early: early-bank early-tile

early-bank: bank-place
	$(SIGNOFF) run signoff/sf_bank.toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/sf_bank/results/3_place.odb --out build/signoff/ci_bank_early

early-tile: tile-synth bank-abstract
	$(SIGNOFF) run signoff/sf_tile.toml -j $(SIGNOFF_CORES) -D bank_views=$(FLOW_BUILD)/sf_bank/abstract --early $(FLOW_BUILD)/sf_tile/results/1_2_yosys.v --out build/signoff/ci_tile_early

# The tile is placed outside CI (tile-place); its check runs with floorplan-check-tile.
floorplan-check: bank-place
	FLOORPLAN_LEVEL=sf_bank FLOORPLAN_ODB=$(FLOW_BUILD)/sf_bank/results/3_place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	scripts/check_floorplan_test.sh sf_bank $(FLOW_BUILD)/sf_bank/results/3_place.odb

floorplan-check-tile: tile-place
	FLOORPLAN_LEVEL=sf_tile FLOORPLAN_ODB=$(FLOW_BUILD)/sf_tile/results/3_3_place_gp.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	scripts/check_floorplan_test.sh sf_tile $(FLOW_BUILD)/sf_tile/results/3_3_place_gp.odb

model:
	$(MAKE) -C model all faults

upf-check:
	$(OPENROAD) -no_init -threads 1 -exit scripts/check_upf.tcl
	DESIGN=sf_bank $(OPENROAD) -no_init -threads 1 -exit scripts/check_upf.tcl
	! UPF=tests/cases/upf_bad_domain.upf $(OPENROAD) -no_init -threads 1 -exit scripts/check_upf.tcl

# Pictures for the documents, reduced from the flow's placement pictures (flow/common/image.tcl) and its
# final routing pictures
images:
	convert $(FLOW_BUILD)/sf_tile/sf_tile_placed.png -resize 640x -colors 64 doc/images/sf_tile_placed.png
	convert $(FLOW_BUILD)/sf_bank/sf_bank_placed.png -resize 480x -colors 64 doc/images/sf_bank_placed.png
	convert $(FLOW_BUILD)/sf_tile/reports/final_routing.webp.png -resize 640x -colors 64 doc/images/sf_tile_routed.png
	convert $(FLOW_BUILD)/sf_bank/reports/final_routing.webp.png -resize 480x -colors 64 doc/images/sf_bank_routed.png

# Hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
HANDOFF = build/handoff

handoff: bank-views tile-views
	for level in sf_bank sf_tile; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(FLOW_BUILD)/$$level/results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(FLOW_BUILD)/$$level/results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(FLOW_BUILD)/$$level/results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $(FLOW_BUILD)/$$level/results/6_final.sdc $(HANDOFF)/$$level/$$level.sdc; \
	  cp $(FLOW_BUILD)/$$level/views/$$level.lef $(FLOW_BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	cp upf/sf_tile.upf upf/sf_bank.upf constraints/sf_tile/func.sdc $(HANDOFF)/sf_tile/

# Hand-off check: each level's LEF and Liberty in build/handoff against its routed database, every corner
HANDOFF_CHECK = build/checks/handoff

# The views are written three at a time, since the routed tile's take about 30 min a corner. The tile's
# sign-off runs this among its own checks, beside its sign-off run, which does not read the views.
handoff-check:
	$(MAKE) --no-print-directory -j3 handoff
	$(MAKE) --no-print-directory handoff-check-views

# The check alone, on the views that 'make handoff' wrote last
handoff-check-views:
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for level in sf_bank sf_tile; do \
	  for corner in slow typical fast; do \
	    log=$(HANDOFF_CHECK)/$$level.$$corner.log; \
	    HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/$$level \
	      HANDOFF_RESULTS=$(FLOW_BUILD)/$$level/results HANDOFF_SCRATCH=$(HANDOFF_CHECK) \
	      $(OPENROAD) -no_init -threads 2 -exit scripts/handoff_check.tcl > $$log 2>&1 || status=1; \
	    grep -h "^handoff $$level $$corner" $$log || echo "handoff $$level $$corner: FAIL, no verdict"; \
	    grep -q "^handoff $$level $$corner: PASS$$" $$log || status=1; \
	  done; \
	done; \
	exit $$status

# The check must fail on a Liberty file without one pin, on a LEF with one pin off its edge, on Liberty
# files whose supplies are plain pins, on Liberty files with the late clock-to-output arcs alone and on
# the tile's Liberty files without the wire between driver and port in the load dependence of their arcs.
handoff-check-test: handoff
	mkdir -p $(HANDOFF_CHECK)
	for fault in liberty_pin lef_pin liberty_supply liberty_early; do \
	  tests/cases/handoff_bad_views.py $(HANDOFF)/sf_bank sf_bank $$fault $(HANDOFF_CHECK)/$$fault/sf_bank || exit 1; \
	  ! HANDOFF_LEVEL=sf_bank HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_CHECK)/$$fault/sf_bank \
	    HANDOFF_RESULTS=$(FLOW_BUILD)/sf_bank/results HANDOFF_SCRATCH=$(HANDOFF_CHECK)/$$fault \
	    $(OPENROAD) -no_init -threads 2 -exit scripts/handoff_check.tcl > $(HANDOFF_CHECK)/$$fault.log 2>&1 || exit 1; \
	done
	tests/cases/handoff_bad_views.py $(HANDOFF)/sf_tile sf_tile liberty_wire $(HANDOFF_CHECK)/liberty_wire/sf_tile \
	  $(FLOW_BUILD)/sf_tile/views/model
	! HANDOFF_LEVEL=sf_tile HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_CHECK)/liberty_wire/sf_tile \
	  HANDOFF_BANK_DIR=$(HANDOFF)/sf_bank HANDOFF_RESULTS=$(FLOW_BUILD)/sf_tile/results \
	  HANDOFF_SCRATCH=$(HANDOFF_CHECK)/liberty_wire \
	  $(OPENROAD) -no_init -threads 2 -exit scripts/handoff_check.tcl > $(HANDOFF_CHECK)/liberty_wire.log 2>&1
	grep "^handoff sf_bank slow pins: MISS.*msg_valid is not in the Liberty" $(HANDOFF_CHECK)/liberty_pin.log
	grep "^handoff sf_bank slow edges: MISS.*msg_valid at .* is off the edge" $(HANDOFF_CHECK)/lef_pin.log
	grep "^handoff sf_bank slow supplies: MISS.*VDD is a plain input pin" $(HANDOFF_CHECK)/liberty_supply.log
	grep "^handoff sf_bank slow timing: MISS.*output hold [1-9][0-9]* of" $(HANDOFF_CHECK)/liberty_early.log
	grep "^handoff sf_tile slow timing: MISS.*output setup [1-9][0-9]* of" $(HANDOFF_CHECK)/liberty_wire.log

# Tables of the integration notes from the tile's routed database (make integration-tables RUN=name)
integration-tables:
	INTEGRATION_RUN=$(RUN) INTEGRATION_RESULTS=$(FLOW_BUILD)/sf_tile/results \
	  INTEGRATION_BANK_VIEWS=$(FLOW_BUILD)/sf_bank/views INTEGRATION_VIEWS=$(FLOW_BUILD)/sf_tile/views \
	  $(OPENROAD) -no_init -threads 2 -exit scripts/integration_tables.tcl

# Flat timing of the tile with both levels' routed netlists and parasitics
STA ?= sta
FLAT_LOGS = build/checks/flat
FLAT_THREADS ?= 4
FLAT_STA = $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

flat-timing:
	mkdir -p $(FLAT_LOGS)
	status=0; \
	for mode in func banks_off shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) > $(FLAT_LOGS)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -h "^flat timing" $(FLAT_LOGS)/$$mode.$$corner.log || { echo "flat timing $$mode $$corner: FAIL, no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The check must fail on shift mode at FF, whose setup passes, once the last net of its worst setup path
# carries 100 ps more than that path's slack, and on u_bank1's clock net without the bank's part of its wire.
flat-timing-test:
	mkdir -p $(FLAT_LOGS)
	! FLAT_MODE=shift FLAT_CORNER=fast FLAT_EXTRA=tests/cases/flat_timing_net_delay.tcl \
	  $(FLAT_STA) > $(FLAT_LOGS)/net_delay.log 2>&1
	grep "^planted delay .* setup slack +" $(FLAT_LOGS)/net_delay.log
	grep "^flat timing shift fast: FAIL, setup -" $(FLAT_LOGS)/net_delay.log
	! FLAT_MODE=func FLAT_CORNER=slow FLAT_EXTRA=tests/cases/flat_timing_edge_net.tcl \
	  $(FLAT_STA) > $(FLAT_LOGS)/edge_net.log 2>&1
	grep "^flat timing func slow: FAIL, drivers lacking parasitics: 1 " $(FLAT_LOGS)/edge_net.log

# Sign-off from a clean checkout: both levels to GDS and views, the sign-off runs,
# the own checks on the final databases, and one verdict line for each level.
# 'make signoff SIGNOFF_RECORD=1' records the figures in runs/signoff.csv.
FINAL_BANK = $(FLOW_BUILD)/sf_bank/results
FINAL_TILE = $(FLOW_BUILD)/sf_tile/results
FINAL_ARGS = NETLIST=$(FINAL_TILE)/6_final.v BANK_NETLIST=$(FINAL_BANK)/6_final.v \
  BANK_ODB=$(FINAL_BANK)/6_final.odb TILE_ODB=$(FINAL_TILE)/6_final.odb \
  BANK_LIB=$(FLOW_BUILD)/sf_bank/views/sf_bank_slow.lib \
  SCAN_BANK_DB=$(FINAL_BANK)/6_final.odb SCAN_TILE_DB=$(FINAL_TILE)/6_final.odb \
  SCAN_BANK_LIB=$(FLOW_BUILD)/sf_bank/views/sf_bank_slow.lib

# The bank's sign-off run goes beside the tile's placement, which keeps two or three threads busy, and the
# tile's beside the tile's views, three threads, so both take 14 threads.
SIGNOFF_FINAL_CORES ?= 14

signoff-bank: bank-views
	$(FINAL_ARGS) SIGNOFF_CORES=$(SIGNOFF_FINAL_CORES) scripts/signoff_level.sh sf_bank floorplan-check-final-bank scan-sim-bank

# The hand-off IR drop reads both levels' sign-off power runs, so it waits for the tile's run, which ends last.
signoff-tile: bank-views $(TILE_ROUTED)
	$(FINAL_ARGS) SIGNOFF_CORES=$(SIGNOFF_FINAL_CORES) AFTER_SIGNOFF=ir-handoff scripts/signoff_level.sh sf_tile floorplan-check-final-tile scan-sim-tile xsim-reset-rtl \
	  xsim-reset-gates xsim-power clamp-trace slvt-share utilization channels clock-skew flat-timing upf-final \
	  handoff-check

# The bank's sign-off run goes side by side with the tile's flow, and views two at a time.
signoff:
	rm -f build/signoff/sf_bank.verdict build/signoff/sf_tile.verdict
	$(MAKE) --no-print-directory -k -j2 signoff-bank signoff-tile || true
	@for level in sf_bank sf_tile; do \
	  cat build/signoff/$$level.verdict 2>/dev/null || echo "$$level: SIGNOFF ERROR (no verdict, the build stopped)"; \
	done
	@! grep -L "SIGNOFF PASS; own checks \([0-9]*\) of \1 passed$$" build/signoff/sf_bank.verdict \
	  build/signoff/sf_tile.verdict 2>&1 | grep -q .

floorplan-check-final-bank:
	FLOORPLAN_LEVEL=sf_bank FLOORPLAN_ODB=$(FINAL_BANK)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

floorplan-check-final-tile:
	FLOORPLAN_LEVEL=sf_tile FLOORPLAN_ODB=$(FINAL_TILE)/6_final.odb \
	  FLOORPLAN_BANK_LIB=$(FLOW_BUILD)/sf_bank/views/sf_bank_slow.lib $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
