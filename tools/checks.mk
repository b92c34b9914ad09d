# RESET CROSSINGS
# The RTL is elaborated into flat generic gates, written as JSON, and scripts/reset_crossings.py lists every register
# whose data inputs reach a flop that the other domain's reset clears. The kit's cells stay instances, so the clock
# gates and the reset bypass muxes are named to the script.
RESET_CROSSINGS_BUILD = $(BUILD)/reset_crossings
RESET_CROSSINGS_LIBS = --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,512x64 512x32 512x16,--macro-lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
RESET_CROSSINGS_CELLS = --clock-gate sg13g2_slgcp_1:CLK --logic-cell 'sg13g2_mux2_*'

.PHONY: check-reset-crossings check-reset-crossings-selftest

# Arguments: folder, top, sources. Writes the folder's TOP.json.
define generic_netlist
	@mkdir -p $(1)
	@$(GATESYN) tools/generic_netlist.tcl $(1)/$(2).gates.v $(2) $(3) > $(1)/elaborate.log 2>&1 \
	  || { tail -40 $(1)/elaborate.log; exit 1; }
	@$(GATESYN) json --generic --threads 4 $(RESET_CROSSINGS_LIBS) --top $(2) -o $(1)/$(2).json $(1)/$(2).gates.v \
	  > $(1)/json.log 2>&1 || { tail -40 $(1)/json.log; exit 1; }
endef

check-reset-crossings:
	$(call generic_netlist,$(RESET_CROSSINGS_BUILD),$(TOP),$(RTL_FILES))
	@python3 scripts/reset_crossings.py $(RESET_CROSSINGS_BUILD)/$(TOP).json --top $(TOP) \
	  --config signoff/frydek_bhs_common.toml --domain core clk rst_n --domain ring ring_clk ring_rst_n \
	  $(RESET_CROSSINGS_CELLS) --pairs $(RESET_CROSSINGS_BUILD)/pairs.tsv > $(RESET_CROSSINGS_BUILD)/check.log 2>&1; \
	  status=$$?; cat $(RESET_CROSSINGS_BUILD)/check.log; [ $$status -eq 0 ]

# The bad case's clk_b register busy_b takes a clk_b flop that the domain A reset clears, so it must fail there,
# while its named synchronizer passes.
check-reset-crossings-selftest:
	$(call generic_netlist,$(RESET_CROSSINGS_BUILD)/selftest,reset_crossing_bad,tests/cases/reset_crossing_bad.sv)
	@if python3 scripts/reset_crossings.py $(RESET_CROSSINGS_BUILD)/selftest/reset_crossing_bad.json \
	  --top reset_crossing_bad --config tests/cases/reset_crossing_bad.toml \
	  --domain a clk_a rst_a_n --domain b clk_b rst_b_n > $(RESET_CROSSINGS_BUILD)/selftest/check.log 2>&1; then \
	  echo "FAIL the reset crossing check accepts the bad case"; exit 1; fi
	@grep -q '^FAIL busy_b (clk_b) takes hold_b (cleared by rst_a_n) through logic' \
	  $(RESET_CROSSINGS_BUILD)/selftest/check.log && \
	  grep -q '^ok   up_sync_b\[0\] (clk_b) takes up_a (cleared by rst_a_n) direct' \
	  $(RESET_CROSSINGS_BUILD)/selftest/check.log && \
	  [ $$(grep -c '^FAIL' $(RESET_CROSSINGS_BUILD)/selftest/check.log) -eq 1 ] \
	  || { echo "FAIL the bad case did not fail on busy_b alone"; cat $(RESET_CROSSINGS_BUILD)/selftest/check.log; exit 1; }
	@cat $(RESET_CROSSINGS_BUILD)/selftest/check.log
	@echo "check-reset-crossings-selftest: the bad case fails as it should"
