# Timing ECO on the routed levels, each into a variant folder of its own

FLOW_ECO_VARIANT ?= eco
FLOW_BANK_ECO = $(FLOW_BUILD)/sf_bank/$(FLOW_ECO_VARIANT)
FLOW_TILE_ECO = $(FLOW_BUILD)/sf_tile/$(FLOW_ECO_VARIANT)

flow_eco = $(call flow_orfs,$(1)) FLOW_VARIANT=$(FLOW_ECO_VARIANT) \
  LOG_DIR=$(2)/logs \
  OBJECTS_DIR=$(2)/objects \
  REPORTS_DIR=$(2)/reports \
  RESULTS_DIR=$(2)/results

flow_eco_run = $(call flow_eco,$(1),$(2)) run \
  RUN_SCRIPT=$(FLOW_REPO)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
  FLOW_ECO_SOURCE=$(FLOW_BUILD)/$(1)/results

.PHONY: bank-eco tile-eco tile-eco-take

# The ECO writes 6_1_fill.odb and .sdc, and the stock final report and GDS
# steps make 6_final.* from them. Routing that ends with violations writes
# 6_eco-failed.odb instead and stops the target.
bank-eco: $(FLOW_BANK_RESULTS)/6_final.odb
	rm -f $(FLOW_BANK_ECO)/results/6_1_fill.odb $(FLOW_BANK_ECO)/results/6_1_fill.sdc
	$(call flow_eco_run,sf_bank,$(FLOW_BANK_ECO))
	cp $(FLOW_BANK_ECO)/results/6_1_fill.sdc $(FLOW_BANK_ECO)/results/6_final.sdc
	$(call flow_eco,sf_bank,$(FLOW_BANK_ECO)) do-6_report do-gds

# A full setup pass of the tile takes hours. The tile's ECO repairs the worst
# endpoint only, at most 100 moves a phase: on r33's routed tile it went from
# -114.1 to -20.0 ps by its own figures, and the whole ECO took 1 h 36 min at 4
# threads, most of it in the incremental detailed route.
TILE_ECO_SETUP_ARGS ?= -max_iterations 100 -repair_tns 0 -skip_last_gasp

tile-eco: $(FLOW_TILE_RESULTS)/6_final.odb
	rm -f $(FLOW_TILE_ECO)/results/6_1_fill.odb $(FLOW_TILE_ECO)/results/6_1_fill.sdc
	$(call flow_eco_run,sf_tile,$(FLOW_TILE_ECO)) BANK_VIEWS=$(FLOW_BUILD)/sf_bank/views \
	  FLOW_ECO_SETUP_ARGS='$(TILE_ECO_SETUP_ARGS)'
	cp $(FLOW_TILE_ECO)/results/6_1_fill.sdc $(FLOW_TILE_ECO)/results/6_final.sdc
	$(call flow_eco,sf_tile,$(FLOW_TILE_ECO)) BANK_VIEWS=$(FLOW_BUILD)/sf_bank/views \
	  ADDITIONAL_GDS=$(FLOW_BUILD)/sf_bank/results/6_final.gds do-6_report do-gds

# The ECO's database taken as the tile's final one, for the views, the hand-off
# and sign-off ('make signoff TILE_ROUTED=tile-eco-take'). The flow's own final
# files are kept beside it as 6_final_flow.*. An ECO newer than the flow's final
# database is taken without running it again, and one already taken is left.
TILE_FINAL_FILES = odb gds v spef sdc def

tile-eco-take: tile-final
	@if cmp -s $(FLOW_TILE_RESULTS)/6_final.odb $(FLOW_TILE_ECO)/results/6_final.odb; then \
	  echo "tile-eco-take: the tile's final database is already the ECO's"; exit 0; \
	fi; \
	if [ $(FLOW_TILE_ECO)/results/6_final.odb -nt $(FLOW_TILE_RESULTS)/6_final.odb ]; then \
	  echo "tile-eco-take: the ECO is newer than the flow's final database, taken as it is"; \
	else \
	  $(MAKE) --no-print-directory tile-eco || exit 1; \
	fi; \
	for ext in $(TILE_FINAL_FILES); do \
	  test -f $(FLOW_TILE_ECO)/results/6_final.$$ext || { echo "ECO left no 6_final.$$ext"; exit 1; }; \
	done; \
	for ext in $(TILE_FINAL_FILES); do \
	  cp $(FLOW_TILE_RESULTS)/6_final.$$ext $(FLOW_TILE_RESULTS)/6_final_flow.$$ext || exit 1; \
	  cp $(FLOW_TILE_ECO)/results/6_final.$$ext $(FLOW_TILE_RESULTS)/6_final.$$ext || exit 1; \
	done
