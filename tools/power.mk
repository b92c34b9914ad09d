# POWER REPORT
# Tables of the power record from a finished build: sign-off's per-instance power and activity, the tree and routed
# databases and DEFs. The tables are made from the files that are there, so this target never starts the flow or
# sign-off. Clock arrival is timed by laypnr, one corner in each session.
POWER_BUILD ?= $(BUILD)
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/$(TOP)
POWER_CTS ?= $(POWER_BUILD)/cts/$(TOP).cts
POWER_ROUTE ?= $(POWER_BUILD)/route/$(TOP).route
POWER_DIR ?= $(BUILD)/power
POWER_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,512x64 512x32 512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
POWER_TIMING := flow/power_report.tcl flow/parasitics.tcl $(FUNC_SDC)

.PHONY: power-report

$(POWER_DIR)/cts_slow.clock.tsv: $(POWER_TIMING)
	$(call logged,cts_slow,env INPUT_DB=$(POWER_CTS).odb CORNER=slow SPEF= HOLD= RESULT=$(@D)/cts_slow $(LAYPNR) flow/power_report.tcl)

$(POWER_DIR)/route_slow.clock.tsv: $(POWER_TIMING)
	$(call logged,route_slow,env INPUT_DB=$(POWER_ROUTE).odb CORNER=slow SPEF=$(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef HOLD= RESULT=$(@D)/route_slow $(LAYPNR) flow/power_report.tcl)

$(POWER_DIR)/route_fast.clock.tsv: $(POWER_TIMING)
	$(call logged,route_fast,env INPUT_DB=$(POWER_ROUTE).odb CORNER=fast SPEF=$(POWER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef HOLD=1 RESULT=$(@D)/route_fast $(LAYPNR) flow/power_report.tcl)

$(POWER_DIR)/power_tables.rst: scripts/power_report.py $(POWER_DIR)/cts_slow.clock.tsv $(POWER_DIR)/route_slow.clock.tsv $(POWER_DIR)/route_fast.clock.tsv
	$(PYTHON) scripts/power_report.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --report $(POWER_SIGNOFF)/report.json \
	  --route-def $(POWER_ROUTE).def --cts-def $(POWER_CTS).def --lef $(POWER_LEFS) \
	  --cts-clock $(POWER_DIR)/cts_slow.clock.tsv --route-clock $(POWER_DIR)/route_slow.clock.tsv \
	  --fast-clock $(POWER_DIR)/route_fast.clock.tsv --hold $(POWER_DIR)/route_fast.hold.tsv --output $@

power-report: $(POWER_DIR)/power_tables.rst
