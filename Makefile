SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/frydek_bhs.toml
THREADS ?= 8

.PHONY: all signoff own-checks signoff-early signoff-routed ci ci-signoff picture clean

all: gds handoff

# SIGN-OFF
# A run empties its output folder, so partial runs get folders of their own. The whole run is followed by the
# project's own checks of what the command does not check, and by each check's run on a bad input. Every one runs
# whatever the others gave, and the target fails if any failed.
OWN_CHECKS := check-floorplan check-targets scan-shift x-check
OWN_SELFTESTS := check-floorplan-selftest check-targets-selftest scan-shift-selftest x-check-selftest
SIGNOFF_ARGS ?=

signoff: gds handoff
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(OWN_SELFTESTS) || status=1; \
	exit $$status

own-checks:
	$(MAKE) -k $(OWN_CHECKS) $(OWN_SELFTESTS)

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci

signoff-early: place
	signoff run $(CONFIG) --early $(BUILD)/place/frydek_bhs.place.def --out $(BUILD)/signoff/early

# The routed design's slack in every mode and corner, slew and load, router markers, opens and shorts, macros and grid.
signoff-routed: route
	signoff run $(CONFIG) --only slack,electrical,routing,macros,grid -j $(THREADS) --out $(BUILD)/signoff/routed

# CONTINUOUS INTEGRATION
# The lock, bench, mutant and coverage checks first (coverage from RTL freeze on), then the flow at full size
# through detailed routing, the early sign-off of the placed design, the floorplan and scan checks, the routed
# design's checks and the equivalence of the routed netlist with the RTL.
ci: ci-signoff route signoff-early check-floorplan signoff-routed equivalence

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
include tools/sim.mk
include tb/bench.mk
include model/model.mk
