# Frydek-BHS block build
# Every result is rebuilt from the committed files into build/.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/frydek_bhs.toml
THREADS ?= 8

.PHONY: all lint signoff signoff-early ci ci-signoff clean

all: place

# LINT
SRAM_MODELS := $(foreach m,512x64 512x32 512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module frydek_bhs \
	  $(RTL_FILES) $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v 2>&1 | grep -v RM_IHPSG13 | grep -E '^%(Warning|Error)' ; true

# SIGN-OFF
# A run empties its output folder, so partial runs get folders of their own.
signoff:
	signoff run $(CONFIG)

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci

signoff-early: place
	signoff run $(CONFIG) --early $(BUILD)/place/frydek_bhs.place.def --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# The bench and lock checks first, then the flow at full size as far as it goes, the early sign-off of the placed
# design and the floorplan and scan checks.
ci: ci-signoff place signoff-early check-floorplan

clean:
	rm -rf $(BUILD)/*

include tools/flow.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
