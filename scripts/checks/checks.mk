# Own checks beyond the sign-off command, and their runs on planted faults

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 3
OPENROAD ?= openroad
FLOW_BUILD ?= $(CHECKS_ROOT)/build/flow
FLOW_BANK_RESULTS ?= $(FLOW_BUILD)/sf_bank/results
FLOW_TILE_RESULTS ?= $(FLOW_BUILD)/sf_tile/results

# Inputs: the most advanced stage that the flow has written, unless given
most_advanced = $(firstword $(wildcard $(addprefix $(1)/,$(2))) $(1)/$(lastword $(2)))
NETLIST ?= $(call most_advanced,$(FLOW_TILE_RESULTS),6_final.v 1_2_yosys.v)
BANK_NETLIST ?= $(call most_advanced,$(FLOW_BANK_RESULTS),6_final.v 1_2_yosys.v)
BANK_ODB ?= $(call most_advanced,$(FLOW_BANK_RESULTS),6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
TILE_ODB ?= $(call most_advanced,$(FLOW_TILE_RESULTS),6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)
BANK_CTS_ODB ?= $(FLOW_BANK_RESULTS)/4_cts.odb
TILE_CTS_ODB ?= $(FLOW_TILE_RESULTS)/4_cts.odb
BANK_LIB ?= $(FLOW_BUILD)/sf_bank/abstract/sf_bank_slow.lib
BANK_LEF ?= $(dir $(BANK_LIB))sf_bank.lef

checks_openroad = $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS)
checks_bad = $(CHECKS_BUILD)/bad
checks_odb_fault = FAULT=$(1) FAULT_ODB=$(2) FAULT_BAD_ODB=$(3) $(checks_openroad) $(CHECKS_ROOT)/tests/cases/checks_odb_fault.tcl
expect_miss = $(CHECKS_ROOT)/scripts/checks/expect_miss.sh

.PHONY: checks checks-bad xsim-reset-rtl xsim-reset-gates xsim-power clamp-trace slvt-share utilization \
  channels clock-skew channels-skew upf-final upf-final-bad
.PHONY: xsim-reset-rtl-bad xsim-reset-gates-bad xsim-power-bad xsim-power-bypass-bad xsim-power-open-bad \
  clamp-trace-bad slvt-share-bad utilization-bad channels-bad clock-skew-bad

checks: xsim-reset-rtl xsim-reset-gates xsim-power clamp-trace slvt-share utilization channels clock-skew upf-final \
  ir-handoff

checks-bad: xsim-reset-rtl-bad xsim-reset-gates-bad xsim-power-bad clamp-trace-bad slvt-share-bad utilization-bad \
  channels-bad clock-skew-bad upf-final-bad ir-handoff-bad

# four-state simulations
xsim-reset-rtl:
	CHECKS_BUILD=$(CHECKS_BUILD) XSIM_LABEL=rtl $(CHECKS_ROOT)/scripts/checks/xsim.sh reset rtl rtl

xsim-reset-gates:
	CHECKS_BUILD=$(CHECKS_BUILD) XSIM_LABEL=gates $(CHECKS_ROOT)/scripts/checks/xsim.sh reset $(NETLIST) $(BANK_NETLIST)

xsim-power:
	CHECKS_BUILD=$(CHECKS_BUILD) XSIM_LABEL=gates $(CHECKS_ROOT)/scripts/checks/xsim.sh power $(NETLIST) $(BANK_NETLIST)

# UPF of both levels read against their final netlists (NETLIST, BANK_NETLIST), with the bank views beside
# BANK_LIB
upf_check = $(OPENROAD) -exit -no_init -threads 1 $(CHECKS_ROOT)/scripts/check_upf.tcl

upf-final:
	UPF_NETLIST=$(NETLIST) UPF_BANK_LEF=$(BANK_LEF) UPF_BANK_LIB=$(BANK_LIB) $(upf_check)
	DESIGN=sf_bank UPF_NETLIST=$(BANK_NETLIST) $(upf_check)

# The read must fail on the clamp that each fault touches, and for no other reason.
upf-final-bad: $(checks_bad)/clamp_held_open.v $(checks_bad)/clamp_swapped.v
	mkdir -p $(checks_bad)
	$(CHECKS_ROOT)/tests/cases/clamp_netlist_fault.py remove $(NETLIST) $(checks_bad)/clamp_removed.v
	UPF_NETLIST=$(checks_bad)/clamp_removed.v UPF_BANK_LEF=$(BANK_LEF) UPF_BANK_LIB=$(BANK_LIB) \
	  $(upf_check) > $(checks_bad)/upf_clamp_removed.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(checks_bad)/upf_clamp_removed.log
	! grep '^FAIL' $(checks_bad)/upf_clamp_removed.log | grep -v 'no clamp cell .* for u_bank2/flush_done$$'
	UPF_NETLIST=$(checks_bad)/clamp_held_open.v UPF_BANK_LEF=$(BANK_LEF) UPF_BANK_LIB=$(BANK_LIB) \
	  $(upf_check) > $(checks_bad)/upf_clamp_held_open.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(checks_bad)/upf_clamp_held_open.log
	! grep '^FAIL' $(checks_bad)/upf_clamp_held_open.log | grep -v 'on u_bank1/msg_valid: its enable'
	UPF_NETLIST=$(checks_bad)/clamp_swapped.v UPF_BANK_LEF=$(BANK_LEF) UPF_BANK_LIB=$(BANK_LIB) \
	  $(upf_check) > $(checks_bad)/upf_clamp_swapped.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(checks_bad)/upf_clamp_swapped.log
	! grep '^FAIL' $(checks_bad)/upf_clamp_swapped.log | grep -v 'isolation iso_bank2_data: clamp cell .* on u_bank2/.*: its enable'

# netlist and database checks
clamp-trace:
	python3 $(CHECKS_ROOT)/scripts/checks/clamp_trace.py $(NETLIST)

slvt-share:
	BANK_ODB=$(BANK_ODB) TILE_ODB=$(TILE_ODB) $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/slvt_share.tcl

utilization:
	BANK_ODB=$(BANK_ODB) TILE_ODB=$(TILE_ODB) $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/utilization.tcl

channels:
	TILE_ODB=$(TILE_ODB) $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/channels.tcl

# The bank session writes its registers' clock arrivals, which the tile session adds to its own.
clock-skew:
	mkdir -p $(CHECKS_BUILD)/clock-skew
	SKEW_LEVEL=sf_bank SKEW_ODB=$(BANK_CTS_ODB) SKEW_RESULT=$(CHECKS_BUILD)/clock-skew/bank.txt \
	  $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/clock_skew.tcl
	SKEW_LEVEL=sf_tile SKEW_ODB=$(TILE_CTS_ODB) SKEW_RESULT=$(CHECKS_BUILD)/clock-skew/bank.txt SKEW_BANK_LIB=$(BANK_LIB) \
	  $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/clock_skew.tcl

channels-skew: channels clock-skew

# planted faults, each of which its check must report as a miss
xsim-reset-rtl-bad:
	$(CHECKS_ROOT)/tests/cases/checks_xsim_unreset.py $(checks_bad)/unreset
	CHECKS_BUILD=$(CHECKS_BUILD) XSIM_LABEL=bad-unreset \
	  $(expect_miss) xsim-reset-rtl $(checks_bad)/unreset/scripts/checks/xsim.sh reset rtl rtl

xsim-reset-gates-bad:
	mkdir -p $(checks_bad)
	$(CHECKS_ROOT)/tests/cases/checks_netlist_fault.py cut-flop $(NETLIST) $(checks_bad)/cut_rx_ready.v
	CHECKS_BUILD=$(CHECKS_BUILD) XSIM_LABEL=bad-cut \
	  $(expect_miss) xsim-reset-gates $(CHECKS_ROOT)/scripts/checks/xsim.sh reset $(checks_bad)/cut_rx_ready.v $(BANK_NETLIST)

xsim-power-bad: xsim-power-bypass-bad xsim-power-open-bad

xsim-power-bypass-bad: $(checks_bad)/bypass_clamp.v
	CHECKS_BUILD=$(CHECKS_BUILD) XSIM_LABEL=bad-bypass \
	  $(expect_miss) xsim-power $(CHECKS_ROOT)/scripts/checks/xsim.sh power $(checks_bad)/bypass_clamp.v $(BANK_NETLIST)

xsim-power-open-bad: $(checks_bad)/clamp_held_open.v
	CHECKS_BUILD=$(CHECKS_BUILD) XSIM_LABEL=bad-open \
	  $(expect_miss) xsim-power $(CHECKS_ROOT)/scripts/checks/xsim.sh power $(checks_bad)/clamp_held_open.v $(BANK_NETLIST)

clamp-trace-bad: $(checks_bad)/bypass_clamp.v $(checks_bad)/clamp_swapped.v
	$(expect_miss) clamp-trace python3 $(CHECKS_ROOT)/scripts/checks/clamp_trace.py $(checks_bad)/bypass_clamp.v
	$(expect_miss) clamp-trace python3 $(CHECKS_ROOT)/scripts/checks/clamp_trace.py $(checks_bad)/clamp_swapped.v

$(checks_bad)/bypass_clamp.v: $(NETLIST)
	mkdir -p $(checks_bad)
	$(CHECKS_ROOT)/tests/cases/checks_netlist_fault.py bypass-clamp $(NETLIST) $@

$(checks_bad)/clamp_held_open.v: $(NETLIST)
	mkdir -p $(checks_bad)
	$(CHECKS_ROOT)/tests/cases/clamp_netlist_fault.py hold-open $(NETLIST) $@

# The data clamps of u_bank2 take u_bank1's enable.
$(checks_bad)/clamp_swapped.v: $(NETLIST)
	mkdir -p $(checks_bad)
	$(CHECKS_ROOT)/tests/cases/clamp_netlist_fault.py swap-enable $(NETLIST) $@

slvt-share-bad:
	mkdir -p $(checks_bad)
	$(call checks_odb_fault,slvt_swap,$(TILE_ODB),$(checks_bad)/slvt_swap.odb)
	BANK_ODB=$(BANK_ODB) TILE_ODB=$(checks_bad)/slvt_swap.odb \
	  $(expect_miss) slvt-share $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/slvt_share.tcl

utilization-bad:
	mkdir -p $(checks_bad)
	$(call checks_odb_fault,cells_removed,$(BANK_ODB),$(checks_bad)/cells_removed.odb)
	BANK_ODB=$(checks_bad)/cells_removed.odb TILE_ODB=$(TILE_ODB) \
	  $(expect_miss) utilization $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/utilization.tcl

channels-bad:
	mkdir -p $(checks_bad)
	$(call checks_odb_fault,bank_shift,$(TILE_ODB),$(checks_bad)/bank_shift.odb)
	TILE_ODB=$(checks_bad)/bank_shift.odb \
	  $(expect_miss) channels $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/channels.tcl

# Half the bank's leaf clock buffers become slow, so its port registers spread far beyond the bar.
clock-skew-bad:
	mkdir -p $(checks_bad)/clock-skew
	$(call checks_odb_fault,clock_slow,$(BANK_CTS_ODB),$(checks_bad)/clock_slow.odb)
	SKEW_LEVEL=sf_bank SKEW_ODB=$(checks_bad)/clock_slow.odb SKEW_RESULT=$(checks_bad)/clock-skew/bank.txt \
	  $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/clock_skew.tcl
	SKEW_LEVEL=sf_tile SKEW_ODB=$(TILE_CTS_ODB) SKEW_RESULT=$(checks_bad)/clock-skew/bank.txt SKEW_BANK_LIB=$(BANK_LIB) \
	  $(expect_miss) clock-skew $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/clock_skew.tcl

# Hand-off IR drop of both rails at 1.25 times peak power, from the routed databases (BANK_ODB, TILE_ODB)
# and the power of each level's sign-off run, which must have ended before this starts.
SIGNOFF_BUILD ?= $(CHECKS_ROOT)/build/signoff
IR_BANK_POWER ?= $(SIGNOFF_BUILD)/sf_bank/power/instances.tsv
IR_TILE_POWER ?= $(SIGNOFF_BUILD)/sf_tile/power/instances.tsv
IR_SOURCES ?= $(CHECKS_ROOT)/signoff/sf_tile.sources.toml
ir_handoff = $(checks_openroad) $(CHECKS_ROOT)/scripts/checks/ir_handoff.tcl
ir_bank = IR_LEVEL=sf_bank IR_ODB=$(BANK_ODB) IR_POWER=$(IR_BANK_POWER) IR_OUT=$(1)
ir_tile = IR_LEVEL=sf_tile IR_ODB=$(TILE_ODB) IR_POWER=$(IR_TILE_POWER) IR_SOURCES=$(2) IR_OUT=$(1)

.PHONY: ir-handoff ir-handoff-bad

ir-handoff:
	rm -rf $(CHECKS_BUILD)/ir-handoff
	mkdir -p $(CHECKS_BUILD)/ir-handoff
	$(call ir_bank,$(CHECKS_BUILD)/ir-handoff) $(ir_handoff)
	$(call ir_tile,$(CHECKS_BUILD)/ir-handoff,$(IR_SOURCES)) $(ir_handoff)

# One bump is left on each supply net of the tile.
ir-handoff-bad:
	rm -rf $(checks_bad)/ir-handoff
	mkdir -p $(checks_bad)/ir-handoff
	$(CHECKS_ROOT)/tests/cases/ir_handoff_few_bumps.py $(IR_SOURCES) $(checks_bad)/ir-handoff/few_bumps.toml
	$(call ir_bank,$(checks_bad)/ir-handoff) $(ir_handoff)
	$(call ir_tile,$(checks_bad)/ir-handoff,$(checks_bad)/ir-handoff/few_bumps.toml) \
	  $(expect_miss) ir-handoff $(ir_handoff)
