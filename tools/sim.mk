# Testbench runs in Poppy, four-state: `make sim` runs the same cases as `make bench`.
# The run list, sources and plusargs come from tb/bench.mk.

SIM_BUILD := $(BUILD)/sim
SIM_THREADS ?= 4

.PHONY: sim

sim:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' -DFUNCTIONAL $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(SIM_BUILD)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random-*) args="+test=random +seed=$${run#random-}" ;; *) args="+test=$$run" ;; esac; \
	  poppy sim -f $(SIM_BUILD)/files.f --top frydek_bhs_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --cache $(SIM_BUILD)/cache $$args +period_ns=$(BENCH_PERIOD_NS) > $(SIM_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(SIM_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(SIM_BUILD)/$$run.log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run"; grep -m 5 -E "check failed|BENCH FAIL|ERROR" $(SIM_BUILD)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
