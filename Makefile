SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/frydek_bhs.toml
THREADS ?= 8

.PHONY: all signoff own-checks signoff-early signoff-routed ci ci-signoff picture clean

all: gds handoff

# SIGN-OFF
# Three revisions: the base, the fixed base made from its routed DEF by the metal-only fix, and the ECO made from the
# fixed base's database, each signed off by its own configuration. A run empties its output folder, so partial runs
# get folders of their own. The hand-off views follow the whole runs, so that they take sign-off's SPEF, and then
# come the project's own checks of what the command does not check, on each revision, and each check's run on a bad
# input. Every one runs whatever the others gave, and the target fails if any failed.
METAL_CONFIG := signoff/frydek_bhs_metal.toml
ECO_CONFIG := signoff/frydek_bhs_eco.toml
OWN_CHECKS := check-floorplan check-floorplan-routed check-targets scan-shift x-check
METAL_CHECKS := metal-feasibility metal-equivalence metal-equivalence-synth metal-check-floorplan metal-check-targets \
  metal-scan-shift metal-x-check metal-report metal-bench-rtl metal-bench-gate
ECO_CHECKS := check-eco eco-check-floorplan eco-equivalence eco-check-targets eco-scan-shift eco-x-check eco-bench-gate
OWN_SELFTESTS := check-floorplan-selftest check-targets-selftest scan-shift-selftest x-check-selftest check-eco-selftest \
  metal-feasibility-selftest metal-equivalence-selftest idle-selftest metal-bench-selftest
SIGNOFF_ARGS ?=

signoff: gds metal-src metal-synth metal metal-gds eco
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(METAL_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(METAL_CHECKS) $(ECO_CHECKS) $(OWN_SELFTESTS) || status=1; \
	exit $$status

own-checks:
	$(MAKE) -k $(OWN_CHECKS) $(METAL_CHECKS) $(ECO_CHECKS) $(OWN_SELFTESTS)

# ECO CHECKS
# What the frozen check can't hold (macro places, the grid's shapes) and a bound on the hold buffers against the fixed
# base, then the base's own checks on the ECO's layout and netlist, each in a folder of its own.
ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,512x64 512x32 512x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)

.PHONY: check-eco check-eco-selftest eco-check-targets eco-scan-shift eco-x-check

check-eco:
	python3 scripts/check_eco.py --base $(BUILD)/metal/$(TOP)_metal.route.def --eco $(BUILD)/eco/$(TOP)_eco.route.def \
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
# that ship, the fixed base and the ECO revision, side by side, each in a folder of its own. Each job takes up to
# 10 GB, so each run has two, and the extra rules then run as one job that took over three hours on this die.
.PHONY: drc-extra
drc-extra: metal-gds eco
	signoff run signoff/frydek_bhs_drc.toml --only drc -j 2 -D revision=metal -D def=build/metal/frydek_bhs_metal.route.def \
	  -D gds=build/metal/frydek_bhs_metal.gds --out $(BUILD)/signoff/drc_extra_metal & metal=$$!; \
	signoff run signoff/frydek_bhs_drc.toml --only drc -j 2 -D revision=eco -D def=build/eco/frydek_bhs_eco.route.def \
	  -D gds=build/eco/frydek_bhs_eco.gds --out $(BUILD)/signoff/drc_extra_eco; eco=$$?; \
	wait $$metal && test $$eco -eq 0

# FIXED BASE SOURCES
# Release 1.3's idle kind is a patch on copies of the RTL, the model and the bench, so rtl/ and tb/ stay those of
# the base that make rebuilds. The copy's design file names the copies.
METAL_SRC := $(BUILD)/metal/src
METAL_PATCHES := eco/idle_kind_rtl.patch $(wildcard eco/idle_kind_bench.patch)

$(METAL_SRC)/src.stamp: STAMP_WORDS = patched copy
$(METAL_SRC)/src.stamp: design.json scripts/patched_design.py $(METAL_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)) FORCE
	$(stamp)

$(METAL_SRC)/design.json: $(METAL_SRC)/src.stamp
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done
	python3 scripts/patched_design.py design.json build/metal/src > $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/design.json

# IDLE CASES ON THE BASE
# The patched testbench on the base's unpatched RTL: every idle case that expects idle words must fail on a word's
# kind, and case 3, whose pulse comes before the last dwell ends, must pass.
IDLE_BASE := $(BUILD)/idle_base
IDLE_CASES_FAILING := 1 2 4 5 6 7 8

.PHONY: idle-selftest
idle-selftest: metal-src
	@mkdir -p $(IDLE_BASE)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -j $(BENCH_THREADS) \
	  --top-module frydek_bhs_tb --Mdir $(IDLE_BASE)/obj -o ../frydek_bhs_tb $(BENCH_RTL) $(BENCH_MODELS) \
	  $(addprefix $(METAL_SRC)/,$(BENCH_TB)) > $(IDLE_BASE)/build.log 2>&1 || { tail -20 $(IDLE_BASE)/build.log; exit 1; }
	@status=0; \
	for run in $(IDLE_CASES_FAILING); do \
	  $(IDLE_BASE)/frydek_bhs_tb +test=idle +case=$$run +period_ns=$(BENCH_PERIOD_NS) > $(IDLE_BASE)/idle_$$run.log 2>&1; \
	  if grep -q "check failed: carrier .* got .* kind 1 .* want .* kind 3 " $(IDLE_BASE)/idle_$$run.log && ! grep -q "^BENCH PASS" $(IDLE_BASE)/idle_$$run.log; \
	  then echo "idle case $$run fails on the base RTL: $$(grep -m 1 'check failed' $(IDLE_BASE)/idle_$$run.log | cut -c 1-90)"; \
	  else echo "FAIL idle case $$run does not fail on the base RTL"; status=1; fi; \
	done; \
	$(IDLE_BASE)/frydek_bhs_tb +test=idle +case=3 +period_ns=$(BENCH_PERIOD_NS) > $(IDLE_BASE)/idle_3.log 2>&1; \
	if [ "$$(grep -v '^- ' $(IDLE_BASE)/idle_3.log | tail -n 1)" = "BENCH PASS" ]; then echo "idle case 3 passes on the base RTL"; \
	else echo "FAIL idle case 3 fails on the base RTL"; status=1; fi; \
	exit $$status

# CONTINUOUS INTEGRATION
# The lock, bench, mutant and coverage checks first (coverage from RTL freeze on), then the flow at full size
# through detailed routing, the early sign-off of the placed design, the floorplan and scan checks, the routed
# design's checks and the equivalence of the routed netlist with the RTL. Then the fixed base: the patched copy's
# lock, design and bench checks, the metal-only fix and its proof against the patched synthesis. Last the ECO
# revision with its equivalence to the fixed base and its check of macros, grid and hold buffers.
ci: ci-signoff route signoff-early check-floorplan signoff-routed equivalence ci-signoff-metal metal metal-equivalence \
  eco eco-equivalence check-eco

.PHONY: ci-signoff-metal
ci-signoff-metal: metal-src
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_metal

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
include tools/metal.mk
include tools/equivalence.mk
include tools/targets.mk
include tools/power.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
