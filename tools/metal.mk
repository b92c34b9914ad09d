METAL_DIR := $(BUILD)/metal
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_SRC)/design.json'))['files']))")

.PHONY: metal-synth

# PATCHED SYNTHESIS
# The patched RTL synthesized as the base's was. This netlist is never laid out: it is the reference that the fixed
# layout is proved against, and sign-off's files.synth for the fixed base.
$(METAL_SYNTH_DIR)/synth.stamp: STAMP_WORDS = $(shell $(GATESYN) --version) patched
$(METAL_SYNTH_DIR)/synth.stamp: tools/synth.tcl $(FUNC_SDC) $(METAL_SRC)/design.json $(METAL_SRC)/src.stamp FORCE
	$(stamp)

$(METAL_SYNTH_DIR)/$(TOP).synth.v: $(METAL_SYNTH_DIR)/synth.stamp
	rm -rf $(METAL_SYNTH_DIR)/stages
	$(call logged,synth,env SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $@ $(FUNC_SDC) $(TOP) $(METAL_RTL))

metal-synth: $(METAL_SYNTH_DIR)/$(TOP).synth.v

# FEASIBILITY
# The base's routed netlist with the nets of eco/idle_nets.tsv brought out as ports, proved against a copy of the
# base RTL whose carriers bring out dummy_slot, the decide term and open_slot as the same ports.
METAL_PROBE_DIR := $(METAL_DIR)/probe
METAL_PROBE_RTL = $(patsubst rtl/%,$(METAL_PROBE_DIR)/rtl/%,$(RTL_FILES))

.PHONY: metal-feasibility

IDLE_NETS ?= eco/idle_nets.tsv
PROBE_CHECK ?= probe

.PHONY: metal-feasibility-selftest

$(METAL_PROBE_DIR)/probe.stamp: STAMP_WORDS = probe
$(METAL_PROBE_DIR)/probe.stamp: $(ROUTE_DIR)/$(TOP).route.def eco/probe_rtl.patch $(IDLE_NETS) scripts/probe_netlist.py $(RTL_FILES) FORCE
	$(stamp)

$(METAL_PROBE_DIR)/frydek_bhs.probe.v: $(METAL_PROBE_DIR)/probe.stamp
	rm -rf $(METAL_PROBE_DIR)/rtl
	cp -r rtl $(METAL_PROBE_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(METAL_PROBE_DIR) < eco/probe_rtl.patch
	python3 scripts/probe_netlist.py $(ROUTE_DIR)/$(TOP).route.v $(IDLE_NETS) > $@

metal-feasibility: $(METAL_PROBE_DIR)/frydek_bhs.probe.v $(EQCHECK_JOB)
	$(call eqcheck_run,$(PROBE_CHECK),$<,scan_out,scan_en: 0,$(METAL_PROBE_RTL))

# One net of the bad table has the wrong polarity, so the proof must fail.
metal-feasibility-selftest:
	@if $(MAKE) metal-feasibility IDLE_NETS=tests/cases/idle_nets_bad.tsv METAL_PROBE_DIR=$(METAL_DIR)/probe_bad PROBE_CHECK=probe_bad \
	  > $(METAL_DIR)/probe_bad.log 2>&1; then echo "FAIL the probe proof accepts a net of the wrong polarity"; exit 1; fi
	@grep -h 'Verdict' $(EQCHECK_DIR)/probe_bad/run.log
	@echo "metal-feasibility-selftest: the bad table fails as it should"

# EQUIVALENCE
# The fixed layout's netlist against the patched RTL's synthesized netlist, register by register, with the scan
# chains closed by the held scan enable and the scan outputs, which the RTL ties low, compared on neither side. The
# synthesized netlist is proved against the patched RTL as the base's is.
METAL_TOP := $(TOP)_metal
METAL_NETLIST ?= $(METAL_DIR)/$(METAL_TOP).route.v
EQCHECK_METAL_JOB := tools/eqcheck_metal.yaml

.PHONY: metal-equivalence metal-equivalence-synth

metal-equivalence: $(METAL_NETLIST) $(METAL_SYNTH_DIR)/$(TOP).synth.v $(EQCHECK_METAL_JOB)
	@rm -rf $(EQCHECK_DIR)/metal
	@mkdir -p $(EQCHECK_DIR)/metal/in
	@perl -0777 -pe 's/,\s*scan_out(?=[\s,);])//; s/\boutput\s*(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(METAL_SYNTH_DIR)/$(TOP).synth.v > $(EQCHECK_DIR)/metal/in/synth.v
	@perl -0777 -pe 's/,\s*scan_out(?=[\s,);])//; s/\boutput\s*(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(METAL_NETLIST) > $(EQCHECK_DIR)/metal/in/fixed.v
	@sed -e "s|@TOP@|$(TOP)|" \
	  -e "s|@LIBERTY@|$(call quoted_list,$(EQCHECK_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQCHECK_CLOCKS))|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@WALL@|$(EQCHECK_WALL)|" \
	  $(EQCHECK_METAL_JOB) > $(EQCHECK_DIR)/metal/job.yaml
	@echo "eqcheck metal: $(METAL_NETLIST) against $(METAL_SYNTH_DIR)/$(TOP).synth.v"
	@cd $(EQCHECK_DIR)/metal && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { echo "eqcheck metal exited $$?, and only 0 is a pass"; grep -v 'search is at work' run.log | tail -20; exit 1; }
	@grep -h 'Verdict' $(EQCHECK_DIR)/metal/run.log

metal-equivalence-synth: $(METAL_SYNTH_DIR)/$(TOP).synth.v $(EQCHECK_JOB)
	$(call eqcheck_run,metal_synth,$<,,,$(METAL_RTL),$(METAL_SYNTH_DIR)/stages)

# METAL FIX
# The scratch session connects the spares and routes the fix's nets alone, and their wiring is spliced into the
# base's DEF. The views session then writes the fixed base's database and netlist from that DEF.
METAL_INPUTS := eco/metal_fix.tcl eco/metal_fix.tsv eco/metal_spares.tsv scripts/splice_nets.py

$(METAL_DIR)/fix.stamp: STAMP_WORDS = $(LAYPNR_VERSION)
$(METAL_DIR)/fix.stamp: $(ROUTE_DIR)/$(TOP).route.def $(METAL_INPUTS) FORCE
	$(stamp)

$(METAL_DIR)/$(METAL_TOP).route.def: $(METAL_DIR)/fix.stamp
	$(call logged,fix,env BASE_DEF=$(ROUTE_DIR)/$(TOP).route.def EDITS=eco/metal_fix.tsv USED_SPARES=eco/metal_spares.tsv \
	  OUTPUT=$(METAL_DIR)/$(METAL_TOP).scratch.def RESULT_DIR=$(METAL_DIR) $(LAYPNR) eco/metal_fix.tcl)
	python3 scripts/splice_nets.py $(ROUTE_DIR)/$(TOP).route.def $(METAL_DIR)/$(METAL_TOP).scratch.def \
	  $(METAL_DIR)/fix.nets.txt $(METAL_DIR)/fix.branches.txt $@

$(METAL_DIR)/$(METAL_TOP).route.odb: $(METAL_DIR)/$(METAL_TOP).route.def eco/metal_views.tcl
	$(call logged,views,env INPUT_DEF=$< OUTPUT=$(METAL_DIR)/$(METAL_TOP).route $(LAYPNR) eco/metal_views.tcl)

$(METAL_NETLIST): $(METAL_DIR)/$(METAL_TOP).route.odb
	@test -s $@ || { echo "FAIL the views step wrote no netlist"; exit 1; }

.PHONY: metal
metal: $(METAL_DIR)/$(METAL_TOP).route.odb

# The base's own netlist lacks the fix, so its kind registers differ and the proof must fail.
.PHONY: metal-equivalence-selftest
metal-equivalence-selftest:
	@if $(MAKE) metal-equivalence METAL_NETLIST=$(ROUTE_DIR)/$(TOP).route.v > $(METAL_DIR)/equivalence_bad.log 2>&1; then \
	  echo "FAIL the fixed-base proof accepts the base's netlist"; exit 1; fi
	@grep -h 'Verdict' $(EQCHECK_DIR)/metal/run.log
	@echo "metal-equivalence-selftest: the base's netlist fails as it should"

# GDS
$(METAL_DIR)/$(METAL_TOP).gds: $(METAL_DIR)/$(METAL_TOP).route.def flow/gds.py
	$(call logged,gds,$(PYTHON) flow/gds.py $< $@)

metal-gds: $(METAL_DIR)/$(METAL_TOP).gds

# KIND REGISTERS
# Setup and hold at the kind registers and the fix's nets' transitions, one corner a session, on the base and on the
# fixed base side by side.
$(METAL_DIR)/kind.txt: $(METAL_DIR)/$(METAL_TOP).route.def $(ROUTE_DIR)/$(TOP).route.def flow/metal_report.tcl flow/parasitics.tcl
	@mkdir -p $(METAL_DIR)/report_base $(METAL_DIR)/report_fix
	$(call logged,kind_base_slow,env CORNER=slow INPUT_DEF=$(ROUTE_DIR)/$(TOP).route.def RESULT_DIR=$(METAL_DIR)/report_base $(LAYPNR) flow/metal_report.tcl)
	$(call logged,kind_base_fast,env CORNER=fast INPUT_DEF=$(ROUTE_DIR)/$(TOP).route.def RESULT_DIR=$(METAL_DIR)/report_base $(LAYPNR) flow/metal_report.tcl)
	$(call logged,kind_fix_slow,env CORNER=slow INPUT_DEF=$< FIX_NETS=$(METAL_DIR)/fix.nets.txt RESULT_DIR=$(METAL_DIR)/report_fix $(LAYPNR) flow/metal_report.tcl)
	$(call logged,kind_fix_fast,env CORNER=fast INPUT_DEF=$< FIX_NETS=$(METAL_DIR)/fix.nets.txt RESULT_DIR=$(METAL_DIR)/report_fix $(LAYPNR) flow/metal_report.tcl)
	cat $(METAL_DIR)/report_base/kind_slow.tsv $(METAL_DIR)/report_base/kind_fast.tsv > $(METAL_DIR)/kind_base.tsv
	cat $(METAL_DIR)/report_fix/kind_slow.tsv $(METAL_DIR)/report_fix/kind_fast.tsv > $(METAL_DIR)/kind_fix.tsv
	paste $(METAL_DIR)/kind_base.tsv $(METAL_DIR)/kind_fix.tsv > $@

.PHONY: metal-report metal-gds
metal-report: $(METAL_DIR)/kind.txt

# HAND-OFF VIEWS
# The fixed base's views, made as the base's were, with the spare list's use column from the fix's list.
METAL_HANDOFF_DIR := $(BUILD)/handoff/metal
METAL_HANDOFF_INPUTS := $(METAL_DIR)/$(METAL_TOP).route.def flow/handoff.tcl flow/parasitics.tcl scripts/signoff_spef.py \
  $(FUNC_SDC) eco/metal_spares.tsv

$(METAL_HANDOFF_DIR)/$(METAL_TOP)_slow.lib: $(METAL_HANDOFF_INPUTS) $(wildcard $(BUILD)/signoff/$(METAL_TOP)/report.json)
	$(call logged,handoff_slow,env INPUT_DB=$(METAL_DIR)/$(METAL_TOP).route.odb CORNER=slow OUTPUT=$(METAL_HANDOFF_DIR)/$(METAL_TOP)_slow \
	  VIEW_NAME=$(METAL_TOP) USED_SPARES=eco/metal_spares.tsv \
	  SIGNOFF_SPEF=$(call signoff_spef,$(METAL_TOP),$(METAL_DIR)/$(METAL_TOP).route.def,slow_1p08V_125C) $(LAYPNR) flow/handoff.tcl)

$(METAL_HANDOFF_DIR)/$(METAL_TOP)_fast.lib: $(METAL_HANDOFF_INPUTS) $(wildcard $(BUILD)/signoff/$(METAL_TOP)/report.json)
	$(call logged,handoff_fast,env INPUT_DB=$(METAL_DIR)/$(METAL_TOP).route.odb CORNER=fast OUTPUT=$(METAL_HANDOFF_DIR)/$(METAL_TOP)_fast \
	  VIEW_NAME=$(METAL_TOP) USED_SPARES=eco/metal_spares.tsv \
	  SIGNOFF_SPEF=$(call signoff_spef,$(METAL_TOP),$(METAL_DIR)/$(METAL_TOP).route.def,fast_1p32V_m40C) $(LAYPNR) flow/handoff.tcl)

.PHONY: metal-handoff
metal-handoff: $(METAL_HANDOFF_DIR)/$(METAL_TOP)_slow.lib $(METAL_HANDOFF_DIR)/$(METAL_TOP)_fast.lib $(METAL_DIR)/$(METAL_TOP).gds
	cp $(METAL_DIR)/$(METAL_TOP).gds constraints/frydek_bhs_shift.sdc $(METAL_HANDOFF_DIR)/
	cat $(METAL_HANDOFF_DIR)/*.parasitics.txt
	ls -l $(METAL_HANDOFF_DIR)

handoff: metal-handoff

# OWN CHECKS
# The base's checks on the fixed base's layout and netlist, each in a folder of its own, the floorplan check holding
# the used spares to the fix's list.
.PHONY: metal-check-floorplan metal-check-targets metal-scan-shift metal-x-check

metal-check-floorplan:
	CHECK_DEF=$(METAL_DIR)/$(METAL_TOP).route.def CHECK_NETLIST=$(SYNTH_DIR)/$(TOP).synth.v \
	  CHECK_SPARES=$(PLACE_DIR)/$(TOP).spares.tsv CHECK_USED_SPARES=eco/metal_spares.tsv $(LAYPNR) scripts/check_floorplan.tcl

metal-check-targets:
	$(MAKE) check-targets TARGET_DEF=$(METAL_DIR)/$(METAL_TOP).route.def TARGETS_DIR=$(BUILD)/targets_metal \
	  TARGET_SPEF_DIR=$(if $(wildcard $(BUILD)/signoff/$(METAL_TOP)/parasitics/*.spef),$(BUILD)/signoff/$(METAL_TOP)/parasitics)

metal-scan-shift:
	$(MAKE) scan-shift GATE_NETLIST=$(METAL_NETLIST) SCAN_BUILD=$(BUILD)/scan_metal

metal-x-check:
	$(MAKE) x-check-route GATE_NETLIST=$(METAL_NETLIST) XCHECK_BUILD=$(BUILD)/xcheck_metal

# PATCHED BENCH RUNS
# Sign-off's bench and netlist checks take the twelve runs of the design file, and the patched bench's other runs
# (carrier_open, swap_walk, the idle cases and flood) count there only for mutants and coverage. So every run of the
# patched bench goes through the four-state simulator on the patched RTL and on both fixed revisions' routed
# netlists. The base's routed netlist must fail the idle cases.
METAL_BENCH_RUNS := workload reset_core reset_ring short_frames enq_deq dwells unmap commit_sweep admission pulses \
  random-4 random-17 carrier_open-1 carrier_open-2 carrier_open-3 carrier_open-4 carrier_open-5 swap_walk \
  idle-1 idle-2 idle-3 idle-4 idle-5 idle-6 idle-7 idle-8 flood
METAL_BENCH_TB = $(addprefix $(METAL_SRC)/,tb/bhs_ref_model.sv tb/frydek_bhs_tb.sv)
METAL_BENCH_PKG = $(METAL_SRC)/rtl/bhs_pkg.sv

# Arguments: folder, options, runs.
define metal_bench_runs
	@failed=0; \
	for run in $(3); do \
	  case $$run in \
	    random-*) args="+test=random +seed=$${run#random-}" ;; \
	    carrier_open-*) args="+test=carrier_open +case=$${run#carrier_open-}" ;; \
	    idle-*) args="+test=idle +case=$${run#idle-}" ;; \
	    *) args="+test=$$run" ;; \
	  esac; \
	  $(POPPY_RUN) $(2) -f $(1)/files.f --top frydek_bhs_tb --cache $(1)/cache $$args +period_ns=$(BENCH_PERIOD_NS) \
	    > $(1)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v -e '^ *Time:' -e '^- ' $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	    ! grep -q "BENCH FAIL" $(1)/$$run.log; then echo "pass $$run"; \
	  else echo "FAIL $$run"; grep -m 3 -E "check failed|BENCH FAIL|ERROR|error" $(1)/$$run.log; failed=1; fi; \
	done; \
	exit $$failed
endef

.PHONY: metal-bench-rtl metal-bench-gate eco-bench-gate metal-bench-selftest

metal-bench-rtl: metal-src
	@mkdir -p $(METAL_DIR)/bench_rtl
	@printf '%s\n' -DFUNCTIONAL $(METAL_RTL) $(BENCH_MODELS) $(METAL_BENCH_TB) $(METAL_SRC)/tb/bhs_design_rules.sv \
	  > $(METAL_DIR)/bench_rtl/files.f
	$(call metal_bench_runs,$(METAL_DIR)/bench_rtl,,$(METAL_BENCH_RUNS))

metal-bench-gate: metal-src
	$(call gate_files,$(METAL_DIR)/bench_gate,$(METAL_NETLIST),$(METAL_BENCH_PKG) $(METAL_BENCH_TB))
	$(call metal_bench_runs,$(METAL_DIR)/bench_gate,-nospecify,$(METAL_BENCH_RUNS))

eco-bench-gate: metal-src
	$(call gate_files,$(ECO_DIR)/bench_gate,$(ECO_NETLIST),$(METAL_BENCH_PKG) $(METAL_BENCH_TB))
	$(call metal_bench_runs,$(ECO_DIR)/bench_gate,-nospecify,$(METAL_BENCH_RUNS))

# The base's routed netlist sends kind 1 on idle words, so cases 1 and 6 must fail on it, with case 3 passing.
metal-bench-selftest: metal-src
	$(call gate_files,$(METAL_DIR)/bench_selftest,$(ROUTE_DIR)/$(TOP).route.v,$(METAL_BENCH_PKG) $(METAL_BENCH_TB))
	@for run in idle-1 idle-6; do \
	  if $(MAKE) -s metal-bench-one BENCH_ONE_DIR=$(METAL_DIR)/bench_selftest BENCH_ONE_RUN=$$run > /dev/null 2>&1; then \
	    echo "FAIL $$run passes on the base's netlist"; exit 1; fi; \
	  grep -q "check failed: carrier .* got .* kind 1 .* want .* kind 3 " $(METAL_DIR)/bench_selftest/$$run.log || \
	    { echo "FAIL $$run did not fail on an idle word's kind"; exit 1; }; \
	  echo "$$run fails on the base's netlist: $$(grep -m 1 'check failed' $(METAL_DIR)/bench_selftest/$$run.log | cut -c 1-80)"; \
	done
	@$(MAKE) -s metal-bench-one BENCH_ONE_DIR=$(METAL_DIR)/bench_selftest BENCH_ONE_RUN=idle-3

.PHONY: metal-bench-one
metal-bench-one:
	$(call metal_bench_runs,$(BENCH_ONE_DIR),-nospecify,$(BENCH_ONE_RUN))
