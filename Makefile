SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/frydek_bhs.toml
THREADS ?= 8

.PHONY: all signoff signoff-early ci ci-signoff clean

all: gds

# SIGN-OFF
# A run empties its output folder, so partial runs get folders of their own.
signoff: gds
	signoff run $(CONFIG) -j $(THREADS)

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

signoff-early: place
	signoff run $(CONFIG) --early $(BUILD)/place/frydek_bhs.place.def --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# The bench and lock checks first, then the flow at full size as far as it goes, the early sign-off of the placed
# design and the floorplan and scan checks.
ci: ci-signoff place signoff-early check-floorplan

clean:
	rm -rf $(BUILD)/*

include tools/flow.mk
include tools/backend.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
