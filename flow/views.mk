# Hand-off views of the final layout, after the flow's variables

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views-work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.odb .def .gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_SCRIPTS := $(FLOW_DIR)/views.tcl $(FLOW_SCRIPTS)
HOLD_REPORTS := $(VIEWS)/$(DESIGN)_hold.rpt $(VIEWS)/$(DESIGN)_hold_buffers.rpt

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
views: $(VIEW_FILES) $(HOLD_REPORTS)

# Every session loads the whole layout, so they run one at a time and keep
# to the pinned thread count
.NOTPARALLEL: views

# Copies
$(eval $(call signature_of,views_database,$(FLOW_BUILD)/final.def))
$(VIEWS)/$(DESIGN).odb $(VIEWS)/$(DESIGN).def &: $(call signature,views_database)
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.odb $(VIEWS)/$(DESIGN).odb
	cp $(FLOW_BUILD)/final.def $(VIEWS)/$(DESIGN).def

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

# Hold by class of path and hold buffers by class, one timer session for
# each mode and corner on the views' parasitics
HOLD_WORK := $(VIEWS_WORK)/hold
HOLD_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HOLD_TABLES := $(foreach session,$(HOLD_SESSIONS),$(HOLD_WORK)/$(session).endpoints.tsv)
HOLD_CLASSES := python3 scripts/hold_classes.py --chains $(FLOW_BUILD)/scan_chains.tsv --liberty $(VIEW_LIB_ff)

define hold_session
$(eval $(call signature_of,hold_$(1)_$(2),$(FLOW_BUILD)/final.def $(FLOW_SCRIPTS) scripts/hold_report.tcl \
  $(VIEW_SDC_$(1)) $(FUNC_SDC_FILES) $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef))
$(HOLD_WORK)/$(1)_$(2).endpoints.tsv: $(call signature,hold_$(1)_$(2))
	@mkdir -p $(HOLD_WORK)
	@echo "hold report: $(1) at $(2)"
	@FLOW_BUILD=$(abspath $(FLOW_BUILD)) PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
	VIEWS_DIR=$(abspath $(VIEWS)) HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_SDC=$(abspath $(VIEW_SDC_$(1))) \
	HOLD_OUT=$(abspath $(HOLD_WORK))/$(1)_$(2) $(PNR) scripts/hold_report.tcl > $(HOLD_WORK)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HOLD_WORK)/$(1)_$(2).log; echo "hold report: $(1) at $(2) failed, log in $(HOLD_WORK)/$(1)_$(2).log"; \
	       rm -f $$@; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(HOLD_WORK)/$(1)_$(2).log; then \
	  echo "hold report: $(1) at $(2) read a constraint that matches nothing"; rm -f $$@; exit 1; fi
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call hold_session,$(mode),$(corner)))))

.PHONY: hold-report test-hold-report
hold-report: $(HOLD_REPORTS)

$(HOLD_REPORTS) &: $(HOLD_TABLES) scripts/hold_classes.py $(FLOW_BUILD)/scan_chains.tsv
	@$(HOLD_CLASSES) $(foreach session,$(HOLD_SESSIONS),--session $(subst _,:,$(session)):$(HOLD_WORK)/$(session)) \
	  --label "Layout $(FLOW_BUILD)/final.odb of $$(date -u -r $(FLOW_BUILD)/final.odb '+%Y-%m-%d %H:%M UTC'), \
	reported $$(date -u '+%Y-%m-%d %H:%M UTC') from the checkout at $$(git rev-parse --short HEAD)" \
	  --report $(VIEWS)/$(DESIGN)_hold.rpt --buffers $(VIEWS)/$(DESIGN)_hold_buffers.rpt \
	  || { rm -f $(HOLD_REPORTS); exit 1; }
	@awk '/^func at ff/ { shown = 1 } shown { print } shown && /^====/ && ++rules == 3 { exit }' $(VIEWS)/$(DESIGN)_hold.rpt

# The bad case must fail, and on each endpoint that it was made to break
HOLD_BAD := tests/cases/hold_report_bad

test-hold-report:
	@mkdir -p $(HOLD_WORK)
	@if python3 scripts/hold_classes.py --session func:ff:$(HOLD_BAD) --chains $(HOLD_BAD).chains.tsv \
	    --liberty $(VIEW_LIB_ff) --report $(HOLD_WORK)/bad.rpt --buffers $(HOLD_WORK)/bad_buffers.rpt \
	    > $(HOLD_WORK)/bad.log 2>&1; then \
	  echo "hold report classified a bad case"; exit 1; fi
	@for fault in "crossing from rx_clk to ring_clk" "port debug_out" "which no chain lists"; do \
	  grep -q "$$fault" $(HOLD_WORK)/bad.log \
	    || { echo "hold report missed the fault: $$fault"; cat $(HOLD_WORK)/bad.log; exit 1; }; \
	done
	@grep -q "^hold report: 3 endpoints fit no class" $(HOLD_WORK)/bad.log
	@if python3 scripts/hold_classes.py --session func:ss:$(HOLD_BAD) --chains $(HOLD_BAD).chains.tsv \
	    --liberty $(VIEW_LIB_ff) --report $(HOLD_WORK)/bad.rpt --buffers $(HOLD_WORK)/bad_buffers.rpt \
	    > $(HOLD_WORK)/bad_ss.log 2>&1; then \
	  echo "hold report read an ss session without setup slack"; exit 1; fi
	@grep -q "no column setup_slack_ns, setup_period_ns" $(HOLD_WORK)/bad_ss.log \
	  || { echo "hold report failed the ss session for another reason"; cat $(HOLD_WORK)/bad_ss.log; exit 1; }
	@echo "hold report: bad cases failed as expected"

# The abstract read back in OpenROAD with the kit's technology LEF, against
# the final DEF
READBACK_TOOL ?= openroad -no_init -exit

.PHONY: lef-readback test-lef-readback
lef-readback: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).def
	@mkdir -p $(VIEWS_WORK)/logs
	@READBACK_LEF=$(VIEWS)/$(DESIGN).lef READBACK_DEF=$(VIEWS)/$(DESIGN).def PDK_ROOT=$(PDK_ROOT) \
	  $(READBACK_TOOL) scripts/lef_readback.tcl > $(VIEWS_WORK)/logs/lef_readback.log 2>&1; \
	status=$$?; grep -v '^OpenROAD\|^Features\|license' $(VIEWS_WORK)/logs/lef_readback.log; exit $$status

# Two bad cases, each a copy of the abstract: tx_start moved to met4, and
# the OVERLAP outline put first in OBS, where OpenROAD drops every
# obstruction after it
READBACK_BAD := $(VIEWS_WORK)/lef_readback_bad
READBACK_FIRST := $(VIEWS_WORK)/lef_readback_first

test-lef-readback: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).def
	@mkdir -p $(READBACK_BAD)
	@sed '/^  PIN tx_start$$/,/^  END tx_start$$/ s/LAYER met3 ;/LAYER met4 ;/' $(VIEWS)/$(DESIGN).lef > $(READBACK_BAD)/$(DESIGN).lef
	@if READBACK_LEF=$(READBACK_BAD)/$(DESIGN).lef READBACK_DEF=$(VIEWS)/$(DESIGN).def PDK_ROOT=$(PDK_ROOT) \
	    $(READBACK_TOOL) scripts/lef_readback.tcl > $(READBACK_BAD).log 2>&1; then \
	  echo "lef_readback passed an abstract with tx_start on another layer"; exit 1; fi
	@grep -q "^Mismatch: tx_start on met4 in the abstract, met3 in the DEF" $(READBACK_BAD).log \
	  || { echo "lef_readback failed for another reason"; cat $(READBACK_BAD).log; exit 1; }
	@grep "^Mismatch\|^LEF READBACK" $(READBACK_BAD).log
	@mkdir -p $(READBACK_FIRST)
	@awk '/^    LAYER OVERLAP ;$$/ { skip = 2 } skip > 0 { overlap = overlap $$0 "\n"; skip--; next } { lines[++count] = $$0 } \
	  END { for (line = 1; line <= count; line++) { print lines[line]; if (lines[line] == "  OBS") printf "%s", overlap } }' \
	  $(VIEWS)/$(DESIGN).lef > $(READBACK_FIRST)/$(DESIGN).lef
	@if READBACK_LEF=$(READBACK_FIRST)/$(DESIGN).lef READBACK_DEF=$(VIEWS)/$(DESIGN).def PDK_ROOT=$(PDK_ROOT) \
	    $(READBACK_TOOL) scripts/lef_readback.tcl > $(READBACK_FIRST).log 2>&1; then \
	  echo "lef_readback passed an abstract whose obstructions were dropped"; exit 1; fi
	@grep -q "^Mismatch: no obstruction on met1" $(READBACK_FIRST).log \
	  || { echo "lef_readback failed for another reason"; cat $(READBACK_FIRST).log; exit 1; }
	@grep "^LEF READBACK" $(READBACK_FIRST).log
	@echo "lef_readback: both bad cases failed as expected"
