# Release 2.1, level kayagum_sar_90_eco1: groups of spare cells added to
# release 2.0's routed layout, every placed cell kept. Needs the grade's
# variables (grade90/grade90.mk).

SPARE_BUILD := $(BUILD)/spares
SPARE_FLOW := $(SPARE_BUILD)/flow
SPARE_GROUPS := $(SPARE_BUILD)/work/groups.tsv
SPARE_CONFIG := signoff/kayagum_sar_90_eco1.toml
SPARE_START_DEF := $(GRADE_FLOW)/final.def
SPARE_START_DB := $(GRADE_FLOW)/final.odb
SPARE_SCRIPTS := spares/spares.tcl spares/spares_route.tcl eco/eco_lib.tcl \
  $(GRADE_FLOW_DIR)/setup.tcl $(GRADE_FLOW_DIR)/settings.tcl $(wildcard flow/lib/*.tcl) \
  $(wildcard $(BASE_FLOW_DIR)/*.tcl) $(wildcard tools/hooks/*.tcl)
SPARE_LEFS := $(GRADE_FLOW)/lef/sky130_fd_sc_hd.lef $(foreach macro,$(SRAM_MACROS),$(GRADE_FLOW)/lef/$(macro).lef)

.PHONY: spare-groups spare-layout spare-gds spare-views

spare-groups: $(SPARE_GROUPS)
spare-layout: $(SPARE_FLOW)/final.def
spare-gds: $(SPARE_FLOW)/final.gds

# The run-time views of the SRAMs and cells, and the chain list, are the
# grade's own
SPARE_COPIES := $(patsubst $(GRADE_FLOW)/%,$(SPARE_FLOW)/%,$(SPARE_LEFS) \
  $(foreach macro,$(SRAM_MACROS),$(GRADE_FLOW)/lib/$(macro)_TT_1p8V_25C.lib) $(GRADE_FLOW)/scan_chains.tsv)
$(SPARE_COPIES): $(SPARE_FLOW)/%: $(GRADE_FLOW)/%
	@mkdir -p $(@D)
	cp $< $@

# One stage in the place-and-route tool on the grade's settings, with its
# log and run time
define run_spare_stage
	@mkdir -p $(SPARE_FLOW)/logs $(SPARE_FLOW)/reports
	@echo "spares: $(1)"
	@start=$$(date +%s); \
	FLOW_DIR=$(abspath $(GRADE_FLOW_DIR)) FLOW_BUILD=$(abspath $(SPARE_FLOW)) \
	FUNC_SDC=$(abspath $(GRADE_FUNC_SDC)) SHIFT_SDC=$(abspath $(GRADE_SHIFT_SDC)) \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
	SPARE_START_DB=$(abspath $(SPARE_START_DB)) SPARE_GROUPS=$(abspath $(SPARE_GROUPS)) \
	  $(PNR) $(2) > $(SPARE_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -20 $(SPARE_FLOW)/logs/$(1).log; echo "spares: $(1) failed, log in $(SPARE_FLOW)/logs/$(1).log"; exit 1; }; \
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(SPARE_FLOW)/logs/$(1).log; then \
	  echo "spares: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(SPARE_FLOW)/logs/$(1).seconds
endef

# Group places, from release 2.0's final layout
$(eval $(call signature_of,spare_groups,$(SPARE_START_DEF) $(SPARE_LEFS) spares/place_spares.py))
$(SPARE_GROUPS): $(call signature,spare_groups)
	@mkdir -p $(@D)
	python3 spares/place_spares.py --def $(SPARE_START_DEF) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --out $@ | tee $(SPARE_BUILD)/work/groups.log \
	  || { rm -f $@; exit 1; }

# The groups placed and their tie nets globally routed
$(eval $(call signature_of,spares,$(SPARE_GROUPS) $(SPARE_START_DB) $(SPARE_SCRIPTS) $(GRADE_SDC_FILES) $(SPARE_COPIES)))
$(SPARE_FLOW)/spares.odb: $(call signature,spares)
	$(call run_spare_stage,spares,spares/spares.tcl)

$(eval $(call signature_of,spares_route,$(SPARE_FLOW)/spares.odb $(SPARE_SCRIPTS) $(GRADE_SDC_FILES)))
$(SPARE_FLOW)/eco.odb: $(call signature,spares_route)
	$(call run_spare_stage,spares_route,spares/spares_route.tcl)

# Fill and final views, with the grade's final stage
$(eval $(call signature_of,spares_final,$(SPARE_FLOW)/eco.odb $(GRADE_FLOW_DIR)/final.tcl $(SPARE_SCRIPTS) $(GRADE_SDC_FILES)))
$(SPARE_FLOW)/final.def: $(call signature,spares_final)
	$(call run_spare_stage,final,$(GRADE_FLOW_DIR)/final.tcl)
	@for stage in spares spares_route final; do \
	  printf "%-13s %5s s\n" $$stage $$(cat $(SPARE_FLOW)/logs/$$stage.seconds); done

$(eval $(call signature_of,spares_gds,$(SPARE_FLOW)/final.def flow/lib/merge_gds.py))
$(SPARE_FLOW)/final.gds: $(call signature,spares_gds)
	@echo "spares: gds"
	@$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$(abspath $(SPARE_FLOW)/final.def) -rd out=$(abspath $@) \
	  -rd lefs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach macro,$(SRAM_MACROS),$(abspath $(SPARE_FLOW)/lef/$(macro).lef))" \
	  -rd layouts="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  -rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  > $(SPARE_FLOW)/logs/gds.log 2>&1 || { tail -20 $(SPARE_FLOW)/logs/gds.log; exit 1; }
	@tail -3 $(SPARE_FLOW)/logs/gds.log

# The flow's rules on the spares' build, with the grade's block folder and
# constraints. The inner make takes the layout and GDS as made.
SPARE_LEVEL = $(GRADE_LEVEL) BUILD=$(SPARE_BUILD) HOLD_BUFFER_ARGS="--spares spare_g" SCAN_SHIFT_ARGS="--spares spare_g" \
  CHECK_NETLIST=$(SPARE_FLOW)/final.v CHECK_FLOW_STAGE=$(SPARE_FLOW)/final.def \
  -o $(SPARE_FLOW)/final.def -o $(SPARE_FLOW)/final.gds

spare-views: $(SPARE_FLOW)/final.def $(SPARE_FLOW)/final.gds
	$(MAKE) --no-print-directory views $(SPARE_LEVEL)
	@$(MAKE) --no-print-directory $(SPARE_BUILD)/views/$(DESIGN)_spare_cells.rpt

# The spare cells' area, apart from the hold buffers and the rest, as a
# view of its own
$(eval $(call signature_of,spares_report,$(SPARE_FLOW)/final.def spares/check_spares.py))
$(SPARE_BUILD)/views/$(DESIGN)_spare_cells.rpt: $(call signature,spares_report)
	@mkdir -p $(@D)
	@set -o pipefail; $(call SPARE_CHECK,$(SPARE_FLOW)/final.def) | grep -v '^checked in' > $@ || { rm -f $@; exit 1; }
	@echo "spares: $@"

# Sign-off of the level and the project's own checks
SPARE_SIGNOFF_OUT := $(BUILD)/signoff/kayagum_sar_90_eco1
SPARE_OWN_CHECKS := clock-targets hold-buffers scan-shift reset-xcheck ahb-pipeline-netlist hold-report lef-readback

.PHONY: spare-check-floorplan spare-own-checks spare-compare-abstract spare-compare-latencies

# The floorplan check counts every cell, so it reads the layout before fill
$(eval $(call signature_of,spares_def,$(SPARE_FLOW)/eco.odb eco/write_def.tcl))
$(SPARE_FLOW)/eco.def: $(call signature,spares_def)
	@ECO_DB=$(SPARE_FLOW)/eco.odb ECO_DEF=$@ $(PNR) eco/write_def.tcl > $(SPARE_FLOW)/logs/eco_def.log 2>&1 \
	  || { tail -20 $(SPARE_FLOW)/logs/eco_def.log; rm -f $@; exit 1; }

spare-check-floorplan: $(SPARE_FLOW)/eco.def
	python3 scripts/check_floorplan.py --settings $(BASE_FLOW_DIR)/settings.tcl --settings $(GRADE_FLOW_DIR)/settings.tcl \
	  --spares 'spare_g*_flop*' $<

# Every sink's clock latency against release 2.0's, from the clock-target
# script's tables of both layouts
# Release 2.0's tables come from its own clock-targets check, which a
# run of this level alone has not made
spare-compare-latencies:
	@test -d $(GRADE_FLOW)/clock_targets || $(MAKE) --no-print-directory clock-targets $(GRADE_LEVEL)
	python3 spares/compare_latencies.py $(GRADE_FLOW)/clock_targets $(SPARE_FLOW)/clock_targets

# Its abstract must drop into release 2.0's place
spare-compare-abstract:
	python3 scripts/compare_abstracts.py $(GRADE_BUILD)/views/$(DESIGN).lef $(SPARE_BUILD)/views/$(DESIGN).lef

# Every check runs, and the target fails at the end if one of them failed
spare-own-checks: spare-views
	@status=0; \
	for check in spare-check-floorplan test-spare-check-floorplan $(SPARE_OWN_CHECKS) spare-compare-latencies \
	    spare-check test-spare-check-bad spare-compare-abstract; do \
	  echo "==== $$check on release 2.1"; \
	  case $$check in spare-*|test-spare-*) level=;; *) level='$(SPARE_LEVEL)';; esac; \
	  eval $(MAKE) --no-print-directory $$check $$level || { status=1; echo "==== $$check on release 2.1 FAILED"; }; \
	done; \
	exit $$status

# The sign-off command's early check of the level, on the grade's
# synthesized netlist, since the level's layout starts from release 2.0's
.PHONY: spare-early
spare-early: $(GRADE_SYNTH_NETLIST)
	signoff run $(SPARE_CONFIG) --early $(GRADE_SYNTH_NETLIST) --out $(BUILD)/signoff-spares-early

# Pictures of the routed layout and of the spares' places alone, and the
# smaller copies in doc/images that the README shows (ImageMagick)
.PHONY: spare-layout-picture
spare-layout-picture: $(SPARE_FLOW)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARE_FLOW)/final.def LAYOUT_PNG=$(SPARE_FLOW)/routed.png \
	  $(PICTURE_TOOL) scripts/layout_picture.tcl > $(SPARE_FLOW)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARE_FLOW)/final.def LAYOUT_PNG=$(SPARE_FLOW)/spares.png LAYOUT_KEEP='spare_g*' \
	  LAYOUT_WIDTH=2400 $(PICTURE_TOOL) scripts/layout_picture.tcl > $(SPARE_FLOW)/logs/picture_spares.log 2>&1
	magick $(SPARE_FLOW)/routed.png -resize 800x -colors 128 doc/images/spares_routed.png
	magick $(SPARE_FLOW)/spares.png -morphology Dilate Square:2 -resize 800x -colors 64 doc/images/spare_groups.png

-include spares/checks.mk

# The floorplan check's bad case for the spares: a spare flop whose clock
# pin has left its tie net must fail the chains check
SPARE_FLOORPLAN_BAD := $(SPARE_BUILD)/checks/floorplan_bad
.PHONY: test-spare-check-floorplan
test-spare-check-floorplan: $(SPARE_FLOW)/eco.def
	@mkdir -p $(SPARE_FLOORPLAN_BAD)
	@sed 's/ ( spare_g001_flop0 CLK )//' $< > $(SPARE_FLOORPLAN_BAD)/eco.def
	@! cmp -s $< $(SPARE_FLOORPLAN_BAD)/eco.def || { echo "test-spare-check-floorplan: no clock pin of spare_g001_flop0 to cut"; exit 1; }
	@if python3 scripts/check_floorplan.py --settings $(BASE_FLOW_DIR)/settings.tcl --settings $(GRADE_FLOW_DIR)/settings.tcl \
	    --spares 'spare_g*_flop*' $(SPARE_FLOORPLAN_BAD)/eco.def > $(SPARE_FLOORPLAN_BAD).log 2>&1; then \
	  echo "check_floorplan passed a spare flop with an open clock pin"; exit 1; fi
	@grep -q "spare flop spare_g001_flop0 has CLK off its tie cell" $(SPARE_FLOORPLAN_BAD).log \
	  || { echo "check_floorplan failed for another reason"; cat $(SPARE_FLOORPLAN_BAD).log; exit 1; }
	@rm $(SPARE_FLOORPLAN_BAD)/eco.def
	@echo "check_floorplan: the spare flop with an open clock pin failed as expected"
-include spares/plan/plan.mk
