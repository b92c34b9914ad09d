CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
GDS_DIR := $(BUILD)/gds
PYTHON ?= $(or $(PYTHON_EXE),python3)

# laypnr's own settings and commands, which OpenROAD's can't express, reach the flow scripts as hooks and as extra
# options of the tree builder. The builder spends skew on timing unless -max_skew bounds it.
BACKEND_HOOK := tools/backend_hooks.tcl
POST_ROUTE_HOOK := tools/post_route.tcl
CTS_ARGS := -max_skew 0.15

.PHONY: cts route gds eco-report

# CLOCK TREE
$(CTS_DIR)/cts.stamp: STAMP_WORDS = $(LAYPNR_VERSION) $(CTS_ARGS)
$(CTS_DIR)/cts.stamp: $(PLACE_DIR)/$(TOP).place.odb $(FUNC_SDC) flow/cts.tcl flow/clock_strips.tcl flow/scan_order.tcl flow/corners.tcl flow/parasitics.tcl $(BACKEND_HOOK) FORCE
	$(stamp)

$(CTS_DIR)/$(TOP).cts.odb: $(CTS_DIR)/cts.stamp
	$(call logged,cts,env INPUT_DB=$(PLACE_DIR)/$(TOP).place.odb OUTPUT=$(CTS_DIR)/$(TOP).cts RESULT_DIR=$(@D) PRE_CTS_TCL=$(BACKEND_HOOK) CTS_ARGS='$(CTS_ARGS)' $(LAYPNR) flow/cts.tcl)

cts: $(CTS_DIR)/$(TOP).cts.odb

# ROUTING
# Global routing stops the chain when it leaves overflow. Detailed routing reads its database, and the finish step
# adds fill and writes the final database, DEF, netlist and SDC.
$(ROUTE_DIR)/global.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(ROUTE_DIR)/global.stamp: $(CTS_DIR)/$(TOP).cts.odb $(FUNC_SDC) flow/route.tcl flow/corners.tcl flow/parasitics.tcl $(BACKEND_HOOK) FORCE
	$(stamp)

$(ROUTE_DIR)/$(TOP).global.odb: $(ROUTE_DIR)/global.stamp
	$(call logged,global,env INPUT_DB=$(CTS_DIR)/$(TOP).cts.odb STEP=global OUTPUT=$(ROUTE_DIR)/$(TOP).global RESULT_DIR=$(@D) PRE_ROUTE_TCL=$(BACKEND_HOOK) $(LAYPNR) flow/route.tcl)

$(ROUTE_DIR)/detail.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(ROUTE_DIR)/detail.stamp: $(ROUTE_DIR)/$(TOP).global.odb flow/route.tcl flow/clock_trim.tcl flow/clock_strips.tcl flow/corners.tcl flow/parasitics.tcl $(BACKEND_HOOK) $(POST_ROUTE_HOOK) FORCE
	$(stamp)

$(ROUTE_DIR)/$(TOP).detail.odb: $(ROUTE_DIR)/detail.stamp
	$(call logged,detail,env INPUT_DB=$(ROUTE_DIR)/$(TOP).global.odb STEP=detail OUTPUT=$(ROUTE_DIR)/$(TOP).detail RESULT_DIR=$(@D) PRE_ROUTE_TCL=$(BACKEND_HOOK) POST_ROUTE_TCL=$(POST_ROUTE_HOOK) $(LAYPNR) flow/route.tcl)

$(ROUTE_DIR)/finish.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(ROUTE_DIR)/finish.stamp: $(ROUTE_DIR)/$(TOP).detail.odb $(FUNC_SDC) flow/finish.tcl flow/corners.tcl flow/parasitics.tcl FORCE
	$(stamp)

$(ROUTE_DIR)/$(TOP).route.def: $(ROUTE_DIR)/finish.stamp
	$(call logged,finish,env INPUT_DB=$(ROUTE_DIR)/$(TOP).detail.odb OUTPUT=$(ROUTE_DIR)/$(TOP).route $(LAYPNR) flow/finish.tcl)

route: $(ROUTE_DIR)/$(TOP).route.def $(ROUTE_DIR)/eco.txt

# ECO SIZE
# Hold at the ECO's uncertainty and transitions over its limit, beside the base figures, on the routed design.
# Each corner is timed in a session of its own, as sign-off times it.
$(ROUTE_DIR)/eco.txt: $(ROUTE_DIR)/$(TOP).route.def flow/eco_report.tcl flow/parasitics.tcl
	$(call logged,eco_report_slow,env INPUT_DB=$(ROUTE_DIR)/$(TOP).route.odb CORNER=slow RESULT_DIR=$(@D) $(LAYPNR) flow/eco_report.tcl)
	$(call logged,eco_report_fast,env INPUT_DB=$(ROUTE_DIR)/$(TOP).route.odb CORNER=fast RESULT_DIR=$(@D) $(LAYPNR) flow/eco_report.tcl)
	cat $(@D)/eco.slow.txt $(@D)/eco.fast.txt > $@

eco-report: $(ROUTE_DIR)/eco.txt

# The floorplan check again on the routed design, which holds the spare cells to the placement's list.
.PHONY: check-floorplan-routed
check-floorplan-routed:
	CHECK_DEF=$(ROUTE_DIR)/$(TOP).route.def CHECK_NETLIST=$(SYNTH_DIR)/$(TOP).synth.v \
	  CHECK_SPARES=$(PLACE_DIR)/$(TOP).spares.tsv CHECK_USED_SPARES=$(USED_SPARES) $(LAYPNR) scripts/check_floorplan.tcl

# GDS
# The merge with the kit's cell and macro layouts is done by KLayout.
$(GDS_DIR)/$(TOP).gds: $(ROUTE_DIR)/$(TOP).route.def flow/gds.py
	$(call logged,gds,$(PYTHON) flow/gds.py $< $@)

gds: $(GDS_DIR)/$(TOP).gds

# HAND-OFF VIEWS
# Liberty and SPEF for each corner from a session of its own, and from the slow one the abstract LEF, the netlist,
# the SDC and the spare cells' list; the GDS and the shift mode's constraints are copied beside them. The SPEF is
# sign-off's own where a sign-off run read the same DEF, and the flow's extraction otherwise; each corner's
# .parasitics.txt says which.
HANDOFF_DIR := $(BUILD)/handoff/base
HANDOFF_INPUTS := $(ROUTE_DIR)/$(TOP).route.def flow/handoff.tcl flow/parasitics.tcl scripts/signoff_spef.py $(FUNC_SDC) \
  $(USED_SPARES)
signoff_spef = $(shell python3 scripts/signoff_spef.py $(BUILD)/signoff/$(1)/report.json $(2) \
  $(BUILD)/signoff/$(1)/parasitics/$(3).spef)

$(HANDOFF_DIR)/$(TOP)_slow.lib: $(HANDOFF_INPUTS) $(wildcard $(BUILD)/signoff/$(TOP)/report.json)
	$(call logged,handoff_slow,env INPUT_DB=$(ROUTE_DIR)/$(TOP).route.odb CORNER=slow OUTPUT=$(HANDOFF_DIR)/$(TOP)_slow USED_SPARES=$(USED_SPARES) \
	  SIGNOFF_SPEF=$(call signoff_spef,$(TOP),$(ROUTE_DIR)/$(TOP).route.def,slow_1p08V_125C) $(LAYPNR) flow/handoff.tcl)

$(HANDOFF_DIR)/$(TOP)_fast.lib: $(HANDOFF_INPUTS) $(wildcard $(BUILD)/signoff/$(TOP)/report.json)
	$(call logged,handoff_fast,env INPUT_DB=$(ROUTE_DIR)/$(TOP).route.odb CORNER=fast OUTPUT=$(HANDOFF_DIR)/$(TOP)_fast USED_SPARES=$(USED_SPARES) \
	  SIGNOFF_SPEF=$(call signoff_spef,$(TOP),$(ROUTE_DIR)/$(TOP).route.def,fast_1p32V_m40C) $(LAYPNR) flow/handoff.tcl)

.PHONY: base-handoff
base-handoff: $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib $(GDS_DIR)/$(TOP).gds
	cp $(GDS_DIR)/$(TOP).gds constraints/frydek_bhs_shift.sdc $(HANDOFF_DIR)/
	cat $(HANDOFF_DIR)/*.parasitics.txt
	ls -l $(HANDOFF_DIR)
