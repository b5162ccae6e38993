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
	@echo "make synth       synthesis"
	@echo "make place       flow through global placement"
	@echo "make ci          what CI runs"
	@echo "make signoff     every level from a clean checkout to GDS, and sign-off"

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

include tools/tools.mk
include scripts/checks.mk
include tb/tb.mk
include model/model.mk
-include flow/flow.mk

# Sign-off command runs, each in its own folder
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: model-test bench early
model-test:
	python3 -m pytest -q model/test_kayagum_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff-bench

early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff-early

# What CI runs, step by step (.ci/run calls each prerequisite in turn)
.PHONY: ci
ci: lint model-test bench synth place test-check-floorplan equiv early scan-shift reset-xcheck test-scan-shift-bad test-reset-xcheck-bad
