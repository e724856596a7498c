# Gateway tile, the top level

# SLVT joins LVT here because the crossbar's edge-8 paths missed by 300 ps in LVT alone (run r6_tile_slvt).
export ASAP7_USE_VT = LVT SLVT

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
TILE_FLOW = $(PROJECT_ROOT)/flow/sf_tile
BANK_VIEWS ?=

export DESIGN_NAME = sf_tile
export DESIGN_NICKNAME = sf_tile
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/sf_pkg.sv \
  $(filter-out %/sf_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sf_tile/flow.sdc

# The bank is hardened apart and placed from its abstract. Its RTL is still
# elaborated, so its SRAM's Liberty is read as well.
export SYNTH_BLACKBOXES = sf_bank
export SYNTH_CANONICALIZE_TCL = $(TILE_FLOW)/synth_canonicalize.tcl

# Buffer SRAMs, and the bank's views from the floorplan on. Synthesis leaves
# them out: with the bank's Liberty cell loaded, Yosys rejects the black box.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
MACRO_SLOW_LIBS = $(SRAM_LIBS)
MACRO_FAST_LIBS = $(SRAM_LIBS)
ifneq ($(BANK_VIEWS),)
export ADDITIONAL_LEFS += $(BANK_VIEWS)/sf_bank.lef
export ADDITIONAL_LIBS += $(BANK_VIEWS)/sf_bank_$(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow)).lib
MACRO_SLOW_LIBS += $(BANK_VIEWS)/sf_bank_slow.lib
MACRO_FAST_LIBS += $(BANK_VIEWS)/sf_bank_fast.lib
endif

# Floorplan
# The hub arm's height: the largest that leaves the data strip and the channel
# under u_bank0 at 12 um each. At 36 um its entrance took 70% of its tracks and
# its pin end 94% (r20). floorplan.tcl rounds the tile's height down to rows,
# which leaves 47.77 um.
export TILE_ARM_HEIGHT = 48
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macro_place.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# At 0.60 the crossbar packed 45 to 66% of each 20 um square around the east
# SRAM pair, where global route used 80 to 90% of M2 to M5 and 71% of the
# router's markers lay (r20). The hub and arm hold about 29,500 um² for about
# 9,500 um² of cells.
export PLACE_DENSITY ?= 0.45
# Bank output clamps held at their pins through both global placements
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/clamp_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_END_NEAR_OUTPUT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(TILE_FLOW)/final_report_pre.tcl

# Setup margin of the placed repair, which sees ideal clocks. After r28's tree
# the SRAM address paths lost 57 ps to OCV on about 550 ps of insertion, after
# the reconvergence credit. With this margin the repair took r28's placed
# database from -69.4 to -27.4 ps in 9.4 min at 2 threads (probe r28pm60).
export PLACE_SETUP_MARGIN = 60

# Output stages of mesh ports 2 and 3 to the end of the hub arm after global
# placement, the scan clock's port buffer, and no buffer ahead of a clamp
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place_post.tcl

# Repair buffers that face their loads across a bank go to the channel first
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/grt_pre.tcl
# Up to 30 congestion iterations, and no detailed routing with overflow left.
# With the buffer SRAMs in two rows the tree database of r26g reached no
# overflow after 14 (probe), where ten left 19 in the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Resistance-aware layer assignment. Without it the router left long nets of
# the tree database on M2 and M3: the read select of mesh port 2's bit 297
# drove its output stage at the arm's end over 200 um of M2 and M3 with 925 ps
# of slew, and global-route timing at SS was -238.2 ps, -18.9 ns over 456
# endpoints (r27). With it the same database routed with no overflow after its
# congestion iterations, at -65.9 ps, -0.82 ns over 36 endpoints (probe r27ra,
# 25.6 min at 4 threads against 11.2 min at 8 without).
export ENABLE_RESISTANCE_AWARE = 1
# The kit has no antenna diode (GRT-0246), and with overflow left the repair's
# own incremental route dropped the global routes (EST-0005, r16a). Antennas
# are checked after detailed routing.
export SKIP_ANTENNA_REPAIR = 1

# No repair at global route: a full setup pass of the tile takes hours, and
# the tree step repairs the worst endpoints (cts_post.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
