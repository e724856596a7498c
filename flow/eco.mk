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
# endpoint only, a fixed number of moves. On r33's routed tile 100 moves went
# from -114.1 to -24.1 ps by the repair's own figures, still gaining about
# 0.25 ps a move at the end, and the routed result read -56.9 ps (r33e); the ECO took
# 1 h 36 min at 4 threads, 80 min of it in the incremental detailed route.
TILE_ECO_SETUP_ARGS ?= -max_iterations 100 -repair_tns 0 -skip_last_gasp

# The ECO runs alone after the tile's detailed route, at the route's threads.
TILE_ECO_CORES ?= $(TILE_ROUTE_CORES)

# What the ECO's result depends on: the routed database it starts from, its
# scripts and its arguments. tile-eco writes this stamp beside its result, and
# tile-eco-take runs the ECO again whenever the stamp differs.
tile_eco_stamp = { md5sum < $(1); md5sum < $(FLOW_REPO)/flow/common/eco.tcl; \
  md5sum < $(FLOW_REPO)/flow/eco.mk; echo '$(TILE_ECO_SETUP_ARGS)'; } | md5sum | cut -d' ' -f1

tile-eco: $(FLOW_TILE_RESULTS)/6_final.odb
	rm -f $(FLOW_TILE_ECO)/results/6_1_fill.odb $(FLOW_TILE_ECO)/results/6_1_fill.sdc \
	  $(FLOW_TILE_ECO)/results/6_final.odb $(FLOW_TILE_ECO)/results/eco.stamp
	mkdir -p $(FLOW_TILE_ECO)/results
	$(call tile_eco_stamp,$(FLOW_TILE_RESULTS)/6_final.odb) > $(FLOW_TILE_ECO)/results/eco.stamp.new
	$(call flow_eco_run,sf_tile,$(FLOW_TILE_ECO)) NUM_CORES=$(TILE_ECO_CORES) BANK_VIEWS=$(FLOW_BUILD)/sf_bank/views \
	  FLOW_ECO_SETUP_ARGS='$(TILE_ECO_SETUP_ARGS)'
	cp $(FLOW_TILE_ECO)/results/6_1_fill.sdc $(FLOW_TILE_ECO)/results/6_final.sdc
	$(call flow_eco,sf_tile,$(FLOW_TILE_ECO)) NUM_CORES=$(TILE_ECO_CORES) BANK_VIEWS=$(FLOW_BUILD)/sf_bank/views \
	  ADDITIONAL_GDS=$(FLOW_BUILD)/sf_bank/results/6_final.gds do-6_report do-gds
	mv $(FLOW_TILE_ECO)/results/eco.stamp.new $(FLOW_TILE_ECO)/results/eco.stamp

# The ECO's database taken as the tile's final one, for the views, the hand-off
# and sign-off ('make signoff TILE_ROUTED=tile-eco-take'). The flow's own final files are kept
# beside it as 6_final_flow.*. The ECO runs again unless its stamp matches the
# flow's final database; a database already taken is left as it is.
TILE_FINAL_FILES = odb gds v spef sdc def

tile-eco-take: tile-final
	@flow_odb=$(FLOW_TILE_RESULTS)/6_final.odb; \
	if cmp -s $$flow_odb $(FLOW_TILE_ECO)/results/6_final.odb; then \
	  flow_odb=$(FLOW_TILE_RESULTS)/6_final_flow.odb; \
	  if [ "$$($(call tile_eco_stamp,$$flow_odb))" = "$$(cat $(FLOW_TILE_ECO)/results/eco.stamp 2>/dev/null)" ]; then \
	    echo "tile-eco-take: the tile's final database is already the ECO's"; exit 0; \
	  fi; \
	  echo "tile-eco-take: the ECO taken was made from other inputs"; \
	  for ext in $(TILE_FINAL_FILES); do \
	    cp $(FLOW_TILE_RESULTS)/6_final_flow.$$ext $(FLOW_TILE_RESULTS)/6_final.$$ext || exit 1; \
	  done; \
	  flow_odb=$(FLOW_TILE_RESULTS)/6_final.odb; \
	fi; \
	if [ "$$($(call tile_eco_stamp,$$flow_odb))" = "$$(cat $(FLOW_TILE_ECO)/results/eco.stamp 2>/dev/null)" ]; then \
	  echo "tile-eco-take: the ECO's stamp matches the flow's final database, taken as it is"; \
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
