# Layout flow from the synthesized netlist through global placement

BUILD ?= build
FLOW_DIR := flow/kayagum_sar
FLOW_BUILD := $(BUILD)/flow
FLOW_STAGES := floorplan pdn scan place chains legalize
FLOW_SCRIPTS := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings.tcl $(wildcard flow/lib/*.tcl)
SYNTH_NETLIST ?= build/synth/kayagum_sar.v
FUNC_SDC ?= constraints/func.sdc
FUNC_SDC_FILES := $(FUNC_SDC) $(wildcard constraints/environment.sdc)
PDK_ROOT ?= /opt/pdk

# The place-and-route tool on a Tcl script, with a pinned thread count.
# tools/tools.mk sets it. This default, OpenROAD's own build, runs every
# stage but takes many minutes over the timing-driven placement.
PNR ?= openroad -no_init -exit -threads 4

# OpenROAD's own build draws the pictures
PICTURE_TOOL ?= openroad -no_init -exit

SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_VIEWS := $(FLOW_BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(FLOW_BUILD)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# A stage runs its script, keeps its log and run time, and fails on an SDC
# line that matches nothing, which the timer reports only as a warning.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FUNC_SDC=$(abspath $(FUNC_SDC)) PDK_ROOT=$(PDK_ROOT) \
	  $(PNR) $(FLOW_DIR)/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; }; \
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_BUILD)/logs/$(1).log; then \
	  echo "flow: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_BUILD)/logs/$(1).seconds
endef

.PHONY: floorplan pdn place clock check-floorplan test-check-floorplan layout-picture

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/placed.def check-floorplan

$(FLOW_BUILD)/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_BUILD)/floorplan.odb: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_SCRIPTS) $(SRAM_VIEWS)
	$(call run_stage,floorplan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call run_stage,pdn)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_DIR)/scan.tcl
	$(call run_stage,scan)

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/scan.odb $(FLOW_DIR)/place.tcl $(FUNC_SDC_FILES)
	$(call run_stage,place)

$(FLOW_BUILD)/chains.odb: $(FLOW_BUILD)/global.odb $(FLOW_DIR)/chains.tcl $(FUNC_SDC_FILES)
	$(call run_stage,chains)

$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/chains.odb $(FLOW_DIR)/legalize.tcl $(FUNC_SDC_FILES)
	$(call run_stage,legalize)
	@for stage in $(FLOW_STAGES); do \
	  printf "%-10s %5s s\n" $$stage $$(cat $(FLOW_BUILD)/logs/$$stage.seconds); done

# First draft of the clock trees, outside CI
clock: $(FLOW_BUILD)/clock.odb

$(FLOW_BUILD)/clock.odb: $(FLOW_BUILD)/placed.def $(FLOW_DIR)/clock.tcl
	$(call run_stage,clock)

check-floorplan: $(FLOW_BUILD)/placed.def
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl $<

# The bad case must fail, and on the checks that it was made to break
test-check-floorplan:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl \
	    tests/cases/floorplan_bad.def > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for check in utilization quarter pins orientation channels chains layers; do \
	  grep -q "^FAIL $$check" $(FLOW_BUILD)/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the $$check fault"; cat $(FLOW_BUILD)/check_floorplan_bad.log; exit 1; }; \
	done
	@echo "check_floorplan: bad case failed as expected"

layout-picture: $(FLOW_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(FLOW_BUILD)/placed.png \
	  $(PICTURE_TOOL) scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
