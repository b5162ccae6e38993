# Hand-off views of the final layout, after the flow's variables

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views-work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_SCRIPTS := $(FLOW_DIR)/views.tcl $(FLOW_SCRIPTS)

# Extraction rules and cell library by corner. The SRAMs have their
# typical view in every corner.
VIEW_RULES_ss := $(RCX_RULES).max.calibre
VIEW_RULES_tt := $(RCX_RULES).nom.calibre
VIEW_RULES_ff := $(RCX_RULES).min.calibre
VIEW_LIB_ss := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEW_LIB_tt := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEW_SDC_func := $(FUNC_SDC)
VIEW_SDC_shift := $(SHIFT_SDC)

# One session of the views script, with its log. Like a flow stage, it
# fails on a constraint that matches nothing.
define run_view
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/logs
	@echo "views: $(1)"
	@FLOW_BUILD=$(abspath $(FLOW_BUILD)) PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
	VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEW=$(2) $(3) \
	  $(PNR) $(FLOW_DIR)/views.tcl > $(VIEWS_WORK)/logs/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/logs/$(1).log; echo "views: $(1) failed, log in $(VIEWS_WORK)/logs/$(1).log"; rm -f $@; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(VIEWS_WORK)/logs/$(1).log; then \
	  echo "views: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi
endef

.PHONY: views
views: $(VIEW_FILES)

# Every session loads the whole layout, so they run one at a time and keep
# to the pinned thread count
.NOTPARALLEL: views

# Copies
$(eval $(call signature_of,views_gds,$(FLOW_BUILD)/final.gds))
$(VIEWS)/$(DESIGN).gds: $(call signature,views_gds)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.gds $@

$(eval $(call signature_of,views_netlist,$(FLOW_BUILD)/final.def))
$(VIEWS)/$(DESIGN).v: $(call signature,views_netlist)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.v $@

# Abstract
$(eval $(call signature_of,views_lef,$(FLOW_BUILD)/final.def $(VIEW_SCRIPTS)))
$(VIEWS)/$(DESIGN).lef: $(call signature,views_lef)
	$(call run_view,lef,lef)

# Parasitics
$(foreach corner,$(VIEW_CORNERS),$(eval $(call signature_of,views_spef_$(corner),\
  $(FLOW_BUILD)/final.def $(VIEW_SCRIPTS) $(VIEW_RULES_$(corner)))))
$(VIEWS)/$(DESIGN)_%.spef: $(call signature,views_spef_%)
	$(call run_view,spef_$*,spef,VIEW_CORNER=$*)

# Constraints
$(foreach mode,$(VIEW_MODES),$(eval $(call signature_of,views_sdc_$(mode),\
  $(FLOW_BUILD)/final.def $(VIEW_SCRIPTS) $(VIEW_SDC_$(mode)) $(FUNC_SDC_FILES) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef))))
$(VIEWS)/$(DESIGN)_%.sdc: $(call signature,views_sdc_%)
	$(call run_view,sdc_$*,sdc,VIEW_MODE=$* VIEW_SDC=$(abspath $(VIEW_SDC_$*)))

# Timing models, from the functional constraints without their
# set_driving_cell lines
MODEL_SDC := $(VIEWS_WORK)/model/$(notdir $(FUNC_SDC))

$(eval $(call signature_of,views_model_sdc,$(FUNC_SDC_FILES)))
$(MODEL_SDC): $(call signature,views_model_sdc)
	@mkdir -p $(@D)
	cp $(filter-out %environment.sdc,$(FUNC_SDC_FILES)) $(@D)
	sed '/^set_driving_cell/d' $(filter %environment.sdc,$(FUNC_SDC_FILES)) > $(@D)/environment.sdc

$(foreach corner,$(VIEW_CORNERS),$(eval $(call signature_of,views_lib_$(corner),\
  $(FLOW_BUILD)/final.def $(VIEW_SCRIPTS) $(VIEWS)/$(DESIGN)_$(corner).spef $(MODEL_SDC) $(FUNC_SDC_FILES) \
  $(VIEW_LIB_$(corner)) $(filter %.lib,$(SRAM_VIEWS)))))
$(VIEWS)/$(DESIGN)_%.lib: $(call signature,views_lib_%)
	$(call run_view,liberty_$*,liberty,VIEW_CORNER=$* VIEW_SDC=$(abspath $(MODEL_SDC)))
