# Layout flow from the synthesized netlist to the final DEF and GDS

BUILD ?= build
FLOW_DIR := flow/kayagum_sar
# A grade's block folder runs the base folder's stages with settings of its own
BASE_FLOW_DIR := flow/kayagum_sar
FLOW_BUILD := $(BUILD)/flow
FLOW_STAGES := floorplan pdn scan place chains legalize
ROUTE_STAGES := clock repair groute route eco final

# Commands of the place-and-route tool's own, sourced at fixed points of
# the stages (run_hook in flow/lib/stage.tcl)
FLOW_HOOKS ?= tools/hooks
HOOK_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

FLOW_SCRIPTS := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings.tcl $(wildcard flow/lib/*.tcl) $(HOOK_FILES) \
  $(if $(filter-out $(BASE_FLOW_DIR),$(FLOW_DIR)),$(wildcard $(BASE_FLOW_DIR)/*.tcl))
SYNTH_NETLIST ?= build/synth/kayagum_sar.v
FUNC_SDC ?= constraints/func.sdc
FUNC_SDC_FILES := $(FUNC_SDC) $(wildcard constraints/environment.sdc constraints/*.tcl)
SHIFT_SDC ?= constraints/shift.sdc
PDK_ROOT ?= /opt/pdk

# The place-and-route tool on a Tcl script, with a pinned thread count.
# tools/tools.mk sets it. This default, OpenROAD's own build, runs every
# stage but takes many minutes over the timing-driven placement.
PNR ?= openroad -no_init -exit -threads 4

# OpenROAD's own build draws the pictures
PICTURE_TOOL ?= openroad -no_init -exit

# KLayout merges the GDS
GDS_TOOL ?= klayout

SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(FLOW_BUILD)/lib/$(macro)_TT_1p8V_25C.lib $(FLOW_BUILD)/lef/$(macro).lef)
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_LEF_COPY := $(FLOW_BUILD)/lef/sky130_fd_sc_hd.lef

# Every stage depends on the shared flow scripts and settings as well as
# its own script, since a database can come out the same after a change
# that matters only to later stages.
# A stage runs its script, keeps its log and run time, and fails on an SDC
# line that matches nothing, which the timer reports only as a warning.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FUNC_SDC=$(abspath $(FUNC_SDC)) PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
	  $(PNR) $(FLOW_DIR)/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; }; \
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_BUILD)/logs/$(1).log; then \
	  echo "flow: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_BUILD)/logs/$(1).seconds
endef

.PHONY: floorplan pdn place clock repair route eco final gds check-floorplan test-check-floorplan layout-picture

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/placed.def check-floorplan

$(FLOW_BUILD)/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_BUILD)/lef/%.lef: $(SRAM_LEF_DIR)/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The kit's LEF gives the diode's pin a gate area, so the antenna checks
# counted each diode as a gate and passed nets that sign-off fails. The
# copy keeps only the diode's diffusion area.
$(CELL_LEF_COPY): $(CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_/ { diode = 1 } /^END sky130_fd_sc_hd__diode_/ { diode = 0 } \
	  !(diode && /ANTENNAGATEAREA/)' $< > $@

$(eval $(call signature_of,floorplan,$(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_SCRIPTS) $(SRAM_VIEWS) $(CELL_LEF_COPY)))
$(FLOW_BUILD)/floorplan.odb: $(call signature,floorplan)
	$(call run_stage,floorplan)

$(eval $(call signature_of,pdn,$(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_SCRIPTS)))
$(FLOW_BUILD)/pdn.odb: $(call signature,pdn)
	$(call run_stage,pdn)

$(eval $(call signature_of,scan,$(FLOW_BUILD)/pdn.odb $(FLOW_DIR)/scan.tcl $(FLOW_SCRIPTS)))
$(FLOW_BUILD)/scan.odb: $(call signature,scan)
	$(call run_stage,scan)

$(eval $(call signature_of,place,$(FLOW_BUILD)/scan.odb $(FLOW_DIR)/place.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/global.odb: $(call signature,place)
	$(call run_stage,place)

$(eval $(call signature_of,chains,$(FLOW_BUILD)/global.odb $(FLOW_DIR)/chains.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/chains.odb: $(call signature,chains)
	$(call run_stage,chains)

$(eval $(call signature_of,legalize,$(FLOW_BUILD)/chains.odb $(FLOW_DIR)/legalize.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/placed.def: $(call signature,legalize)
	$(call run_stage,legalize)
	@for stage in $(FLOW_STAGES); do \
	  printf "%-10s %5s s\n" $$stage $$(cat $(FLOW_BUILD)/logs/$$stage.seconds); done

# Clock trees, repair, routing, the ECO and the final views, outside CI
clock: $(FLOW_BUILD)/clock.odb
repair: $(FLOW_BUILD)/repair.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.def
gds: $(FLOW_BUILD)/final.gds

$(eval $(call signature_of,clock,$(FLOW_BUILD)/placed.def $(FLOW_DIR)/clock.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/clock.odb: $(call signature,clock)
	$(call run_stage,clock)

$(eval $(call signature_of,repair,$(FLOW_BUILD)/clock.odb $(FLOW_DIR)/repair.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/repair.odb: $(call signature,repair)
	$(call run_stage,repair)

$(eval $(call signature_of,groute,$(FLOW_BUILD)/repair.odb $(FLOW_DIR)/groute.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/groute.odb: $(call signature,groute)
	$(call run_stage,groute)

$(eval $(call signature_of,route,$(FLOW_BUILD)/groute.odb $(FLOW_DIR)/route.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/route.odb: $(call signature,route)
	$(call run_stage,route)

# The ECO stage times both modes
$(eval $(call signature_of,eco,$(FLOW_BUILD)/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES) $(SHIFT_SDC)))
$(FLOW_BUILD)/eco.odb: export SHIFT_SDC := $(abspath $(SHIFT_SDC))
$(FLOW_BUILD)/eco.odb: $(call signature,eco)
	$(call run_stage,eco)

$(eval $(call signature_of,final,$(FLOW_BUILD)/eco.odb $(FLOW_DIR)/final.tcl $(FLOW_SCRIPTS) $(FUNC_SDC_FILES)))
$(FLOW_BUILD)/final.def: $(call signature,final)
	$(call run_stage,final)
	@for stage in $(ROUTE_STAGES); do \
	  printf "%-10s %5s s\n" $$stage $$(cat $(FLOW_BUILD)/logs/$$stage.seconds); done

# The kit's cell layouts and the SRAMs' replace their abstracts
$(eval $(call signature_of,gds,$(FLOW_BUILD)/final.def flow/lib/merge_gds.py))
$(FLOW_BUILD)/final.gds: $(call signature,gds)
	@echo "flow: gds"
	@$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$(abspath $(FLOW_BUILD)/final.def) -rd out=$(abspath $@) \
	  -rd lefs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach macro,$(SRAM_MACROS),$(abspath $(FLOW_BUILD)/lef/$(macro).lef))" \
	  -rd layouts="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  -rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@tail -3 $(FLOW_BUILD)/logs/gds.log

# The base folder's settings, then a grade's own
FLOORPLAN_SETTINGS := --settings $(BASE_FLOW_DIR)/settings.tcl $(if $(filter-out $(BASE_FLOW_DIR),$(FLOW_DIR)),--settings $(FLOW_DIR)/settings.tcl)

check-floorplan: $(FLOW_BUILD)/placed.def
	python3 scripts/check_floorplan.py $(FLOORPLAN_SETTINGS) $<

# The bad case must fail, and on the checks that it was made to break
test-check-floorplan:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py $(FLOORPLAN_SETTINGS) \
	    tests/cases/floorplan_bad.def > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for check in utilization quarter pins orientation channels chains layers; do \
	  grep -q "^FAIL $$check" $(FLOW_BUILD)/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the $$check fault"; cat $(FLOW_BUILD)/check_floorplan_bad.log; exit 1; }; \
	done
	@echo "check_floorplan: bad case failed as expected"

# Pictures of the placed and the routed layout, and the smaller copies in
# doc/images that the README shows (ImageMagick)
layout-picture: $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/placed.def LAYOUT_PNG=$(FLOW_BUILD)/placed.png \
	  $(PICTURE_TOOL) scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/final.def LAYOUT_PNG=$(FLOW_BUILD)/routed.png \
	  $(PICTURE_TOOL) scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture_routed.log 2>&1
	for picture in placed routed; do \
	  magick $(FLOW_BUILD)/$$picture.png -resize 800x -colors 128 doc/images/$$picture.png || exit 1; done

# Clock tree and hold-buffer targets on the final layout
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SHIFT_SDC ?= constraints/shift.sdc
CELL_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CORNER_ARGS := --corner ss=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib --rules ss=$(RCX_RULES).max.calibre \
  --corner tt=$(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib --rules tt=$(RCX_RULES).nom.calibre \
  --corner ff=$(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib --rules ff=$(RCX_RULES).min.calibre

.PHONY: clock-targets hold-buffers test-clock-targets test-hold-buffers

clock-targets: $(FLOW_BUILD)/final.def
	python3 scripts/clock_targets.py --tool "$(PNR)" --db $(FLOW_BUILD)/final.odb --parasitics extract \
	  --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) $(CORNER_ARGS) \
	  $(foreach lib,$(filter %.lib,$(SRAM_VIEWS)),--macro-liberty $(lib)) --out $(FLOW_BUILD)/clock_targets

hold-buffers: $(FLOW_BUILD)/final.def
	python3 scripts/hold_buffers.py $< $(foreach lef,$(CELL_LEFS) $(filter %.lef,$(SRAM_VIEWS)),--lef $(lef)) $(HOLD_BUFFER_ARGS)

# Each bad case must fail, and on the figures that it was made to break
test-clock-targets:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/clock_targets.py --tool "$(PNR)" --db tests/cases/clock_targets_bad.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --parasitics placement \
	    --mode func=tests/cases/clock_targets_bad.sdc --corner ss=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    --out $(FLOW_BUILD)/clock_targets_bad > $(FLOW_BUILD)/clock_targets_bad.log 2>&1; then \
	  echo "clock_targets passed a bad tree"; exit 1; fi
	@for fault in "ring_clk insertion" "ring_clk skew" "ring_clk to hclk gap"; do \
	  grep -q "func/ss.$$fault" $(FLOW_BUILD)/clock_targets_bad.log \
	    || { echo "clock_targets missed the fault: $$fault"; cat $(FLOW_BUILD)/clock_targets_bad.log; exit 1; }; \
	done
	@grep -q "^FAIL clock targets" $(FLOW_BUILD)/clock_targets_bad.log
	@echo "clock_targets: bad case failed as expected"

test-hold-buffers:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/hold_buffers.py tests/cases/hold_buffers_bad.def $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    > $(FLOW_BUILD)/hold_buffers_bad.log 2>&1; then \
	  echo "hold_buffers passed a bad netlist"; exit 1; fi
	@grep -q "^FAIL hold buffers: 2 cells" $(FLOW_BUILD)/hold_buffers_bad.log \
	  || { echo "hold_buffers failed for another reason"; cat $(FLOW_BUILD)/hold_buffers_bad.log; exit 1; }
	@if python3 scripts/hold_buffers.py tests/cases/hold_buffers_bad.def $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    --spares spare_g > $(FLOW_BUILD)/hold_buffers_no_spares.log 2>&1; then \
	  echo "hold_buffers passed a layout without the spares that it was told of"; exit 1; fi
	@grep -q "^FAIL hold buffers: no cells named spare_g\*" $(FLOW_BUILD)/hold_buffers_no_spares.log \
	  || { echo "hold_buffers missed the absent spares"; cat $(FLOW_BUILD)/hold_buffers_no_spares.log; exit 1; }
	@echo "hold_buffers: bad case failed as expected"
