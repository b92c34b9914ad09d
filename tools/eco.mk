ECO_DIR := $(BUILD)/eco
ECO_TOP := $(TOP)_eco
ECO_SDC := eco/frydek_bhs_eco_func.sdc
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The extended-temperature revision starts from the routed base.
ECO_START := $(ROUTE_DIR)/$(TOP).route

.PHONY: eco eco-report eco-gds eco-changes eco-equivalence

# ECO STAGE
# laypnr reads the routed base and never writes into build/route. The transition step times the slow corner, the
# hold step the fast one, and the recheck step the slow one again, each in a session of its own, and the finish step
# lays the fill and writes the views. The
# steps have stamps like the flow's, so a change in the base or in a script runs the chain again.
ECO_STEP_INPUTS := $(FUNC_SDC) $(ECO_SDC) eco/eco.tcl flow/parasitics.tcl $(BACKEND_HOOK)

$(ECO_DIR)/transitions.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(ECO_DIR)/transitions.stamp: $(ECO_START).def $(ECO_STEP_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/$(ECO_TOP).transitions.odb: $(ECO_DIR)/transitions.stamp
	$(call logged,transitions,env STEP=transitions CORNER=slow INPUT_DB=$(ECO_START).odb OUTPUT=$(ECO_DIR)/$(ECO_TOP).transitions RESULT_DIR=$(@D) PRE_ECO_TCL=$(BACKEND_HOOK) $(LAYPNR) eco/eco.tcl)

$(ECO_DIR)/hold.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(ECO_DIR)/hold.stamp: $(ECO_DIR)/$(ECO_TOP).transitions.odb $(ECO_STEP_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/$(ECO_TOP).hold.odb: $(ECO_DIR)/hold.stamp
	$(call logged,hold,env STEP=hold CORNER=fast INPUT_DB=$(ECO_DIR)/$(ECO_TOP).transitions.odb OUTPUT=$(ECO_DIR)/$(ECO_TOP).hold RESULT_DIR=$(@D) PRE_ECO_TCL=$(BACKEND_HOOK) $(LAYPNR) eco/eco.tcl)

$(ECO_DIR)/recheck.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(ECO_DIR)/recheck.stamp: $(ECO_DIR)/$(ECO_TOP).hold.odb $(ECO_STEP_INPUTS) FORCE
	$(stamp)

$(ECO_DIR)/$(ECO_TOP).recheck.odb: $(ECO_DIR)/recheck.stamp
	$(call logged,recheck,env STEP=recheck CORNER=slow INPUT_DB=$(ECO_DIR)/$(ECO_TOP).hold.odb OUTPUT=$(ECO_DIR)/$(ECO_TOP).recheck RESULT_DIR=$(@D) PRE_ECO_TCL=$(BACKEND_HOOK) $(LAYPNR) eco/eco.tcl)

$(ECO_DIR)/finish.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(ECO_DIR)/finish.stamp: $(ECO_DIR)/$(ECO_TOP).recheck.odb $(FUNC_SDC) $(ECO_SDC) eco/finish.tcl flow/corners.tcl flow/parasitics.tcl FORCE
	$(stamp)

$(ECO_DIR)/$(ECO_TOP).route.def: $(ECO_DIR)/finish.stamp
	$(call logged,finish,env INPUT_DB=$(ECO_DIR)/$(ECO_TOP).recheck.odb OUTPUT=$(ECO_DIR)/$(ECO_TOP).route $(LAYPNR) eco/finish.tcl)

# The finish step writes the netlist beside the DEF.
$(ECO_DIR)/$(ECO_TOP).route.v: $(ECO_DIR)/$(ECO_TOP).route.def
	@test -s $@ || { echo "FAIL the ECO finish step wrote no netlist"; exit 1; }

# ECO REPORT
# The base's report script on the ECO's database, one corner in each session: hold at both uncertainties and the
# pins over either transition limit.
$(ECO_DIR)/eco.txt: $(ECO_DIR)/$(ECO_TOP).route.def flow/eco_report.tcl flow/parasitics.tcl
	$(call logged,eco_report_slow,env INPUT_DB=$(ECO_DIR)/$(ECO_TOP).route.odb CORNER=slow RESULT_DIR=$(@D) $(LAYPNR) flow/eco_report.tcl)
	$(call logged,eco_report_fast,env INPUT_DB=$(ECO_DIR)/$(ECO_TOP).route.odb CORNER=fast RESULT_DIR=$(@D) $(LAYPNR) flow/eco_report.tcl)
	cat $(@D)/eco.slow.txt $(@D)/eco.fast.txt > $@

eco-report: $(ECO_DIR)/eco.txt

# GDS
$(ECO_DIR)/$(ECO_TOP).gds: $(ECO_DIR)/$(ECO_TOP).route.def flow/gds.py
	$(call logged,gds,$(PYTHON) flow/gds.py $< $@)

eco-gds: $(ECO_DIR)/$(ECO_TOP).gds

# CHANGE LIST
# Every instance that the ECO added, resized or moved against the routed base, with the counts by kind.
$(ECO_DIR)/changes.tsv: $(ECO_START).def $(ECO_DIR)/$(ECO_TOP).route.def eco/changes.py
	$(call logged,changes,$(PYTHON) eco/changes.py $(ECO_START).def $(ECO_DIR)/$(ECO_TOP).route.def $(ECO_LEF) $@ $(@D)/changes.txt)
	@cat $(@D)/changes.txt

eco-changes: $(ECO_DIR)/changes.tsv

eco: $(ECO_DIR)/$(ECO_TOP).route.def $(ECO_DIR)/eco.txt $(ECO_DIR)/$(ECO_TOP).gds $(ECO_DIR)/changes.tsv
	@grep -h '^eco ' $(ECO_DIR)/transitions.rounds.txt $(ECO_DIR)/hold.rounds.txt $(ECO_DIR)/recheck.rounds.txt
	@cat $(ECO_DIR)/eco.txt

# HAND-OFF VIEWS
# The ECO revision's views as the base's are made, from the ECO's database and constraints, in a folder of their own.
# The shift constraints are written out whole, with the frozen file's lines in place of its source line.
ECO_HANDOFF_DIR := $(BUILD)/handoff/eco
ECO_HANDOFF_INPUTS := $(ECO_DIR)/$(ECO_TOP).route.def flow/handoff.tcl flow/parasitics.tcl scripts/signoff_spef.py $(FUNC_SDC) $(ECO_SDC)

.PHONY: eco-handoff

$(ECO_HANDOFF_DIR)/$(ECO_TOP)_slow.lib: $(ECO_HANDOFF_INPUTS) $(wildcard $(BUILD)/signoff/$(ECO_TOP)/report.json)
	$(call logged,handoff_slow,env INPUT_DB=$(ECO_DIR)/$(ECO_TOP).route.odb CORNER=slow OUTPUT=$(ECO_HANDOFF_DIR)/$(ECO_TOP)_slow VIEW_NAME=$(ECO_TOP) MODE_SDC=$(ECO_SDC) USED_SPARES=$(USED_SPARES) \
	  SIGNOFF_SPEF=$(call signoff_spef,$(ECO_TOP),$(ECO_DIR)/$(ECO_TOP).route.def,slow_1p08V_125C) $(LAYPNR) flow/handoff.tcl)

$(ECO_HANDOFF_DIR)/$(ECO_TOP)_fast.lib: $(ECO_HANDOFF_INPUTS) $(wildcard $(BUILD)/signoff/$(ECO_TOP)/report.json)
	$(call logged,handoff_fast,env INPUT_DB=$(ECO_DIR)/$(ECO_TOP).route.odb CORNER=fast OUTPUT=$(ECO_HANDOFF_DIR)/$(ECO_TOP)_fast VIEW_NAME=$(ECO_TOP) MODE_SDC=$(ECO_SDC) USED_SPARES=$(USED_SPARES) \
	  SIGNOFF_SPEF=$(call signoff_spef,$(ECO_TOP),$(ECO_DIR)/$(ECO_TOP).route.def,fast_1p32V_m40C) $(LAYPNR) flow/handoff.tcl)

eco-handoff: $(ECO_HANDOFF_DIR)/$(ECO_TOP)_slow.lib $(ECO_HANDOFF_DIR)/$(ECO_TOP)_fast.lib $(ECO_DIR)/$(ECO_TOP).gds $(ECO_DIR)/changes.tsv
	cp $(ECO_DIR)/$(ECO_TOP).gds $(ECO_DIR)/changes.tsv $(ECO_HANDOFF_DIR)/
	cat $(ECO_HANDOFF_DIR)/*.parasitics.txt
	{ cat constraints/frydek_bhs_shift.sdc; grep -v '^source ' eco/frydek_bhs_eco_shift.sdc; } > $(ECO_HANDOFF_DIR)/$(ECO_TOP)_shift.sdc
	ls -l $(ECO_HANDOFF_DIR)

handoff: base-handoff eco-handoff

# The floorplan check on the ECO revision, which keeps the base's spare cells in their places and ties.
.PHONY: eco-check-floorplan
eco-check-floorplan:
	CHECK_DEF=$(ECO_DIR)/$(ECO_TOP).route.def CHECK_NETLIST=$(SYNTH_DIR)/$(TOP).synth.v \
	  CHECK_SPARES=$(PLACE_DIR)/$(TOP).spares.tsv CHECK_USED_SPARES=$(USED_SPARES) $(LAYPNR) scripts/check_floorplan.tcl
