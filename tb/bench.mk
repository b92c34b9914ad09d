# Testbench runs in Verilator: `make bench` builds once and runs every case.

BENCH_BUILD := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_RUNS := workload reset_core reset_ring short_frames enq_deq dwells unmap commit_sweep admission pulses random-4 random-17 \
  carrier_open-1 carrier_open-2 carrier_open-3 carrier_open-4 carrier_open-5 swap_walk \
  idle-1 idle-2 idle-3 idle-4 idle-5 idle-6 idle-7 idle-8 flood \
  reset_short reset_long ring_hold walk-1 walk-2 walk-3 walk-4 walk-5 walk-6 walk-7 walk-8 walk-9 walk-10 walk-11 walk-12 walk-13 walk-14 handover-1 handover-2
BENCH_PERIOD_NS ?= 7.843

BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_2.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# The design-rule assertions are bound inside the design, so they run here and in the four-state runs only. The
# sign-off lists leave them out, because its design check refuses a bench that reaches inside the design.
BENCH_TB := tb/bhs_ref_model.sv tb/frydek_bhs_tb.sv tb/bhs_design_rules.sv

# The design's own list comes from design.json once it exists.
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/bhs_pkg.sv $(filter-out rtl/bhs_pkg.sv rtl/frydek_bhs.sv,$(wildcard rtl/*.sv)) rtl/frydek_bhs.sv
endif

# A run named NAME-N is case N of NAME, except random-N, which is seed N.
bench_name = $(word 1,$(subst -, ,$(1)))
bench_case = $(word 2,$(subst -, ,$(1)))
bench_plusargs = $(if $(findstring random-,$(1)),+test=random +seed=$(call bench_case,$(1)),$(if $(call bench_case,$(1)),+test=$(call bench_name,$(1)) +case=$(call bench_case,$(1)),+test=$(1)))

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_BUILD)/frydek_bhs_tb: $(BENCH_RTL) $(BENCH_TB) $(filter tb/%,$(BENCH_MODELS))
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	  -j $(BENCH_THREADS) --top-module frydek_bhs_tb --Mdir $(BENCH_BUILD)/obj -o ../frydek_bhs_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/build.log; false)

bench-build: $(BENCH_BUILD)/frydek_bhs_tb

# The closing report of Verilator follows BENCH PASS; its lines begin with "- ".
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/frydek_bhs_tb
	@$(BENCH_BUILD)/frydek_bhs_tb $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$*.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$*.log; then echo "pass $*"; \
	  else echo "FAIL $*"; grep -m 5 -E "check failed|BENCH FAIL|Error" $(BENCH_BUILD)/$*.log; false; fi

bench: $(addprefix bench-,$(BENCH_RUNS))
