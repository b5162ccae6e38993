# Release 1.2, level kayagum_sar_eco2: a functional ECO on release 1.1's
# routed layout. The frozen sources are copied to build/fix/ with release
# 1.1's patches and this release's RTL and bench patches, then simulated,
# synthesized and proved, and the ECO scripts of this folder put the change
# into release 1.1's final database. Needs eco/eco.mk's and eco/layout.mk's
# variables.

FIX_BUILD := $(BUILD)/fix
FIX_PATCHES := $(ECO_PATCHES) eco/fix_rtl.patch eco/fix_bench.patch
FIX_CONFIG := signoff/kayagum_sar_eco2.toml
FIX_DESIGN := $(FIX_BUILD)/design.json

FIX_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIX_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: fix-copy fix-sim fix-model-test fix-synth fix-equiv fix-bench fix-early

fix-copy: $(FIX_DESIGN)

$(eval $(call signature_of,fix_copy,$(ECO_SOURCES) $(FIX_PATCHES)))
$(FIX_DESIGN): $(call signature,fix_copy)
	$(call copy_patched,$(FIX_BUILD),$(FIX_PATCHES))

fix-sim: $(FIX_DESIGN)
	@$(MAKE) --no-print-directory -C $(FIX_BUILD) -f tb/tb.mk sim \
	  RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

fix-model-test: $(FIX_DESIGN)
	cd $(FIX_BUILD) && python3 -m pytest -q model/test_kayagum_model.py

# Synthesis of the patched RTL with the frozen script, and its proof
FIX_SYNTH_DIR := $(FIX_BUILD)/synth
FIX_SYNTH_NETLIST := $(FIX_SYNTH_DIR)/kayagum_sar.v
FIX_FUNC_SDC := $(FIX_BUILD)/constraints/func.sdc
FIX_SHIFT_SDC := $(FIX_BUILD)/constraints/shift.sdc
FIX_SDC_FILES := $(FIX_FUNC_SDC) $(addprefix $(FIX_BUILD)/,$(wildcard constraints/environment.sdc constraints/*.tcl))

# The constraints come with the patched copy, which nothing earlier in the
# layout's prerequisites makes
$(FIX_SDC_FILES) $(FIX_SHIFT_SDC): $(FIX_DESIGN) ;

fix-synth: $(FIX_SYNTH_NETLIST)

$(eval $(call signature_of,fix_synth,$(FIX_DESIGN) $(call signature,fix_copy) tools/synth.tcl))
$(FIX_SYNTH_NETLIST): $(call signature,fix_synth)
	$(call synthesize,$(FIX_SYNTH_DIR),$(FIX_RTL_FILES),$(FIX_FUNC_SDC))

fix-equiv: $(FIX_SYNTH_NETLIST)
	$(call prove_equal,$(FIX_SYNTH_NETLIST),$(FIX_SYNTH_DIR)/stages,$(FIX_RTL_FILES),$(FIX_BUILD)/eq)

# The sign-off command on the patched copy: the bench, mutants and coverage,
# and the early check of its synthesized netlist
fix-bench: $(FIX_DESIGN)
	signoff run $(FIX_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-fix-bench

fix-early: $(FIX_SYNTH_NETLIST)
	signoff run $(FIX_CONFIG) --early $(FIX_SYNTH_NETLIST) --out $(BUILD)/signoff-fix-early

# The ECO on release 1.1's final database, with release 1.1's ECO scripts
FIX_FLOW := $(FIX_BUILD)/flow
FIX_WORK := $(FIX_BUILD)/work
FIX_PREFIX := eco2_
FIX_START_DB := $(ECO_FLOW)/final.odb
FIX_START_DEF := $(ECO_FLOW)/final.def
FIX_START_NETLIST := $(ECO_FLOW)/final.v
FIX_START_CHAINS := $(ECO_FLOW)/scan_chains.tsv
FIX_PATCH := $(FIX_WORK)/patch.tcl

# Release 1.1's port_clk leaf clkbuf_leaf_20__00641_ reaches the reset
# synchronizer of its m_axis counts 600 um away. Its clock slew there at tt
# was 149.4 ps, and the ECO's new wires nearby take it to 150.9 ps, over the
# 150 ps of sign-off, so the leaf's inverter goes from drive 8 to 16.
FIX_RESIZE := clkbuf_leaf_20__00641_ sky130_fd_sc_hd__clkinv_16

# Sign-off's extraction read one net that the ECO's repair had met with the
# flow's 3% margin at 0.5016 ns, over the 0.5 ns slew limit, so this ECO's
# repair keeps 10% below the limit
FIX_SLEW_MARGIN_PCT := 10

.PHONY: fix-patch fix-layout fix-gds fix-views fix-summary

# The start files come with release 1.1's final layout
$(FIX_START_DB) $(FIX_START_NETLIST) $(FIX_START_CHAINS): $(FIX_START_DEF) ;

fix-patch: $(FIX_PATCH)
fix-layout: $(FIX_FLOW)/final.def fix-summary
fix-gds: $(FIX_FLOW)/final.gds

FIX_VIEWS := $(patsubst $(FLOW_BUILD)/%,$(FIX_FLOW)/%,$(SRAM_VIEWS) $(CELL_LEF_COPY))
$(FIX_VIEWS): $(FIX_FLOW)/%: $(FLOW_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# One ECO stage in the place-and-route tool, with its log and run time
define run_fix_stage
	@mkdir -p $(FIX_FLOW)/logs $(FIX_FLOW)/reports
	@echo "fix: $(1)"
	@start=$$(date +%s); \
	FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_BUILD=$(abspath $(FIX_FLOW)) \
	FUNC_SDC=$(abspath $(FIX_FUNC_SDC)) SHIFT_SDC=$(abspath $(FIX_SHIFT_SDC)) \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) \
	ECO_START_DB=$(abspath $(FIX_START_DB)) ECO_START_CHAINS=$(abspath $(FIX_START_CHAINS)) \
	ECO_PATCH=$(abspath $(FIX_PATCH)) ECO_PREFIX=$(FIX_PREFIX) ECO_RESIZE="$(FIX_RESIZE)" \
	ECO_SLEW_MARGIN_PCT=$(FIX_SLEW_MARGIN_PCT) \
	  $(PNR) $(2) > $(FIX_FLOW)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FIX_FLOW)/logs/$(1).log; echo "fix: $(1) failed, log in $(FIX_FLOW)/logs/$(1).log"; exit 1; }; \
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FIX_FLOW)/logs/$(1).log; then \
	  echo "fix: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(FIX_FLOW)/logs/$(1).seconds
endef

# Changed registers and the cones to copy, from release 1.1's and this
# release's synthesized netlists and release 1.1's routed one. Random values
# on the registers reach the token master's change only behind the 16-bit
# comparisons of its counters, so a cone could end on an old net that agrees
# with the new one on every pattern. The token master's registers and the
# insertion state that follows them therefore get their cones copied whole.
FIX_WHOLE := '^u_slot_access\.(master_state|rotation|rotation_valid|purge_count|purge_done|slot_count|lap_count|laps_missed|early_due|early_end|timeout_due|credit|slot_insert|slot_empty|slot_token|slot_monitor|slot_crc_fix|st_token_seen|ev_sent|ev_token_removed|ev_token_regenerated)(\[|$$)' \
  '^u_insert_stage\.(oldest|stage_state)(\[|$$)'

$(eval $(call signature_of,fix_diff,$(ECO_SYNTH_NETLIST) $(FIX_SYNTH_NETLIST) $(FIX_START_NETLIST) \
  eco/eco_diff.py eco/netlist.py eco/logic.py eco/fix.mk))
$(FIX_PATCH): $(call signature,fix_diff)
	@mkdir -p $(@D)
	python3 eco/eco_diff.py --old $(ECO_SYNTH_NETLIST) --new $(FIX_SYNTH_NETLIST) --routed $(FIX_START_NETLIST) \
	  --liberty $(ECO_LIBERTY) --prefix $(FIX_PREFIX) $(addprefix --whole ,$(FIX_WHOLE)) \
	  --tcl $@ --report $(FIX_WORK)/patch.rpt > $(FIX_WORK)/patch.log 2>&1 || { cat $(FIX_WORK)/patch.log; rm -f $@; exit 1; }
	@sed -n '/^Changed endpoint/,/^New nets/p' $(FIX_WORK)/patch.rpt

$(eval $(call signature_of,fix_patch,$(FIX_PATCH) $(FIX_START_DB) $(FIX_START_CHAINS) eco/eco_patch.tcl \
  $(ECO_SCRIPTS) $(FIX_SDC_FILES) $(FIX_VIEWS) eco/fix.mk))
$(FIX_FLOW)/eco_patch.odb: $(call signature,fix_patch)
	$(call run_fix_stage,eco_patch,eco/eco_patch.tcl)

$(eval $(call signature_of,fix_route,$(FIX_FLOW)/eco_patch.odb eco/eco_route.tcl $(ECO_SCRIPTS) $(FIX_SDC_FILES)))
$(FIX_FLOW)/route.odb: $(call signature,fix_route)
	$(call run_fix_stage,eco_route,eco/eco_route.tcl)

$(eval $(call signature_of,fix_repair,$(FIX_FLOW)/route.odb $(FLOW_DIR)/eco.tcl $(ECO_SCRIPTS) \
  $(FIX_SDC_FILES) $(FIX_SHIFT_SDC) eco/fix.mk))
$(FIX_FLOW)/eco.odb: $(call signature,fix_repair)
	$(call run_fix_stage,eco,$(FLOW_DIR)/eco.tcl)

$(eval $(call signature_of,fix_final,$(FIX_FLOW)/eco.odb $(FLOW_DIR)/final.tcl $(ECO_SCRIPTS) $(FIX_SDC_FILES)))
$(FIX_FLOW)/final.def: $(call signature,fix_final)
	$(call run_fix_stage,final,$(FLOW_DIR)/final.tcl)

fix-summary: $(FIX_FLOW)/final.def
	@python3 eco/eco_summary.py --start $(FIX_START_DEF) --final $(FIX_FLOW)/final.def \
	  --logs $(FIX_FLOW)/logs --reports $(FIX_FLOW)/reports --patch $(FIX_WORK)/patch.rpt \
	  --prefix $(FIX_PREFIX) | tee $(FIX_FLOW)/summary.txt

$(eval $(call signature_of,fix_gds,$(FIX_FLOW)/final.def flow/lib/merge_gds.py))
$(FIX_FLOW)/final.gds: $(call signature,fix_gds)
	@echo "fix: gds"
	@$(GDS_TOOL) -zz -r flow/lib/merge_gds.py -rd design=$(abspath $(FIX_FLOW)/final.def) -rd out=$(abspath $@) \
	  -rd lefs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(foreach macro,$(SRAM_MACROS),$(abspath $(FIX_FLOW)/lef/$(macro).lef))" \
	  -rd layouts="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  -rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  > $(FIX_FLOW)/logs/gds.log 2>&1 || { tail -20 $(FIX_FLOW)/logs/gds.log; exit 1; }
	@tail -3 $(FIX_FLOW)/logs/gds.log

fix-views: $(FIX_FLOW)/final.def $(FIX_FLOW)/final.gds
	$(MAKE) --no-print-directory views BUILD=$(FIX_BUILD) FUNC_SDC=$(FIX_FUNC_SDC) SHIFT_SDC=$(FIX_SHIFT_SDC) \
	  FUNC_SDC_FILES="$(FIX_SDC_FILES)" \
	  -o $(FIX_FLOW)/final.def -o $(FIX_FLOW)/final.gds

# Release 1.2's level in make signoff, with the project's own checks on the
# ECO's build, as for release 1.1
FIX_SIGNOFF_OUT := $(BUILD)/signoff/kayagum_sar_eco2
FIX_LEVEL = BUILD=$(FIX_BUILD) FUNC_SDC=$(FIX_FUNC_SDC) SHIFT_SDC=$(FIX_SHIFT_SDC) \
  FUNC_SDC_FILES="$(FIX_SDC_FILES)" RTL_FILES="$(FIX_RTL_FILES)" \
  CHECK_NETLIST=$(FIX_FLOW)/final.v CHECK_FLOW_STAGE=$(FIX_FLOW)/final.def \
  -o $(FIX_FLOW)/final.def -o $(FIX_FLOW)/final.gds
FIX_OWN_CHECKS := fix-check-floorplan clock-targets hold-buffers scan-shift reset-xcheck hold-report lef-readback

.PHONY: fix-check-floorplan fix-own-checks fix-prove

$(eval $(call signature_of,fix_def,$(FIX_FLOW)/eco.odb eco/write_def.tcl))
$(FIX_FLOW)/eco.def: $(call signature,fix_def)
	@ECO_DB=$(FIX_FLOW)/eco.odb ECO_DEF=$@ $(PNR) eco/write_def.tcl > $(FIX_FLOW)/logs/eco_def.log 2>&1 \
	  || { tail -20 $(FIX_FLOW)/logs/eco_def.log; rm -f $@; exit 1; }

fix-check-floorplan: $(FIX_FLOW)/eco.def
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl $<

fix-own-checks: $(FIX_FLOW)/final.def fix-views
	@status=0; \
	for check in $(FIX_OWN_CHECKS); do \
	  echo "==== $$check on release 1.2"; \
	  if [ $$check = fix-check-floorplan ]; then level=; else level='$(FIX_LEVEL)'; fi; \
	  eval $(MAKE) --no-print-directory $$check $$level || { status=1; echo "==== $$check on release 1.2 FAILED"; }; \
	done; \
	exit $$status

# The ECO's final netlist against the patched RTL
fix-prove: $(FIX_FLOW)/final.def $(FIX_SYNTH_NETLIST)
	$(call prove_equal,$(FIX_FLOW)/final.v,$(FIX_SYNTH_DIR)/stages,$(FIX_RTL_FILES),$(FIX_BUILD)/eq-final)
