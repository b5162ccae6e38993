# Kayagum-SAR build: make help lists the targets
DESIGN := kayagum_sar
BUILD := build
SHELL := /bin/bash

.PHONY: help
help:
	@echo "make lint        RTL lint"
	@echo "make sim         testbench runs on the RTL"
	@echo "make model       protocol models"
	@echo "make scan-shift  scan shift through every chain on the netlist"
	@echo "make reset-xcheck four-state reset simulation"
	@echo "make ahb-pipeline pipelined AHB transfers on the 90 MHz grade's RTL"
	@echo "make synth       synthesis"
	@echo "make place       flow through global placement"
	@echo "make ci          what CI runs"
	@echo "make hold-report hold slack and hold buffers by class of path, into build/views"
	@echo "make signoff     every level from a clean checkout to GDS, and sign-off (LEVEL=NAME for one)"
	@echo "make grade-views the 90 MHz grade's layout and hand-off views, in build/grade90"
	@echo "make formal      formal proofs on the units of the sign-off survivors (outside CI)"

# Lint with blackbox stand-ins for the kit cells and macros
LINT_STUBS := $(BUILD)/lint/stubs.sv

$(LINT_STUBS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sky130_fd_sc_hd__sdlclkp_4(input CLK, input GATE, input SCE, output GCLK); assign GCLK = CLK & GATE; endmodule' \
	  'module sky130_fd_sc_hd__mux2_4(input A0, input A1, input S, output X); assign X = S ? A1 : A0; endmodule' \
	  'module sky130_sram_2kbyte_1rw1r_32x512_8(input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1); endmodule' \
	  'module sky130_sram_1kbyte_1rw1r_32x256_8(input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1); endmodule' \
	  > $@

.PHONY: lint
lint: $(LINT_STUBS)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(DESIGN) rtl/lint.vlt $(RTL_FILES) $(LINT_STUBS)

# Content signatures. A stage is redone when the content of its inputs
# changes, not their dates: it depends on a signature file that is
# rewritten only when the checksums of the files listed for it change.
# Declare one with $(eval $(call signature_of,NAME,FILES)) and depend on
# $(call signature,NAME).
SIGNATURES := $(BUILD)/signatures
signature = $(SIGNATURES)/$(1).md5

define signature_of
$(SIGNATURES)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include scripts/checks.mk
include tb/tb.mk
include model/model.mk
include formal/formal.mk
-include flow/flow.mk
-include flow/views.mk
include eco/eco.mk
include eco/fix.mk
include grade90/grade90.mk
include spares/spares.mk
include eco2/eco2.mk
include scripts/masks.mk

# Sign-off command runs, each in its own folder
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: model-test bench early
model-test:
	python3 -m pytest -q model/test_kayagum_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench

early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff-early

# Every level from a clean checkout to GDS and the hand-off views, then the
# sign-off command and the project's own checks on each final layout. Every
# step runs, and the target fails at the end if one of them failed.
# RECORD=1 writes the run's figures to runs/signoff.csv, and LEVEL=NAME
# runs one level alone. Release 1.1's ECO (eco/eco.mk) starts from release
# 1.0's layout and release 1.2's (eco/fix.mk) from release 1.1's, the 90 MHz
# grade (grade90/grade90.mk) compares its abstract with release 1.1's,
# release 2.1's spares (spares/spares.mk) start from release 2.0's layout,
# and release 2.2's change (eco2/eco2.mk) starts from release 2.1's and
# runs the AHB test on releases 1.1 to 2.2. A level's build list names
# every layout that it reads, in order, because the inner makes of those
# layouts give the outer make no rule for their files.
SIGNOFF_LEVELS := $(DESIGN) kayagum_sar_eco1 kayagum_sar_eco2 kayagum_sar_90 kayagum_sar_90_eco1 kayagum_sar_90_eco2
LEVEL ?= $(SIGNOFF_LEVELS)
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_CORES ?= 8
FINAL_NETLIST_CHECKS := CHECK_NETLIST=$(BUILD)/flow/final.v CHECK_FLOW_STAGE=$(BUILD)/flow/final.def
SIGNOFF_OWN_CHECKS := check-floorplan clock-targets hold-buffers \
  "scan-shift $(FINAL_NETLIST_CHECKS)" "reset-xcheck $(FINAL_NETLIST_CHECKS)" hold-report lef-readback

LEVEL_BUILDS_$(DESIGN) := gds $(VIEW_FILES)
LEVEL_BUILDS_kayagum_sar_eco1 := gds eco-gds eco-views
LEVEL_BUILDS_kayagum_sar_eco2 := gds eco-gds fix-synth fix-gds fix-views
LEVEL_BUILDS_kayagum_sar_90 := gds eco-gds eco-views grade-gds grade-views
LEVEL_BUILDS_kayagum_sar_90_eco1 := grade-gds grade-views spare-gds spare-views
LEVEL_BUILDS_kayagum_sar_90_eco2 := gds eco-gds grade-gds spare-gds spare-views eco2-synth eco2-gds eco2-views

# The sign-off command on one level, with its log, as a recipe line:
# $(call signoff_level,CONFIG,OUT,LOG); it leaves status=1 unless the
# verdict is SIGNOFF PASS
signoff_level = signoff run $(1) $(if $(RECORD),--record) -j $(SIGNOFF_CORES) --out $(2) 2>&1 | tee $(3); \
  grep -q '^SIGNOFF PASS' $(3) || status=1

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: $(foreach level,$(LEVEL),$(LEVEL_BUILDS_$(level)))
	@status=0; \
	for level in $(LEVEL); do \
	  $(MAKE) --no-print-directory signoff-$$level || { status=1; echo "==== level $$level FAILED"; }; \
	done; \
	exit $$status

# The hold report is one of the steps after the sign-off command, so that
# an endpoint that it cannot classify does not stop the command
signoff-$(DESIGN):
	@status=0; \
	$(call signoff_level,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(BUILD)/signoff.log); \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "==== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "==== $$check FAILED"; }; \
	done; \
	exit $$status

signoff-kayagum_sar_eco1:
	@status=0; \
	$(call signoff_level,$(ECO_CONFIG),$(ECO_SIGNOFF_OUT),$(BUILD)/signoff-eco1.log); \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

signoff-kayagum_sar_eco2:
	@status=0; \
	$(call signoff_level,$(FIX_CONFIG),$(FIX_SIGNOFF_OUT),$(BUILD)/signoff-fix.log); \
	$(MAKE) --no-print-directory fix-own-checks || status=1; \
	exit $$status

signoff-kayagum_sar_90:
	@status=0; \
	$(call signoff_level,$(GRADE_CONFIG),$(GRADE_SIGNOFF_OUT),$(BUILD)/signoff-grade90.log); \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

signoff-kayagum_sar_90_eco1:
	@status=0; \
	$(call signoff_level,$(SPARE_CONFIG),$(SPARE_SIGNOFF_OUT),$(BUILD)/signoff-spares.log); \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	exit $$status

signoff-kayagum_sar_90_eco2:
	@status=0; \
	$(call signoff_level,$(ECO2_CONFIG),$(ECO2_SIGNOFF_OUT),$(BUILD)/signoff-eco2.log); \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	exit $$status

# What CI runs, step by step (.ci/run calls each prerequisite in turn)
.PHONY: ci
ci: lint model-test bench synth place test-check-floorplan equiv early scan-shift reset-xcheck test-scan-shift-bad test-reset-xcheck-bad \
  test-clock-targets test-hold-buffers test-hold-report eco-bench eco-synth eco-equiv eco-early \
  fix-model-test fix-bench fix-synth fix-equiv fix-early \
  grade-bench ahb-pipeline test-ahb-pipeline-bad test-ahb-cases-bad grade-synth grade-equiv grade-early spare-early test-compare-abstracts \
  eco2-synth eco2-equiv eco2-early
