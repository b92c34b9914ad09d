ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

GATESYN ?= gatesyn
LAYPNR ?= laypnr -threads $(THREADS) -exit
LAYPNR_VERSION := $(shell laypnr -version 2>/dev/null)

TOP := frydek_bhs
FUNC_SDC := constraints/frydek_bhs_func.sdc
SHIFT_SDC := constraints/frydek_bhs_shift.sdc
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
PLACE_STEPS := global stitch incremental repair detail

.PHONY: synth floorplan place check-floorplan check-floorplan-selftest FORCE
.DELETE_ON_ERROR:

# STAMPS
# A stage runs again when the content of one of its inputs changes, whatever the files' dates say. The stamp holds
# the inputs' hashes and is rewritten only when they differ, so its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_WORDS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage's command with its log beside the results, and shows the log's end if it fails.
define logged
	@mkdir -p $(@D)
	@echo "$(1): $(2)"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; exit 1; }
endef

# SYNTHESIS
$(SYNTH_DIR)/synth.stamp: STAMP_WORDS = $(shell $(GATESYN) --version) $(RTL_FILES)
$(SYNTH_DIR)/synth.stamp: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) FORCE
	$(stamp)

$(SYNTH_DIR)/$(TOP).synth.v: $(SYNTH_DIR)/synth.stamp
	rm -rf $(SYNTH_DIR)/stages
	$(call logged,synth,env SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $@ $(FUNC_SDC) $(TOP) $(RTL_FILES))

synth: $(SYNTH_DIR)/$(TOP).synth.v

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/libraries.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl

$(FLOORPLAN_DIR)/floorplan.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(FLOORPLAN_DIR)/floorplan.stamp: $(SYNTH_DIR)/$(TOP).synth.v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(FLOORPLAN_DIR)/$(TOP).floorplan.odb: $(FLOORPLAN_DIR)/floorplan.stamp
	$(call logged,floorplan,env NETLIST=$(SYNTH_DIR)/$(TOP).synth.v RESULT_DIR=$(@D) $(LAYPNR) flow/floorplan.tcl)

floorplan: $(FLOORPLAN_DIR)/$(TOP).floorplan.odb

# PLACEMENT
# Each step reads the database of the step before it. The last step's results are the placed design.
PLACE_INPUT_global := $(FLOORPLAN_DIR)/$(TOP).floorplan.odb
PLACE_INPUT_stitch := $(PLACE_DIR)/$(TOP).global.odb
PLACE_INPUT_incremental := $(PLACE_DIR)/$(TOP).stitch.odb
PLACE_INPUT_repair := $(PLACE_DIR)/$(TOP).incremental.odb
PLACE_INPUT_detail := $(PLACE_DIR)/$(TOP).repair.odb
PLACE_OUTPUT_global := $(TOP).global
PLACE_OUTPUT_stitch := $(TOP).stitch
PLACE_OUTPUT_incremental := $(TOP).incremental
PLACE_OUTPUT_repair := $(TOP).repair
PLACE_OUTPUT_detail := $(TOP).place

define place_step
$(PLACE_DIR)/$(1).stamp: STAMP_WORDS = $$(LAYPNR_VERSION)
$(PLACE_DIR)/$(1).stamp: $(PLACE_INPUT_$(1)) $(FUNC_SDC) flow/place.tcl flow/libraries.tcl flow/scan.tcl flow/ring_region.tcl flow/spare_cells.tcl FORCE
	$$(stamp)

$(PLACE_DIR)/$(PLACE_OUTPUT_$(1)).odb: $(PLACE_DIR)/$(1).stamp
	$$(call logged,$(1),env INPUT_DB=$(PLACE_INPUT_$(1)) STEP=$(1) OUTPUT=$(PLACE_DIR)/$(PLACE_OUTPUT_$(1)) RESULT_DIR=$(PLACE_DIR) $$(LAYPNR) flow/place.tcl)
endef
$(foreach step,$(PLACE_STEPS),$(eval $(call place_step,$(step))))

$(PLACE_DIR)/place.failing.tsv: $(PLACE_DIR)/$(TOP).place.odb tools/place_report.tcl
	$(call logged,place_report,env INPUT_DB=$< RESULT_DIR=$(@D) $(LAYPNR) tools/place_report.tcl)

place: $(PLACE_DIR)/$(TOP).place.odb $(PLACE_DIR)/place.failing.tsv

# CHECKS
# USED_SPARES names the list of spares that a metal-only fix takes into the logic. Left empty, the floorplan checks
# hold every spare unused and the hand-off lists every spare as unused.
USED_SPARES ?=

check-floorplan: $(PLACE_DIR)/$(TOP).place.odb
	CHECK_DEF=$(PLACE_DIR)/$(TOP).place.def CHECK_NETLIST=$(SYNTH_DIR)/$(TOP).synth.v \
	  CHECK_SPARES=$(PLACE_DIR)/$(TOP).spares.tsv CHECK_USED_SPARES=$(USED_SPARES) $(LAYPNR) scripts/check_floorplan.tcl

# The small layout in tests/cases breaks most of the rules, so the check must reject it. Its spare clusters hold a
# missing cell, a moved cell, an open input and an output on logic, and each of these must be reported. Without a
# used-spare list, no spare may be reported against one.
# The second layout has a metal fix on its spares. The listed spare_000_nor2_0 is used as it should be and must pass,
# spare_001_inv_0 is used but not listed, and the list names spare_001_nand2_0, which is not used.
check-floorplan-selftest:
	@mkdir -p $(BUILD)/selftest
	@if CHECK_DEF=tests/cases/bad_floorplan.def CHECK_NETLIST=tests/cases/bad_floorplan.v \
	  $(LAYPNR) scripts/check_floorplan.tcl > $(BUILD)/selftest/check_floorplan.log 2>&1; then \
	  echo "FAIL the floorplan check accepts the bad layout"; exit 1; fi
	@grep -q '^floorplan check: [0-9]* failures' $(BUILD)/selftest/check_floorplan.log \
	  || { echo "FAIL the floorplan check stopped before its verdict"; tail -5 $(BUILD)/selftest/check_floorplan.log; exit 1; }
	@grep -m 5 '^FAIL' $(BUILD)/selftest/check_floorplan.log
	@for fault in 'spare cluster [0-9]* misses' 'spare_.* is out of its cluster' 'spare_.* untied' \
	  'spare output .* is connected'; do \
	  grep -m 1 "^FAIL $$fault" $(BUILD)/selftest/check_floorplan.log \
	    || { echo "FAIL the floorplan check does not report '$$fault'"; exit 1; }; \
	done
	@if grep '^FAIL spare .* in the list' $(BUILD)/selftest/check_floorplan.log; then \
	  echo "FAIL the floorplan check reports spares against a list it was not given"; exit 1; fi
	@tail -1 $(BUILD)/selftest/check_floorplan.log
	@if CHECK_DEF=tests/cases/used_spares.def CHECK_NETLIST=tests/cases/used_spares.v \
	  CHECK_USED_SPARES=tests/cases/used_spares.tsv \
	  $(LAYPNR) scripts/check_floorplan.tcl > $(BUILD)/selftest/check_used_spares.log 2>&1; then \
	  echo "FAIL the floorplan check accepts the layout with an unlisted spare"; exit 1; fi
	@grep -q '^floorplan check: [0-9]* failures' $(BUILD)/selftest/check_used_spares.log \
	  || { echo "FAIL the floorplan check stopped before its verdict"; tail -5 $(BUILD)/selftest/check_used_spares.log; exit 1; }
	@for fault in 'spare spare_001_inv_0 is used but not in the list' 'spare spare_001_nand2_0 is in the list but not used'; do \
	  grep -m 1 "^FAIL $$fault" $(BUILD)/selftest/check_used_spares.log \
	    || { echo "FAIL the floorplan check does not report '$$fault'"; exit 1; }; \
	done
	@if grep '^FAIL.*spare_000_nor2_0' $(BUILD)/selftest/check_used_spares.log; then \
	  echo "FAIL the floorplan check rejects the listed spare_000_nor2_0"; exit 1; fi
	@tail -1 $(BUILD)/selftest/check_used_spares.log
	@echo "check-floorplan-selftest: both bad layouts fail as they should"
