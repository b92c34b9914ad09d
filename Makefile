SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/frydek_bhs.toml
THREADS ?= 8

.PHONY: all signoff own-checks signoff-early signoff-routed ci ci-signoff picture clean

all: gds handoff

# SIGN-OFF
# Two revisions: the base and the extended-temperature ECO made from its routed database, each signed off by its own
# configuration. A run empties its output folder, so partial runs get folders of their own. The hand-off views
# follow the whole runs, so that they take sign-off's SPEF, and then come the project's own checks of what the
# command does not check, on each revision, and each check's run on a bad input. Every one runs whatever the others
# gave, and the target fails if any failed.
ECO_CONFIG := signoff/frydek_bhs_eco.toml
OWN_CHECKS := check-floorplan check-floorplan-routed check-targets scan-shift x-check bench-rtl bench-gate \
  check-reset-crossings
ECO_CHECKS := check-eco eco-check-floorplan eco-equivalence eco-check-targets eco-scan-shift eco-x-check eco-bench-gate
OWN_SELFTESTS := check-floorplan-selftest check-targets-selftest scan-shift-selftest x-check-selftest check-eco-selftest \
  check-reset-crossings-selftest
SIGNOFF_ARGS ?=

signoff: gds eco
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(ECO_CHECKS) $(OWN_SELFTESTS) || status=1; \
	exit $$status

own-checks:
	$(MAKE) -k $(OWN_CHECKS) $(ECO_CHECKS) $(OWN_SELFTESTS)

# ECO CHECKS
# What the frozen check can't hold (macro places, the grid's shapes) and a bound on the hold buffers against the routed
# base, then the base's own checks on the ECO's layout and netlist, each in a folder of its own.
ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,512x64 512x32 512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)

.PHONY: check-eco check-eco-selftest eco-check-targets eco-scan-shift eco-x-check

check-eco:
	python3 scripts/check_eco.py --base $(ROUTE_DIR)/$(TOP).route.def --eco $(BUILD)/eco/$(TOP)_eco.route.def \
	  $(addprefix --lef ,$(ECO_LEFS))

# The small bad case moves a macro and a Metal5 strap and adds buffers over the bound, so all three must fail.
check-eco-selftest:
	@mkdir -p $(BUILD)/selftest
	@if python3 scripts/check_eco.py --base tests/cases/eco_base.def --eco tests/cases/eco_bad.def \
	  $(addprefix --lef ,$(ECO_LEFS)) > $(BUILD)/selftest/check_eco.log 2>&1; then \
	  echo "FAIL the ECO check accepts the bad case"; exit 1; fi
	@grep -q '^FAIL macro u_link changed' $(BUILD)/selftest/check_eco.log && \
	  grep -q '^FAIL grid net VSS: .* on Metal5 differ' $(BUILD)/selftest/check_eco.log && \
	  grep -q '^FAIL added buffers and delay cells' $(BUILD)/selftest/check_eco.log \
	  || { echo "FAIL the bad case did not fail all three checks"; cat $(BUILD)/selftest/check_eco.log; exit 1; }
	@grep '^FAIL' $(BUILD)/selftest/check_eco.log
	@echo "check-eco-selftest: the bad case fails as it should"

eco-check-targets:
	$(MAKE) check-targets TARGET_DEF=$(BUILD)/eco/$(TOP)_eco.route.def TARGETS_DIR=$(BUILD)/targets_eco \
	  TARGET_SPEF_DIR=$(if $(wildcard $(BUILD)/signoff/$(TOP)_eco/parasitics/*.spef),$(BUILD)/signoff/$(TOP)_eco/parasitics)

eco-scan-shift:
	$(MAKE) scan-shift GATE_NETLIST=$(BUILD)/eco/$(TOP)_eco.route.v SCAN_BUILD=$(BUILD)/scan_eco

eco-x-check:
	$(MAKE) x-check-route GATE_NETLIST=$(BUILD)/eco/$(TOP)_eco.route.v XCHECK_BUILD=$(BUILD)/xcheck_eco

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci

signoff-early: place
	signoff run $(CONFIG) --early $(BUILD)/place/frydek_bhs.place.def --out $(BUILD)/signoff/early

# The routed design's slack in every mode and corner, slew and load, router markers, opens and shorts, macros and grid.
signoff-routed: route
	signoff run $(CONFIG) --only slack,electrical,routing,macros,grid -j $(THREADS) --out $(BUILD)/signoff/routed

# THE WHOLE DRC DECK
# The kit's extra rules, which the sign-off runs leave out on a die of this size, on the layouts of the two revisions
# that ship, the base and the ECO revision, side by side, each in a folder of its own. Each job takes up to 10 GB,
# so each run has two, and the extra rules then run as one job that took over three hours on this die.
.PHONY: drc-extra
drc-extra: gds eco
	signoff run signoff/frydek_bhs_drc.toml --only drc -j 2 --out $(BUILD)/signoff/drc_extra_base & base=$$!; \
	signoff run signoff/frydek_bhs_drc.toml --only drc -j 2 -D revision=eco -D def=build/eco/frydek_bhs_eco.route.def \
	  -D gds=build/eco/frydek_bhs_eco.gds --out $(BUILD)/signoff/drc_extra_eco; eco=$$?; \
	wait $$base && test $$eco -eq 0

# CONTINUOUS INTEGRATION
# The lock, bench, mutant and coverage checks first (coverage from RTL freeze on), then the flow at full size
# through detailed routing, the early sign-off of the placed design, the floorplan and scan checks, the routed
# design's checks and the equivalence of the routed netlist with the RTL. Last the ECO revision with its equivalence
# to the base and its check of macros, grid and hold buffers.
ci: ci-signoff route signoff-early check-floorplan signoff-routed equivalence eco eco-equivalence check-eco

# PICTURES
# The pictures are drawn from the routed DEF that is there, so this target never starts the flow.
PICTURE_DEF ?= $(ROUTE_DIR)/$(TOP).route.def

picture:
	$(PYTHON) flow/picture.py $(PICTURE_DEF) doc/layout.png doc/density.png

clean:
	rm -rf $(BUILD)/*

include tools/flow.mk
include tools/backend.mk
include tools/eco.mk
include tools/equivalence.mk
include tools/targets.mk
include tools/power.mk
include tools/sim.mk
include tools/checks.mk
include tb/bench.mk
include model/model.mk
