# Testbench runs in Poppy, four-state: `make sim` runs the same cases as `make bench`.
# The run list, sources and plusargs come from tb/bench.mk.

SIM_BUILD := $(BUILD)/sim
SIM_THREADS ?= 4

.PHONY: sim

sim:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' -DFUNCTIONAL $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(SIM_BUILD)/files.f
	$(call poppy_bench_runs,$(SIM_BUILD),,$(BENCH_RUNS))

# Arguments: folder, options, runs. A run passes when poppy ends with 0 and BENCH PASS is its last line.
define poppy_bench_runs
	@failed=0; \
	for run in $(3); do \
	  case $$run in \
	    random-*) args="+test=random +seed=$${run#random-}" ;; \
	    *-*) args="+test=$${run%-*} +case=$${run##*-}" ;; \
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

# GATE-LEVEL RUNS
# The routed netlist runs from X with the kit's cell models and without specify blocks. It is not a prerequisite,
# so a check never starts the flow; a missing netlist fails the check.
GATE_NETLIST ?= $(ROUTE_DIR)/$(TOP).route.v
GATE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_SRAM = $(filter-out tb/%,$(BENCH_MODELS))
POPPY_RUN = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS)

# Arguments: folder, netlist, testbench. Writes the folder's files.f.
define gate_files
	@test -s $(2) || { echo "FAIL netlist $(2) is missing; make route writes it"; exit 1; }
	@mkdir -p $(1)
	@printf '%s\n' -DFUNCTIONAL $(GATE_CELLS) $(GATE_SRAM) $(2) $(3) > $(1)/files.f
endef

# SCAN SHIFT
# The chain table comes from the netlist's connections, and the simulation flushes every chain against it.
SCAN_BUILD = $(BUILD)/scan

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	$(call gate_files,$(SCAN_BUILD),$(GATE_NETLIST),tb/scan_shift_tb.sv)
	@python3 scripts/scan_chains.py $(GATE_NETLIST) --table $(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/trace.log 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/trace.log; [ $$status -eq 0 ]
	@$(POPPY_RUN) -nospecify -f $(SCAN_BUILD)/files.f --top scan_shift_tb --cache $(SCAN_BUILD)/cache \
	  +chains=$(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/run.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' $(SCAN_BUILD)/run.log | tail -n 40; \
	  [ $$status -eq 0 ] && grep -qx "SCAN PASS" $(SCAN_BUILD)/run.log

# A copy of the netlist with a link of chain 3 and one of chain 4 exchanged must fail both the trace and the flush
# against the intact netlist's table.
scan-shift-selftest: scan-shift
	@mkdir -p $(SCAN_BUILD)/selftest
	@python3 scripts/scan_chains.py $(GATE_NETLIST) --swap 3 4 --output $(SCAN_BUILD)/selftest/swapped.v
	@if python3 scripts/scan_chains.py $(SCAN_BUILD)/selftest/swapped.v > $(SCAN_BUILD)/selftest/trace.log 2>&1; then \
	  echo "FAIL the trace accepts the swapped netlist"; exit 1; fi
	@grep '^FAIL' $(SCAN_BUILD)/selftest/trace.log
	$(call gate_files,$(SCAN_BUILD)/selftest,$(SCAN_BUILD)/selftest/swapped.v,tb/scan_shift_tb.sv)
	@if $(POPPY_RUN) -nospecify -f $(SCAN_BUILD)/selftest/files.f --top scan_shift_tb \
	  --cache $(SCAN_BUILD)/selftest/cache +chains=$(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/selftest/run.log 2>&1; then \
	  echo "FAIL the flush accepts the swapped netlist"; exit 1; fi
	@grep -q '^SCAN FAIL' $(SCAN_BUILD)/selftest/run.log && grep -q 'chain 3 cycle' $(SCAN_BUILD)/selftest/run.log \
	  || { echo "FAIL the swapped netlist did not fail on its chains"; tail -20 $(SCAN_BUILD)/selftest/run.log; exit 1; }
	@grep -m 2 -E '^ERROR.*chain 3 cycle' $(SCAN_BUILD)/selftest/run.log
	@grep -m 2 -E '^ERROR.*chain 4 cycle' $(SCAN_BUILD)/selftest/run.log
	@grep -E 'flush gives|marker never|^SCAN FAIL' $(SCAN_BUILD)/selftest/run.log
	@echo "scan-shift-selftest: the swapped netlist fails as it should"

# CONTROL OUTPUTS AFTER RESET
# Four-state from X, with no start values, on the RTL and on the routed netlist.
XCHECK_BUILD = $(BUILD)/xcheck

.PHONY: x-check x-check-rtl x-check-route x-check-selftest

# Arguments: folder, extra options.
define xcheck_run
	@$(POPPY_RUN) $(2) -f $(1)/files.f --top reset_x_tb --cache $(1)/cache > $(1)/run.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' $(1)/run.log | tail -n 24; \
	  [ $$status -eq 0 ] && grep -qx "X CHECK PASS" $(1)/run.log
endef

x-check-rtl:
	@mkdir -p $(XCHECK_BUILD)/rtl
	@printf '%s\n' -DFUNCTIONAL $(BENCH_RTL) $(BENCH_MODELS) tb/reset_x_tb.sv > $(XCHECK_BUILD)/rtl/files.f
	$(call xcheck_run,$(XCHECK_BUILD)/rtl,)

x-check-route:
	$(call gate_files,$(XCHECK_BUILD)/route,$(GATE_NETLIST),tb/reset_x_tb.sv)
	$(call xcheck_run,$(XCHECK_BUILD)/route,-nospecify)

x-check: x-check-rtl x-check-route

# A copy of the RTL whose skid counter in the ingress has lost its reset must fail.
x-check-selftest: x-check-rtl
	@rm -rf $(XCHECK_BUILD)/selftest
	@mkdir -p $(XCHECK_BUILD)/selftest
	@cp -r rtl $(XCHECK_BUILD)/selftest/
	@patch -s -d $(XCHECK_BUILD)/selftest -p1 < tests/cases/reset_x_skid_count.patch
	@printf '%s\n' -DFUNCTIONAL $(addprefix $(XCHECK_BUILD)/selftest/,$(BENCH_RTL)) $(BENCH_MODELS) tb/reset_x_tb.sv \
	  > $(XCHECK_BUILD)/selftest/files.f
	@if $(POPPY_RUN) -f $(XCHECK_BUILD)/selftest/files.f --top reset_x_tb --cache $(XCHECK_BUILD)/selftest/cache \
	  > $(XCHECK_BUILD)/selftest/run.log 2>&1; then echo "FAIL the check accepts the unreset copy"; exit 1; fi
	@grep -q '^X CHECK FAIL' $(XCHECK_BUILD)/selftest/run.log \
	  || { echo "FAIL the unreset copy did not fail on its outputs"; tail -20 $(XCHECK_BUILD)/selftest/run.log; exit 1; }
	@grep -m 3 '^ERROR' $(XCHECK_BUILD)/selftest/run.log
	@grep -E 'unknown control|^X CHECK FAIL' $(XCHECK_BUILD)/selftest/run.log
	@echo "x-check-selftest: the unreset copy fails as it should"

# BENCH RUNS ON RTL AND NETLISTS
# Sign-off's bench and netlist checks take the twelve runs of the design file, and the other runs count there only
# for mutants and coverage. So every run of make bench also goes through poppy, four-state, on the RTL and on both
# revisions' routed netlists. The design-rule binds reach inside the design and stay out of the netlist runs.
GATE_BENCH_TB := rtl/bhs_pkg.sv tb/bhs_ref_model.sv tb/frydek_bhs_tb.sv

.PHONY: bench-rtl bench-gate eco-bench-gate

bench-rtl: sim

bench-gate:
	$(call gate_files,$(BUILD)/bench_gate,$(GATE_NETLIST),$(GATE_BENCH_TB))
	$(call poppy_bench_runs,$(BUILD)/bench_gate,-nospecify,$(BENCH_RUNS))

eco-bench-gate:
	$(call gate_files,$(ECO_DIR)/bench_gate,$(ECO_DIR)/$(ECO_TOP).route.v,$(GATE_BENCH_TB))
	$(call poppy_bench_runs,$(ECO_DIR)/bench_gate,-nospecify,$(BENCH_RUNS))
