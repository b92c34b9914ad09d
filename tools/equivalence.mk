EQCHECK ?= eqcheck
EQCHECK_WALL ?= 600
EQCHECK_JOB := tools/eqcheck.yaml

# The checker refuses a path through a symbolic link, and build/ is one.
EQCHECK_BUILD = $(or $(realpath $(BUILD)),$(error $(BUILD) does not exist))
EQCHECK_DIR = $(EQCHECK_BUILD)/eqcheck

# LIBRARIES AND CLOCKS
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_MACROS = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
EQCHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQCHECK_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQCHECK_CLOCKS = $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

.PHONY: eqcheck eqcheck-synth

# CHECK
# Arguments: check name, netlist, outputs taken off both sides, inputs held, and the RTL and its synthesis stages
# if not the base's.
# Ports are taken off the netlist copy by turning them into wires, so the cells that drive them stay.
define eqcheck_run
	@rm -rf $(EQCHECK_DIR)/$(1)
	@mkdir -p $(EQCHECK_DIR)/$(1)/in

	@echo "eqcheck $(1): reference"
	@$(GATESYN) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(3)) \
	  --findings $(EQCHECK_DIR)/$(1)/in/ref.findings -o $(EQCHECK_DIR)/$(1)/in/ref.v $(or $(5),$(RTL_FILES)) \
	  > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(1)/ref.log; exit 1; }

	@perl -0777 -pe 'for $$port (qw($(3))) { s/,\s*$$port(?=[\s,);])//; s/\boutput\s*(\[[^\]]*\]\s*)?$$port\s*;/wire $$1$$port;/ }' \
	  $(2) > $(EQCHECK_DIR)/$(1)/in/net.v

	@sed -e "s|@TOP@|$(TOP)|" \
	  -e "s|@LIBERTY@|$(call quoted_list,$(EQCHECK_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQCHECK_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(4)|" \
	  -e "s|@HINTS@|$(realpath $(or $(6),$(SYNTH_DIR)/stages))|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@WALL@|$(EQCHECK_WALL)|" \
	  $(EQCHECK_JOB) > $(EQCHECK_DIR)/$(1)/job.yaml

	@echo "eqcheck $(1): $(2) against the RTL"
	@cd $(EQCHECK_DIR)/$(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { echo "eqcheck $(1) exited $$?, and only 0 is a pass"; grep -v 'search is at work' run.log | tail -20; exit 1; }
	@grep -h 'Verdict' $(EQCHECK_DIR)/$(1)/run.log
endef

# The routed netlist has the scan chains stitched. They are closed by holding the scan enable low, and the scan
# outputs, which the RTL ties low, are compared on neither side.
eqcheck: $(ROUTE_DIR)/$(TOP).route.def $(SYNTH_DIR)/$(TOP).synth.v $(EQCHECK_JOB)
	$(call eqcheck_run,route,$(ROUTE_DIR)/$(TOP).route.v,scan_out,scan_en: 0)

eqcheck-synth: $(SYNTH_DIR)/$(TOP).synth.v $(EQCHECK_JOB)
	$(call eqcheck_run,synth,$<,,)

# The targets under their function's name, which the top Makefile uses.
.PHONY: equivalence equivalence-synth
equivalence: eqcheck
equivalence-synth: eqcheck-synth

# ECO
# The ECO's netlist against the routed base, register by register, since the ECO keeps every register and its name.
# Both netlists hold the same scan chains, so nothing is held and the scan ports are compared too.
EQCHECK_ECO_JOB := tools/eqcheck_eco.yaml
ECO_NETLIST ?= $(ECO_DIR)/$(ECO_TOP).route.v

.PHONY: eco-equivalence

eco-equivalence: $(ECO_START).def $(ECO_NETLIST) $(EQCHECK_ECO_JOB)
	@rm -rf $(EQCHECK_DIR)/eco
	@mkdir -p $(EQCHECK_DIR)/eco/in
	@cp $(ECO_START).v $(EQCHECK_DIR)/eco/in/base.v
	@cp $(ECO_NETLIST) $(EQCHECK_DIR)/eco/in/eco.v

	@sed -e "s|@TOP@|$(TOP)|" \
	  -e "s|@LIBERTY@|$(call quoted_list,$(EQCHECK_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQCHECK_CLOCKS))|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@WALL@|$(EQCHECK_WALL)|" \
	  $(EQCHECK_ECO_JOB) > $(EQCHECK_DIR)/eco/job.yaml

	@echo "eqcheck eco: $(ECO_NETLIST) against $(ECO_START).v"
	@cd $(EQCHECK_DIR)/eco && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { echo "eqcheck eco exited $$?, and only 0 is a pass"; grep -v 'search is at work' run.log | tail -20; exit 1; }
	@grep -h 'Verdict' $(EQCHECK_DIR)/eco/run.log
