# Release 2.2, level kayagum_sar_90_eco2: the 90 MHz grade's own ID value,
# made in metal with release 2.1's spare cells. The frozen sources are
# copied to build/eco2/ with the grade's patches and the change's RTL and
# bench patches in eco/, then simulated, synthesized and proved. Needs the
# grade's and the spares' variables (grade90/grade90.mk, spares/spares.mk).

ECO2_BUILD := $(BUILD)/eco2
ECO2_PATCHES := $(GRADE_PATCHES) eco/id_rtl.patch eco/id_bench.patch
ECO2_CONFIG := signoff/kayagum_sar_90_eco2.toml
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_WORK := $(ECO2_BUILD)/work
ECO2_ID_VALUE := 4B530002

ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco2-copy eco2-synth eco2-equiv eco2-bench eco2-early

eco2-copy: $(ECO2_DESIGN)

$(eval $(call signature_of,eco2_copy,$(ECO_SOURCES) $(ECO2_PATCHES)))
$(ECO2_DESIGN): $(call signature,eco2_copy)
	$(call copy_patched,$(ECO2_BUILD),$(ECO2_PATCHES))

# Synthesis of the patched RTL with the frozen script, and its proof
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/kayagum_sar.v
ECO2_FUNC_SDC := $(ECO2_BUILD)/constraints/func.sdc
ECO2_SHIFT_SDC := $(ECO2_BUILD)/constraints/shift.sdc
ECO2_SDC_FILES := $(ECO2_FUNC_SDC) $(addprefix $(ECO2_BUILD)/,$(wildcard constraints/environment.sdc constraints/*.tcl))

# The constraints come with the patched copy. Nothing earlier in the layout's
# prerequisites makes that copy, so a clean build needs this rule.
$(ECO2_SDC_FILES) $(ECO2_SHIFT_SDC): $(ECO2_DESIGN) ;

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(eval $(call signature_of,eco2_synth,$(ECO2_DESIGN) $(call signature,eco2_copy) tools/synth.tcl))
$(ECO2_SYNTH_NETLIST): $(call signature,eco2_synth)
	$(call synthesize,$(ECO2_SYNTH_DIR),$(ECO2_RTL_FILES),$(ECO2_FUNC_SDC))

eco2-equiv: $(ECO2_SYNTH_NETLIST)
	$(call prove_equal,$(ECO2_SYNTH_NETLIST),$(ECO2_SYNTH_DIR)/stages,$(ECO2_RTL_FILES),$(ECO2_BUILD)/eq)

# The sign-off command's bench on the patched copy, and its early check
# on the patched synthesis
eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-eco2-bench

eco2-early: $(ECO2_SYNTH_NETLIST)
	signoff run $(ECO2_CONFIG) --early $(ECO2_SYNTH_NETLIST) --out $(BUILD)/signoff-eco2-early

# Spares for the change, chosen on release 2.1's final layout
ECO2_LOGIC := eco2/id_change.tsv
ECO2_CHANGE := $(ECO2_WORK)/change.tsv
ECO2_USED := $(dir $(ECO2_CHANGE))used.tsv
ECO2_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ECO2_CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CHOOSE_SPARES = python3 eco2/choose_spares.py --def $(SPARE_FLOW)/final.def --lef $(ECO2_TECH_LEF) --lef $(ECO2_CELL_LEF)

.PHONY: eco2-choose eco2-layout eco2-gds eco2-views test-eco2-choose

eco2-choose: $(ECO2_CHANGE)

$(eval $(call signature_of,eco2_choose,$(SPARE_FLOW)/final.def $(ECO2_LOGIC) eco2/choose_spares.py))
$(ECO2_CHANGE): $(call signature,eco2_choose)
	@mkdir -p $(@D)
	@set -o pipefail; $(CHOOSE_SPARES) --change $(ECO2_LOGIC) --out $@ --used $(ECO2_USED) \
	  | tee $(@D)/choose.log || { rm -f $@; exit 1; }

# The choice must pass over a spare whose output has no room for a
# contact: spare_g103_inv1's Y lies under the met1 of four nets
ECO2_CHOOSE_BAD := $(ECO2_WORK)/choose_bad
test-eco2-choose: $(SPARE_FLOW)/final.def
	@mkdir -p $(ECO2_CHOOSE_BAD)
	@printf 'cell\tkind\tnear\tpin\tnet\nprobe\tinv\tspare_g103_inv1\tA\tnet:net38569\nprobe\tinv\tspare_g103_inv1\tY\tnew:probe_out\n' \
	  > $(ECO2_CHOOSE_BAD)/change.tsv
	@$(CHOOSE_SPARES) --change $(ECO2_CHOOSE_BAD)/change.tsv --out $(ECO2_CHOOSE_BAD)/out.tsv \
	  --used $(ECO2_CHOOSE_BAD)/used.tsv > $(ECO2_CHOOSE_BAD).log 2>&1 \
	  || { cat $(ECO2_CHOOSE_BAD).log; echo "test-eco2-choose: the probe found no spare"; exit 1; }
	@grep -q '^  passed over spare_g103_inv1 at 0.0 um: no free met1 landing on Y$$' $(ECO2_CHOOSE_BAD).log \
	  || { cat $(ECO2_CHOOSE_BAD).log; echo "test-eco2-choose: spare_g103_inv1 was not passed over for its Y pin"; exit 1; }
	@! grep -q '^probe: spare_g103_inv1,' $(ECO2_CHOOSE_BAD).log
	@echo "choose-spares: spare_g103_inv1 passed over as expected"

# The change on release 2.1's final database, then the grade's final stage
ECO2_SCRIPTS := eco2/eco2.tcl eco/eco_lib.tcl \
  $(GRADE_FLOW_DIR)/setup.tcl $(GRADE_FLOW_DIR)/settings.tcl $(wildcard flow/lib/*.tcl) \
  $(wildcard $(BASE_FLOW_DIR)/*.tcl) $(wildcard tools/hooks/*.tcl)
ECO2_COPIES := $(patsubst $(SPARE_FLOW)/%,$(ECO2_FLOW)/%,$(SPARE_COPIES))

$(ECO2_COPIES): $(ECO2_FLOW)/%: $(SPARE_FLOW)/%
	@mkdir -p $(@D)
	cp $< $@

define run_eco2_stage
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	@echo "eco2: $(1)"
	@start=$$(date +%s); \
	FLOW_DIR=$(abspath $(GRADE_FLOW_DIR)) FLOW_BUILD=$(abspath $(ECO2_FLOW)) \
	FUNC_SDC=$(abspath $(ECO2_FUNC_SDC)) SHIFT_SDC=$(abspath $(ECO2_SHIFT_SDC)) \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
	ECO2_START_DB=$(abspath $(SPARE_FLOW)/final.odb) ECO2_CHANGE=$(abspath $(ECO2_CHANGE)) \
	  $(PNR) $(2) > $(ECO2_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/logs/$(1).log; echo "eco2: $(1) failed, log in $(ECO2_FLOW)/logs/$(1).log"; exit 1; }; \
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO2_FLOW)/logs/$(1).log; then \
	  echo "eco2: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(ECO2_FLOW)/logs/$(1).seconds
endef

eco2-layout: $(ECO2_FLOW)/final.def
eco2-gds: $(ECO2_FLOW)/final.gds

$(eval $(call signature_of,eco2_route,$(ECO2_CHANGE) $(SPARE_FLOW)/final.odb $(ECO2_SCRIPTS) $(ECO2_SDC_FILES) $(ECO2_COPIES)))
$(ECO2_FLOW)/eco.odb: $(call signature,eco2_route)
	$(call run_eco2_stage,eco2,eco2/eco2.tcl)

$(eval $(call signature_of,eco2_final,$(ECO2_FLOW)/eco.odb $(GRADE_FLOW_DIR)/final.tcl $(ECO2_SCRIPTS) $(ECO2_SDC_FILES)))
$(ECO2_FLOW)/final.def: $(call signature,eco2_final)
	$(call run_eco2_stage,final,$(GRADE_FLOW_DIR)/final.tcl)
	@for stage in eco2 final; do printf "%-6s %5s s\n" $$stage $$(cat $(ECO2_FLOW)/logs/$$stage.seconds); done

$(eval $(call signature_of,eco2_gds,$(ECO2_FLOW)/final.def flow/lib/merge_gds.py))
$(ECO2_FLOW)/final.gds: $(call signature,eco2_gds)
	@echo "eco2: gds"
	@$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$(abspath $(ECO2_FLOW)/final.def) -rd out=$(abspath $@) \
	  -rd lefs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach macro,$(SRAM_MACROS),$(abspath $(ECO2_FLOW)/lef/$(macro).lef))" \
	  -rd layouts="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  -rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  > $(ECO2_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO2_FLOW)/logs/gds.log; exit 1; }
	@tail -3 $(ECO2_FLOW)/logs/gds.log

# The change's final netlist against the patched RTL, with the patched
# synthesis as the reference, and its bad case: bit 0's NOR takes its B
# input from the group's LO tie net, so ID bit 0 stays 1
eco2-prove: $(ECO2_FLOW)/final.def $(ECO2_SYNTH_NETLIST)
	$(call prove_equal,$(ECO2_FLOW)/final.v,$(ECO2_SYNTH_DIR)/stages,$(ECO2_RTL_FILES),$(ECO2_BUILD)/eq-final)

ECO2_PROVE_BAD := $(ECO2_BUILD)/prove-bad
.PHONY: eco2-prove test-eco2-prove
test-eco2-prove: $(ECO2_FLOW)/final.def $(ECO2_SYNTH_NETLIST)
	@mkdir -p $(ECO2_PROVE_BAD)
	@awk '/ spare_g022_nor1 \(/ { inside = 1 } inside && /\.B\(net38569\)/ { sub(/net38569/, "spare_g022_lo"); done = 1 } \
	  /;$$/ { inside = 0 } { print } END { exit !done }' $(ECO2_FLOW)/final.v > $(ECO2_PROVE_BAD)/final.v \
	  || { echo "test-eco2-prove: no B pin of spare_g022_nor1 on net38569"; exit 1; }
	@if $(MAKE) --no-print-directory eco2-prove ECO2_FLOW=$(ECO2_PROVE_BAD) -o $(ECO2_PROVE_BAD)/final.def \
	    > $(ECO2_PROVE_BAD).log 2>&1; then \
	  echo "eco2-prove passed a netlist whose bit 0 NOR is tied"; exit 1; fi
	@grep -q "^equiv: FAIL, not equivalent" $(ECO2_PROVE_BAD).log \
	  || { echo "eco2-prove failed for another reason"; tail -5 $(ECO2_PROVE_BAD).log; exit 1; }
	@echo "eco2-prove: the netlist with a tied NOR input failed as expected"

# Timing of the changed paths against release 2.1's, one timer session
# for each layout, mode and corner
ECO2_PATHS := $(ECO2_BUILD)/paths
ECO2_TIMED_PINS := u_ahb_regs.read_data[0]$$_DFF_PP0_/D u_ahb_regs.read_data[1]$$_DFF_PP0_/D
ECO2_PATH_SESSIONS := $(foreach level,spares eco2,$(foreach mode,func shift,$(foreach corner,ss tt ff,$(level)_$(mode)_$(corner))))
.PHONY: eco2-paths
eco2-paths: $(ECO2_FLOW)/final.def $(SPARE_FLOW)/final.def $(ECO2_CHANGE)
	@mkdir -p $(ECO2_PATHS)
	@status=0; for session in $(ECO2_PATH_SESSIONS); do \
	  set -- $$(echo $$session | tr _ ' '); \
	  FLOW_BUILD=$(abspath $(BUILD))/$$1/flow PDK_ROOT=$(PDK_ROOT) PATHS_CORNER=$$3 \
	  PATHS_PINS='$(ECO2_TIMED_PINS)' PATHS_CHANGE=$(abspath $(ECO2_CHANGE)) \
	  PATHS_SDC=$(abspath $(ECO2_BUILD))/constraints/$$2.sdc PATHS_OUT=$(abspath $(ECO2_PATHS))/$$session.tsv \
	    $(PNR) eco2/paths.tcl > $(ECO2_PATHS)/$$session.log 2>&1 || { status=1; echo "eco2-paths: $$session failed"; }; \
	done; exit $$status
	@python3 eco2/path_table.py $(ECO2_PATHS) $(ECO2_TIMED_PINS) | tee $(ECO2_PATHS)/table.txt

# The flow's rules on the change's build, with the grade's block folder and
# the patched copy's constraints and RTL. The inner make takes the layout
# and GDS as made.
ECO2_LEVEL = BUILD=$(ECO2_BUILD) FLOW_DIR=$(GRADE_FLOW_DIR) \
  SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) SYNTH_SDC=$(ECO2_FUNC_SDC) \
  FUNC_SDC=$(ECO2_FUNC_SDC) SHIFT_SDC=$(ECO2_SHIFT_SDC) FUNC_SDC_FILES="$(ECO2_SDC_FILES)" \
  RTL_FILES="$(ECO2_RTL_FILES)" CHECK_ID_VALUE=$(ECO2_ID_VALUE) \
  HOLD_BUFFER_ARGS="--spares spare_g" SCAN_SHIFT_ARGS="--spares spare_g" \
  CHECK_NETLIST=$(ECO2_FLOW)/final.v CHECK_FLOW_STAGE=$(ECO2_FLOW)/final.def \
  -o $(ECO2_SYNTH_NETLIST) -o $(ECO2_FLOW)/final.def -o $(ECO2_FLOW)/final.gds

ECO2_VIEWS := $(ECO2_BUILD)/views
.PHONY: eco2-views
eco2-views: $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.gds
	$(MAKE) --no-print-directory views $(ECO2_LEVEL)
	@$(MAKE) --no-print-directory $(ECO2_VIEWS)/$(DESIGN)_spare_cells.rpt $(ECO2_VIEWS)/$(DESIGN)_change.rpt \
	  $(ECO2_VIEWS)/$(DESIGN)_masks.rpt

# The used spares and the changed nets, from the change list and the
# router's log
$(eval $(call signature_of,eco2_change_view,$(ECO2_CHANGE) $(ECO2_FLOW)/final.def eco2/change_view.py))
$(ECO2_VIEWS)/$(DESIGN)_change.rpt: $(call signature,eco2_change_view)
	@mkdir -p $(@D)
	python3 eco2/change_view.py --change $(ECO2_CHANGE) --before $(SPARE_FLOW)/final.def --after $(ECO2_FLOW)/final.def --out $@

# Sign-off of the level and the project's own checks
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/kayagum_sar_90_eco2
ECO2_OWN_CHECKS := clock-targets hold-buffers scan-shift reset-xcheck ahb-pipeline-netlist hold-report lef-readback

.PHONY: eco2-check-floorplan eco2-own-checks eco2-compare-abstract eco2-compare-latencies

$(eval $(call signature_of,eco2_def,$(ECO2_FLOW)/eco.odb eco/write_def.tcl))
$(ECO2_FLOW)/eco.def: $(call signature,eco2_def)
	@ECO_DB=$(ECO2_FLOW)/eco.odb ECO_DEF=$@ $(PNR) eco/write_def.tcl > $(ECO2_FLOW)/logs/eco_def.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/logs/eco_def.log; rm -f $@; exit 1; }

# The change starts from release 2.1's filled layout, so the floorplan
# check leaves the fill out of the utilization. Without that it must fail.
ECO2_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(BASE_FLOW_DIR)/settings.tcl \
  --settings $(GRADE_FLOW_DIR)/settings.tcl --spares 'spare_g*_flop*'
eco2-check-floorplan: $(ECO2_FLOW)/eco.def
	$(ECO2_FLOORPLAN) --leave-out 'sky130_fd_sc_hd__fill_*' $<

.PHONY: test-eco2-check-floorplan
test-eco2-check-floorplan: $(ECO2_FLOW)/eco.def
	@if $(ECO2_FLOORPLAN) $< > $(ECO2_BUILD)/check_floorplan_fill.log 2>&1; then \
	  echo "check_floorplan passed the utilization with the fill counted"; exit 1; fi
	@grep -E '^FAIL utilization: ' $(ECO2_BUILD)/check_floorplan_fill.log \
	  || { echo "check_floorplan failed for another reason"; cat $(ECO2_BUILD)/check_floorplan_fill.log; exit 1; }
	@echo "check_floorplan: the layout with its fill counted failed as expected"

# Release 2.1's tables come from its own clock-targets check, which a
# run of this level alone has not made
eco2-compare-latencies:
	@test -d $(SPARE_FLOW)/clock_targets || $(MAKE) --no-print-directory clock-targets $(SPARE_LEVEL)
	python3 spares/compare_latencies.py $(SPARE_FLOW)/clock_targets $(ECO2_FLOW)/clock_targets

eco2-compare-abstract:
	python3 scripts/compare_abstracts.py $(SPARE_BUILD)/views/$(DESIGN).lef $(ECO2_VIEWS)/$(DESIGN).lef

# The AHB test on the patched RTL, with the level's ID value
.PHONY: eco2-ahb-rtl
eco2-ahb-rtl: CHECK_ID_VALUE = $(ECO2_ID_VALUE)
eco2-ahb-rtl: AHB_LIMITS = signoff/kayagum_sar_90_eco2.limits.toml
eco2-ahb-rtl: $(ECO2_DESIGN) $(CHECK_MODELS)
	@$(AHB_PIPELINE) --label "release 2.2 RTL" --out $(ECO2_BUILD)/checks/ahb_pipeline/rtl --design $(ECO2_RTL_FILES)

# Every check runs, and the target fails at the end if one of them failed.
# The checks of the second list take the level's variables themselves.
ECO2_OWN_PLAIN := eco2-check-floorplan test-eco2-check-floorplan eco2-compare-latencies eco2-compare-abstract eco2-ahb-rtl \
  eco2-spare-check test-eco2-spare-check eco2-mask-check test-eco2-mask-check eco2-slew-check test-eco2-slew-check \
  eco2-prove test-eco2-prove test-eco2-choose ahb-pipeline-releases
eco2-own-checks: eco2-views
	@status=0; \
	for check in $(ECO2_OWN_CHECKS); do \
	  echo "==== $$check on release 2.2"; \
	  $(MAKE) --no-print-directory $$check $(ECO2_LEVEL) || { status=1; echo "==== $$check on release 2.2 FAILED"; }; \
	done; \
	for check in $(ECO2_OWN_PLAIN); do \
	  echo "==== $$check on release 2.2"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "==== $$check on release 2.2 FAILED"; }; \
	done; \
	exit $$status

# Slew at ss on every pin of the change's nets, against the constraints'
# set_max_transition of 0.5 ns, on the flow's timer. Its bad case builds
# the first mapping of bit 1, which hung an a31oi_1 output on 92 um of
# wire, and must fail on that gate's output.
ECO2_SLEW_LIMIT := 0.5
ECO2_SLEW_BAD := $(ECO2_BUILD)/slew-bad
eco2_slew = FLOW_BUILD=$(abspath $(1)) PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
  SLEW_SDC=$(abspath $(ECO2_FUNC_SDC)) SLEW_CHANGE=$(abspath $(2)) SLEW_LIMIT=$(ECO2_SLEW_LIMIT) $(PNR) eco2/slew.tcl

.PHONY: eco2-slew-check test-eco2-slew-check
eco2-slew-check: $(ECO2_FLOW)/final.def
	@set -o pipefail; $(call eco2_slew,$(ECO2_FLOW),$(ECO2_CHANGE)) 2>&1 | grep -E '^slew|rror'

test-eco2-slew-check: $(SPARE_FLOW)/final.def
	@rm -rf $(ECO2_SLEW_BAD)
	@mkdir -p $(ECO2_SLEW_BAD)/flow
	@$(MAKE) --no-print-directory $(ECO2_SLEW_BAD)/flow/final.def ECO2_FLOW=$(ECO2_SLEW_BAD)/flow \
	  ECO2_LOGIC=eco2/first_mapping.tsv ECO2_CHANGE=$(ECO2_SLEW_BAD)/change.tsv SIGNATURES=$(ECO2_SLEW_BAD)/signatures \
	  -o $(SPARE_FLOW)/final.def -o $(SPARE_FLOW)/final.odb > $(ECO2_SLEW_BAD)/layout.log 2>&1 \
	  || { tail -5 $(ECO2_SLEW_BAD)/layout.log; echo "test-eco2-slew-check: the first mapping did not route"; exit 1; }
	@if $(call eco2_slew,$(ECO2_SLEW_BAD)/flow,$(ECO2_SLEW_BAD)/change.tsv) > $(ECO2_SLEW_BAD).log 2>&1; then \
	  echo "eco2-slew-check passed the first mapping"; exit 1; fi
	@grep -E '^slew _29571_/Y +_08878_ +0\.[5-9][0-9]* ns OVER$$' $(ECO2_SLEW_BAD).log \
	  || { echo "eco2-slew-check failed for another reason"; tail -5 $(ECO2_SLEW_BAD).log; exit 1; }
	@echo "eco2-slew-check: the first mapping failed on the a31oi_1 output as expected"

# The spare-cell check with the change's used spares, and its bad case:
# the list fails on release 2.1's layout, passes on the change's, and a
# copy of the change's with a used spare input back on its tie net fails
.PHONY: eco2-spare-check test-eco2-spare-check
eco2-spare-check: $(ECO2_FLOW)/final.def $(ECO2_USED)
	@$(call SPARE_CHECK,$(ECO2_FLOW)/final.def,$(ECO2_USED))

test-eco2-spare-check: $(ECO2_FLOW)/final.def $(ECO2_USED)
	@$(MAKE) --no-print-directory test-spare-check-used-bad SPARE_USED_BEFORE=$(SPARE_FLOW)/final.def \
	  SPARE_USED_DEF=$(ECO2_FLOW)/final.def SPARE_USED_LIST=$(ECO2_USED) SPARE_USED_WORK=$(ECO2_BUILD)/spare-used-bad

# The spare report and the mask list, views of the level. The mask list
# compares release 2.1's GDS with this one layer by layer and fails if a
# layer below mcon changed; a failed list is removed, so that it is made
# again.
$(eval $(call signature_of,eco2_spare_view,$(ECO2_FLOW)/final.def $(ECO2_USED) spares/check_spares.py))
$(ECO2_VIEWS)/$(DESIGN)_spare_cells.rpt: $(call signature,eco2_spare_view)
	@mkdir -p $(@D)
	@set -o pipefail; $(call SPARE_CHECK,$(ECO2_FLOW)/final.def,$(ECO2_USED)) | grep -v '^checked in' > $@ \
	  || { rm -f $@; exit 1; }
	@echo "eco2: $@"

$(eval $(call signature_of,eco2_masks,$(SPARE_FLOW)/final.gds $(ECO2_FLOW)/final.gds scripts/compare_masks.py))
$(ECO2_VIEWS)/$(DESIGN)_masks.rpt: $(call signature,eco2_masks)
	@mkdir -p $(@D)
	@$(call MASK_COMPARE,$(SPARE_FLOW)/final.gds,$(ECO2_FLOW)/final.gds,mcon,$@) > $(ECO2_BUILD)/masks.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/masks.log; rm -f $@; echo "eco2: the mask list failed, log in $(ECO2_BUILD)/masks.log"; exit 1; }
	@tail -2 $(ECO2_BUILD)/masks.log

.PHONY: eco2-mask-check test-eco2-mask-check
eco2-mask-check: $(ECO2_VIEWS)/$(DESIGN)_masks.rpt
	@grep -E 'changed below mcon' $(ECO2_BUILD)/masks.log

test-eco2-mask-check:
	@$(MAKE) --no-print-directory test-mask-list-bad MASK_BAD_BASE=$(SPARE_FLOW)/final.gds MASK_WORK=$(ECO2_BUILD)/masks-bad

# The group table from release 2.2's layout, with its used spares marked,
# for the next metal-only fix
.PHONY: eco2-spare-table
eco2-spare-table: $(ECO2_FLOW)/final.def $(ECO2_USED)
	@$(MAKE) --no-print-directory spare-table SPARE_DEF=$(ECO2_FLOW)/final.def SPARE_USED=$(ECO2_USED)
