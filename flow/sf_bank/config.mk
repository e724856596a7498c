# Filter bank partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
BANK_FLOW = $(PROJECT_ROOT)/flow/sf_bank

export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/sf_pkg.sv \
  $(filter-out %/sf_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sf_bank/flow.sdc

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The SRAM has a typical view only, used at both corners.
MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS)
MACRO_FAST_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(BANK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export IO_CONSTRAINTS = $(BANK_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macro_place.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
