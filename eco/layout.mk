# Functional ECO on the routed release layout, after eco/eco.mk's variables

ECO_FLOW := $(ECO_BUILD)/flow
ECO_WORK := $(ECO_BUILD)/work
ECO_PREFIX ?= eco1_
ECO_START_DB := $(FLOW_BUILD)/final.odb
ECO_START_NETLIST := $(FLOW_BUILD)/final.v
ECO_START_CHAINS := $(FLOW_BUILD)/scan_chains.tsv
ECO_PATCH := $(ECO_WORK)/patch.tcl
ECO_SCRIPTS := eco/eco_lib.tcl $(FLOW_SCRIPTS)
# Named from the frozen constraints, since the copy may not exist yet
ECO_SDC_FILES := $(ECO_FUNC_SDC) $(addprefix $(ECO_BUILD)/,$(wildcard constraints/environment.sdc constraints/*.tcl))
ECO_LIBERTY := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco-patch eco-layout eco-gds eco-views eco-summary eco-scan-shift

eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_FLOW)/final.def eco-summary
eco-gds: $(ECO_FLOW)/final.gds

# The run-time views of the SRAMs and cells are the release's own
ECO_VIEWS := $(patsubst $(FLOW_BUILD)/%,$(ECO_FLOW)/%,$(SRAM_VIEWS) $(CELL_LEF_COPY))
$(ECO_VIEWS): $(ECO_FLOW)/%: $(FLOW_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# One ECO stage in the place-and-route tool, with its log and run time.
# Like a flow stage, it fails on a constraint that matches nothing.
define run_eco_stage
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_BUILD=$(abspath $(ECO_FLOW)) \
	FUNC_SDC=$(abspath $(ECO_FUNC_SDC)) SHIFT_SDC=$(abspath $(ECO_SHIFT_SDC)) \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
	ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_START_CHAINS=$(abspath $(ECO_START_CHAINS)) \
	ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_PREFIX=$(ECO_PREFIX) \
	  $(PNR) $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$(1).log; echo "eco: $(1) failed, log in $(ECO_FLOW)/logs/$(1).log"; exit 1; }; \
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO_FLOW)/logs/$(1).log; then \
	  echo "eco: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(ECO_FLOW)/logs/$(1).seconds
endef

# Changed registers and the cones to copy, from the two synthesized
# netlists and the routed one
$(eval $(call signature_of,eco_diff,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) \
  eco/eco_diff.py eco/netlist.py eco/logic.py))
$(ECO_PATCH): $(call signature,eco_diff)
	@mkdir -p $(@D)
	python3 eco/eco_diff.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(ECO_START_NETLIST) \
	  --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --tcl $@ --report $(ECO_WORK)/patch.rpt \
	  > $(ECO_WORK)/patch.log 2>&1 || { cat $(ECO_WORK)/patch.log; rm -f $@; exit 1; }
	@sed -n '/^Changed endpoint/,/^New nets/p' $(ECO_WORK)/patch.rpt

# The patch, placed and globally routed
$(eval $(call signature_of,eco_patch,$(ECO_PATCH) $(ECO_START_DB) $(ECO_START_CHAINS) eco/eco_patch.tcl \
  $(ECO_SCRIPTS) $(ECO_SDC_FILES) $(ECO_VIEWS)))
$(ECO_FLOW)/eco_patch.odb: $(call signature,eco_patch)
	$(call run_eco_stage,eco_patch,eco/eco_patch.tcl)

# Detailed route of the touched nets and antenna repair
$(eval $(call signature_of,eco_route,$(ECO_FLOW)/eco_patch.odb eco/eco_route.tcl $(ECO_SCRIPTS) $(ECO_SDC_FILES)))
$(ECO_FLOW)/route.odb: $(call signature,eco_route)
	$(call run_eco_stage,eco_route,eco/eco_route.tcl)

# The flow's own ECO stage repairs setup, hold and antennas in both modes,
# and its final stage fills and writes the views, both in the ECO's build
$(eval $(call signature_of,eco_repair,$(ECO_FLOW)/route.odb $(FLOW_DIR)/eco.tcl $(ECO_SCRIPTS) \
  $(ECO_SDC_FILES) $(ECO_SHIFT_SDC)))
$(ECO_FLOW)/eco.odb: $(call signature,eco_repair)
	$(call run_eco_stage,eco,$(FLOW_DIR)/eco.tcl)

$(eval $(call signature_of,eco_final,$(ECO_FLOW)/eco.odb $(FLOW_DIR)/final.tcl $(ECO_SCRIPTS) $(ECO_SDC_FILES)))
$(ECO_FLOW)/final.def: $(call signature,eco_final)
	$(call run_eco_stage,final,$(FLOW_DIR)/final.tcl)

# Figures of the ECO against the release layout
eco-summary: $(ECO_FLOW)/final.def
	@python3 eco/eco_summary.py --start $(FLOW_BUILD)/final.def --final $(ECO_FLOW)/final.def \
	  --logs $(ECO_FLOW)/logs --reports $(ECO_FLOW)/reports --patch $(ECO_WORK)/patch.rpt \
	  --prefix $(ECO_PREFIX) | tee $(ECO_FLOW)/summary.txt

$(eval $(call signature_of,eco_gds,$(ECO_FLOW)/final.def flow/lib/merge_gds.py))
$(ECO_FLOW)/final.gds: $(call signature,eco_gds)
	@echo "eco: gds"
	@$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$(abspath $(ECO_FLOW)/final.def) -rd out=$(abspath $@) \
	  -rd lefs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach macro,$(SRAM_MACROS),$(abspath $(ECO_FLOW)/lef/$(macro).lef))" \
	  -rd layouts="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  -rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@tail -3 $(ECO_FLOW)/logs/gds.log

# The release's view rules on the ECO's build. The layout and GDS are
# made here, so the inner make takes them as they are.
eco-views: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
	  FUNC_SDC_FILES="$(ECO_SDC_FILES)" \
	  -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.gds

# Scan shift through every chain of the ECO's chain list
eco-scan-shift: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory scan-shift BUILD=$(ECO_BUILD) CHECK_NETLIST=$(ECO_FLOW)/final.v \
	  CHECK_FLOW_STAGE=$(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.def
