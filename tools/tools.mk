# Team tools: gatesyn (synthesis), laypnr (place and route), poppy (four-state
# simulation) and eqcheck (equivalence). Other fragments use only the
# variables and targets below.

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
NUM_DEST ?= 32

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Place and route: $(PNR) script.tcl
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Four-state simulation: $(SIM_FOURSTATE) -f files.f --top TOP --seed N
SIM_FOURSTATE = poppy sim
# Lines that the simulator prints after the bench's verdict
SIM_FOURSTATE_NOTES = ^poppy:
# Timing runs of a bench that annotates an SDF: negative timing-check
# limits act, each miss makes its register unknown, and the misses are
# listed in timing_checks.tsv in the run folder, one a line under a header
SIM_FOURSTATE_TIMING = +neg_tchk -tchk_xgen -tchk_report timing_checks.tsv

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/kayagum_sar.v
SYNTH_SDC := constraints/func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(eval $(call signature_of,synth,tools/synth.tcl design.json $(RTL_FILES) $(SYNTH_SDC) constraints/environment.sdc constraints/chains.tcl))

$(SYNTH_NETLIST): $(call signature,synth)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES),$(SYNTH_SDC))

# Synthesis of a set of RTL files into OUT/kayagum_sar.v, as a recipe:
# $(call synthesize,OUT,RTL_FILES,SDC)
define synthesize
	@mkdir -p $(1)
	@echo "synth: NUM_DEST=$(NUM_DEST), log in $(1)/synth.log"
	@SYNTH_OUT=$(1) RTL_FILES="$(2)" NUM_DEST=$(NUM_DEST) THREADS=$(THREADS) \
	  SYNTH_SDC=$(3) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; rm -f $@; exit 1; }
	@tools/cell_summary.sh $(1)/synth.log | tee $(1)/summary.txt
endef

# Equivalence of the last netlist of the CI flow: the placed netlist once the
# flow has written it for this synthesis, else the synthesized one
PLACED_NETLIST := build/flow/placed.v

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	@netlist=$(SYNTH_NETLIST); \
	if [ -f $(PLACED_NETLIST) ] && [ $(PLACED_NETLIST) -nt $(SYNTH_NETLIST) ]; then netlist=$(PLACED_NETLIST); fi; \
	RTL_FILES="$(RTL_FILES)" NUM_DEST=$(NUM_DEST) tools/equiv.sh $$netlist $(SYNTH_DIR)/stages

# Equivalence of a netlist with a set of RTL files, as a recipe:
# $(call prove_equal,NETLIST,STAGES_DIR,RTL_FILES,WORK_DIR)
define prove_equal
	@RTL_FILES="$(3)" NUM_DEST=$(NUM_DEST) EQUIV_WORK=$(4) tools/equiv.sh $(1) $(2)
endef
