# The 90 MHz grade, level kayagum_sar_90: release 1.1's function on a layout
# of its own, in release 1.1's outline and pins. The frozen sources are
# copied to build/grade90/ with release 1.1's patches and the grade's own,
# then synthesized, proved and laid out by the flow with the grade's block
# folder. Needs eco/eco.mk's variables.

GRADE_BUILD := $(BUILD)/grade90
GRADE_PATCHES := $(ECO_PATCHES) grade90/grade.patch grade90/bench.patch $(wildcard grade90/rtl.patch)
GRADE_CONFIG := signoff/kayagum_sar_90.toml
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_FLOW_DIR := flow/kayagum_sar_90
GRADE_FLOW := $(GRADE_BUILD)/flow

GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: grade-copy grade-sim grade-synth grade-equiv grade-bench grade-early

grade-copy: $(GRADE_DESIGN)

$(eval $(call signature_of,grade_copy,$(ECO_SOURCES) $(GRADE_PATCHES) grade90/grade90.mk))
$(GRADE_DESIGN): $(call signature,grade_copy)
	$(call copy_patched,$(GRADE_BUILD),$(GRADE_PATCHES))

# Synthesis with the frozen script at the grade's periods, and the proof
# against the grade's RTL
GRADE_SYNTH_DIR := $(GRADE_BUILD)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/kayagum_sar.v
GRADE_FUNC_SDC := $(GRADE_BUILD)/constraints/func.sdc
GRADE_SHIFT_SDC := $(GRADE_BUILD)/constraints/shift.sdc
GRADE_SDC_FILES := $(GRADE_FUNC_SDC) $(addprefix $(GRADE_BUILD)/,$(wildcard constraints/environment.sdc constraints/*.tcl))

grade-synth: $(GRADE_SYNTH_NETLIST)

$(eval $(call signature_of,grade_synth,$(GRADE_DESIGN) $(call signature,grade_copy) tools/synth.tcl))
$(GRADE_SYNTH_NETLIST): $(call signature,grade_synth)
	$(call synthesize,$(GRADE_SYNTH_DIR),$(GRADE_RTL_FILES),$(GRADE_FUNC_SDC))

grade-equiv: $(GRADE_SYNTH_NETLIST)
	$(call prove_equal,$(GRADE_SYNTH_NETLIST),$(GRADE_SYNTH_DIR)/stages,$(GRADE_RTL_FILES),$(GRADE_BUILD)/eq)

# The sign-off command on the grade's copy: the locked bench at the grade's
# ring period, and the early check of its synthesized netlist
grade-bench: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-grade90-bench

grade-early: $(GRADE_SYNTH_NETLIST)
	signoff run $(GRADE_CONFIG) --early $(GRADE_SYNTH_NETLIST) --out $(BUILD)/signoff-grade90-early

# Pipelined AHB transfers on the grade's RTL, and the bad case, a copy whose
# read mux no longer forwards the write in its data phase. That copy must
# fail on the first read right after a write to the same register.
GRADE_AHB_PIPELINE := $(GRADE_BUILD)/checks/ahb_pipeline
GRADE_AHB_BAD := $(GRADE_BUILD)/checks/ahb_pipeline_bad

.PHONY: ahb-pipeline test-ahb-pipeline-bad

ahb-pipeline: $(GRADE_DESIGN) $(CHECK_MODELS)
	@$(AHB_PIPELINE) --label "grade RTL" --out $(GRADE_AHB_PIPELINE)/rtl --design $(GRADE_RTL_FILES)

test-ahb-pipeline-bad: $(GRADE_DESIGN) $(CHECK_MODELS)
	@rm -rf $(GRADE_AHB_BAD)
	@mkdir -p $(GRADE_AHB_BAD)
	@cp -r $(GRADE_BUILD)/rtl $(GRADE_AHB_BAD)/
	@sed -i -e '/read_value = /s/ctrl_next/{cfg_master, cfg_enable}/' \
	  -e '/read_value = /s/\b\(node_id\|quota\|token_timeout\|sweep_interval\)_next\b/cfg_\1/' \
	  $(GRADE_AHB_BAD)/rtl/ahb_regs.sv
	@changed=$$(diff $(GRADE_BUILD)/rtl/ahb_regs.sv $(GRADE_AHB_BAD)/rtl/ahb_regs.sv | grep -c '^>'); \
	if [ "$$changed" -ne 5 ] || grep -q 'read_value = .*_next' $(GRADE_AHB_BAD)/rtl/ahb_regs.sv; then \
	  echo "test-ahb-pipeline-bad: the read mux kept its forwarding ($$changed lines changed)"; exit 1; fi
	@if $(AHB_PIPELINE) --label "grade RTL without forwarding" --out $(GRADE_AHB_BAD)/sim \
	    --design $(patsubst $(GRADE_BUILD)/%,$(GRADE_AHB_BAD)/%,$(GRADE_RTL_FILES)) > $(GRADE_AHB_BAD).log 2>&1; then \
	  echo "ahb-pipeline passed the RTL without forwarding"; exit 1; fi
	@grep -E '^AHB PIPELINE FAIL: .*, write then read of the same register, read QUOTA: ahb_hrdata ' $(GRADE_AHB_BAD).log \
	  || { echo "ahb-pipeline did not fail on the first read right after a write"; cat $(GRADE_AHB_BAD).log; exit 1; }
	@echo "ahb-pipeline: the RTL without forwarding failed as expected"

# The slip run on the grade's bench at ring periods around the grade's,
# with the bench fragment in the copy's folder. The slip phases last a
# fixed time, so the fill that they leave, and with it the relocks, moves
# with the period.
GRADE_SLIP_PERIODS := 10.0 11.111 12.5 13.333 15.0
GRADE_TB_BUILD := $(GRADE_BUILD)/build/tb

.PHONY: grade-slip-sweep
grade-slip-sweep: $(GRADE_DESIGN)
	@failed=0; \
	for period in $(GRADE_SLIP_PERIODS); do \
	  echo "==== slip at $$period ns"; \
	  $(MAKE) --no-print-directory -C $(GRADE_BUILD) -f tb/tb.mk sim-one RUN=slip TB_PERIOD_NS=$$period \
	    RTL_FILES="$(patsubst $(GRADE_BUILD)/%,%,$(GRADE_RTL_FILES))" || failed=$$((failed + 1)); \
	  cp $(GRADE_TB_BUILD)/slip.log $(GRADE_TB_BUILD)/slip-$$period.log; \
	  grep -h 'slip: .* slips\|relock:' $(GRADE_TB_BUILD)/slip-$$period.log | grep -v '^ERROR' || true; \
	done; \
	echo "grade-slip-sweep: $(words $(GRADE_SLIP_PERIODS)) periods, $$failed failed"; \
	test $$failed -eq 0

# The flow's rules on the grade's build, with the grade's block folder. The
# inner make takes the grade's netlist as made, so that it never
# synthesizes there.
GRADE_LEVEL = BUILD=$(GRADE_BUILD) FLOW_DIR=$(GRADE_FLOW_DIR) \
  SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_NETLIST=$(GRADE_SYNTH_NETLIST) SYNTH_SDC=$(GRADE_FUNC_SDC) \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) FUNC_SDC_FILES="$(GRADE_SDC_FILES)" \
  RTL_FILES="$(GRADE_RTL_FILES)" -o $(GRADE_SYNTH_NETLIST)

GRADE_STAGES := floorplan pdn place clock repair route eco final gds views
.PHONY: $(addprefix grade-,$(GRADE_STAGES))

$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $* $(GRADE_LEVEL)

# The grade's level in make signoff. The project's own checks run with the
# flow's rules on the grade's build, which the inner make takes as made.
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/kayagum_sar_90
GRADE_CHECK_LEVEL = $(GRADE_LEVEL) CHECK_NETLIST=$(GRADE_FLOW)/final.v CHECK_FLOW_STAGE=$(GRADE_FLOW)/final.def \
  -o $(GRADE_FLOW)/final.def -o $(GRADE_FLOW)/final.gds
GRADE_OWN_CHECKS := check-floorplan clock-targets hold-buffers scan-shift reset-xcheck ahb-pipeline-netlist \
  hold-report lef-readback

.PHONY: grade-own-checks grade-compare-abstract test-compare-abstracts

# Every check runs, and the target fails at the end if one of them failed
grade-own-checks: grade-views
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
	  echo "==== $$check on the 90 MHz grade"; \
	  $(MAKE) --no-print-directory $$check $(GRADE_CHECK_LEVEL) || { status=1; echo "==== $$check on the 90 MHz grade FAILED"; }; \
	done; \
	echo "==== abstract against release 1.1's"; \
	$(MAKE) --no-print-directory grade-compare-abstract || { status=1; echo "==== abstract against release 1.1's FAILED"; }; \
	exit $$status

# The grade's abstract must drop into release 1.1's place: same size,
# outline, pins, layers and shapes
grade-compare-abstract:
	python3 scripts/compare_abstracts.py $(ECO_BUILD)/views/$(DESIGN).lef $(GRADE_BUILD)/views/$(DESIGN).lef

# The bad case must fail, and on the pin that was moved
COMPARE_BAD := $(BUILD)/checks/compare_abstracts_bad.log
test-compare-abstracts:
	@mkdir -p $(dir $(COMPARE_BAD))
	@if python3 scripts/compare_abstracts.py tests/cases/abstract_reference.lef tests/cases/abstract_moved_pin.lef \
	    > $(COMPARE_BAD) 2>&1; then \
	  echo "compare_abstracts passed an abstract with a moved pin"; exit 1; fi
	@grep -q "^Mismatch: pin tx_start: shapes differ" $(COMPARE_BAD) \
	  || { echo "compare_abstracts failed for another reason"; cat $(COMPARE_BAD); exit 1; }
	@python3 scripts/compare_abstracts.py tests/cases/abstract_reference.lef tests/cases/abstract_reference.lef > /dev/null
	@echo "compare_abstracts: bad case failed as expected"

# Picture of the grade's routed layout, and the smaller copy in doc/images
# that the README shows (ImageMagick)
.PHONY: grade-layout-picture
grade-layout-picture: grade-final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(GRADE_FLOW)/final.def LAYOUT_PNG=$(GRADE_FLOW)/routed.png \
	  $(PICTURE_TOOL) scripts/layout_picture.tcl > $(GRADE_FLOW)/logs/picture.log 2>&1
	magick $(GRADE_FLOW)/routed.png -resize 800x -colors 128 doc/images/grade90_routed.png
