# Release 1.1, an ECO on release 1.0's routed layout. The frozen sources
# are copied to build/eco/ and the patches of this folder applied there.
# The copy is simulated, synthesized and proved, and the layout script of
# this folder puts its changes into release 1.0's final database.

ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/constraints.patch eco/bench.patch
ECO_SOURCES := design.json $(sort $(shell find rtl tb model constraints tests -type f))
ECO_CONFIG := signoff/kayagum_sar_eco1.toml
ECO_DESIGN := $(ECO_BUILD)/design.json

# The copy's RTL, in the order of its design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco-copy eco-sim eco-synth eco-equiv eco-bench eco-early

# Copy and patches
# design.json names its files from the project's root, so the copy's
# design.json gets the copy's folder in front of each of them
eco-copy: $(ECO_DESIGN)

$(eval $(call signature_of,eco_copy,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk))
$(ECO_DESIGN): $(call signature,eco_copy)
	$(call copy_patched,$(ECO_BUILD),$(ECO_PATCHES))

# The frozen sources copied to a folder and patched there, as a recipe:
# $(call copy_patched,FOLDER,PATCHES)
define copy_patched
	@echo "copy of the frozen sources with $(2) in $(1)"
	@rm -rf $(addprefix $(1)/,rtl tb model constraints tests design.json)
	@mkdir -p $(1)
	@cp -r rtl tb model constraints tests $(1)/
	@cp design.json $(1)/design.frozen.json
	@cp design.json $(1)/design.patched.json
	@for patch in $(2); do \
	  sed 's|^\([-+][-+][-+] [ab]/\)design\.json|\1design.patched.json|' $$patch \
	    | patch -p1 -s -d $(1) --no-backup-if-mismatch || { echo "copy: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/copy_design.py $(1)/design.patched.json $(1) > $(1)/design.json.new
	@mv $(1)/design.json.new $(1)/design.json
endef

# Bench runs on the patched RTL, in the copy's folder with the copy's
# bench fragment
eco-sim: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -C $(ECO_BUILD) -f tb/tb.mk sim \
	  RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

# Synthesis with the frozen script and settings, and the proof against the
# patched RTL
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/kayagum_sar.v
ECO_FUNC_SDC := $(ECO_BUILD)/constraints/func.sdc
ECO_SHIFT_SDC := $(ECO_BUILD)/constraints/shift.sdc

eco-synth: $(ECO_SYNTH_NETLIST)

$(eval $(call signature_of,eco_synth,$(ECO_DESIGN) $(call signature,eco_copy) tools/synth.tcl))
$(ECO_SYNTH_NETLIST): $(call signature,eco_synth)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(ECO_FUNC_SDC))

eco-equiv: $(ECO_SYNTH_NETLIST)
	$(call prove_equal,$(ECO_SYNTH_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),$(ECO_BUILD)/eq)

# The sign-off command on the patched copy: the bench, mutants and coverage,
# and the early check of its synthesized netlist
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-eco1-bench

eco-early: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) --early $(ECO_SYNTH_NETLIST) --out $(BUILD)/signoff-eco1-early

-include eco/layout.mk

# Release 1.1's level in make signoff. The sign-off command judges the
# ECO's layout, and the project's own checks run with the release's rules
# on the ECO's build. The inner make takes the ECO's layout as made, so it
# never reruns the release flow there.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/kayagum_sar_eco1
ECO_LEVEL = BUILD=$(ECO_BUILD) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
  FUNC_SDC_FILES="$(ECO_SDC_FILES)" RTL_FILES="$(ECO_RTL_FILES)" \
  CHECK_NETLIST=$(ECO_FLOW)/final.v CHECK_FLOW_STAGE=$(ECO_FLOW)/final.def \
  -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.gds
ECO_OWN_CHECKS := eco-check-floorplan clock-targets hold-buffers scan-shift reset-xcheck hold-report lef-readback

.PHONY: eco-check-floorplan eco-own-checks eco-prove test-eco-prove

# The floorplan check counts every cell, so it reads the ECO's layout
# before fill, as it reads the release's placed layout
$(eval $(call signature_of,eco_def,$(ECO_FLOW)/eco.odb eco/write_def.tcl))
$(ECO_FLOW)/eco.def: $(call signature,eco_def)
	@ECO_DB=$(ECO_FLOW)/eco.odb ECO_DEF=$@ $(PNR) eco/write_def.tcl > $(ECO_FLOW)/logs/eco_def.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_def.log; rm -f $@; exit 1; }

eco-check-floorplan: $(ECO_FLOW)/eco.def
	python3 scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl $<

# Every check runs, and the target fails at the end if one of them failed
eco-own-checks: $(ECO_FLOW)/final.def eco-views
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "==== $$check on release 1.1"; \
	  if [ $$check = eco-check-floorplan ]; then level=; else level='$(ECO_LEVEL)'; fi; \
	  eval $(MAKE) --no-print-directory $$check $$level || { status=1; echo "==== $$check on release 1.1 FAILED"; }; \
	done; \
	exit $$status

# The ECO's final netlist against the patched RTL. The patch is found by
# random simulation, so only this proof shows that it is complete.
eco-prove: $(ECO_FLOW)/final.def $(ECO_SYNTH_NETLIST)
	$(call prove_equal,$(ECO_FLOW)/final.v,$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),$(ECO_BUILD)/eq-final)

# The bad case must fail: one copied NAND gate of the final netlist made a NOR
ECO_PROVE_BAD := $(ECO_BUILD)/prove-bad
test-eco-prove: $(ECO_FLOW)/final.def $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_PROVE_BAD)
	@awk '!done && /^ *sky130_fd_sc_hd__nand2_1 $(ECO_PREFIX)/ { sub(/nand2_1/, "nor2_1"); done = 1 } { print }' \
	  $(ECO_FLOW)/final.v > $(ECO_PROVE_BAD)/final.v
	@! cmp -s $(ECO_FLOW)/final.v $(ECO_PROVE_BAD)/final.v || { echo "test-eco-prove: no copied NAND gate to change"; exit 1; }
	@if $(MAKE) --no-print-directory eco-prove ECO_FLOW=$(ECO_PROVE_BAD) -o $(ECO_PROVE_BAD)/final.def \
	    > $(ECO_PROVE_BAD).log 2>&1; then \
	  echo "eco-prove passed a netlist with a changed gate"; exit 1; fi
	@grep -q "^equiv: FAIL, not equivalent" $(ECO_PROVE_BAD).log \
	  || { echo "eco-prove failed for another reason"; tail -5 $(ECO_PROVE_BAD).log; exit 1; }
	@echo "eco-prove: the bad netlist failed as expected"
