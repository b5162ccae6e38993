# Testbench runs on the RTL

TB_BUILD := build/tb
TB_TOP := kayagum_sar_tb
TB_FILES := tb/kayagum_tb_pkg.sv tb/tb_ahb_master.sv tb/tb_axis_source.sv tb/tb_axis_sink.sv \
  tb/tb_ring_monitor.sv tb/tb_ring_peer.sv tb/kayagum_sar_tb.sv
TB_DATA := tests/cases/header_crc.hex tests/cases/cells.hex
# Checks bound into RTL modules. They stay out of files.f and of the bench
# that design.json lists, because the netlists that sign-off simulates are
# flat and have no modules to bind them to.
TB_CHECKS := tb/tb_state_checks.sv
TB_RUNS := workload reset_ring reset_h reset_rx reset_port errors buffers framing slip peak
TB_PERIOD_NS ?= 13.333
TB_JOBS ?= 4

VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk

# tools/tools.mk sets these from design.json and the team's tools; the
# defaults let the fragment run on its own
RTL_FILES ?=
SIM_FOURSTATE ?=
TB_RTL := $(if $(strip $(RTL_FILES)),$(RTL_FILES),rtl/kayagum_pkg.sv \
  $(filter-out rtl/kayagum_pkg.sv rtl/kayagum_sar.sv,$(wildcard rtl/*.sv)) rtl/kayagum_sar.sv)

# Kit models: run-time copies of the SRAM models with VERBOSE off, and the
# two standard cells that the RTL instantiates
SRAM_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TB_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TB_MODELS := $(patsubst %,$(TB_BUILD)/models/%.v,$(TB_SRAMS))
TB_CELLS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
TB_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

TB_BINARY := $(TB_BUILD)/obj/V$(TB_TOP)

.PHONY: sim sim-one sim-4state tb-models

$(TB_BUILD)/models/%.v:
	@mkdir -p $(@D)
	@test -f $(SRAM_MODEL_DIR)/$*.v || { echo "tb: SRAM model $(SRAM_MODEL_DIR)/$*.v is missing"; exit 1; }
	@sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_MODEL_DIR)/$*.v > $@
	@grep -q 'parameter VERBOSE = 0' $@ || { echo "tb: could not turn VERBOSE off in $@"; rm -f $@; exit 1; }

tb-models: $(TB_MODELS)
	@for file in $(TB_CELLS) $(TB_DATA); do \
	  test -f $$file || { echo "tb: $$file is missing"; exit 1; }; \
	done

$(TB_BUILD)/files.f: $(TB_RTL) $(TB_FILES) $(TB_MODELS) tb/tb.mk | tb-models
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_DEFINES) --timescale 1ns/1ps $(TB_MODELS) $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $@

$(TB_BINARY): $(TB_BUILD)/files.f $(TB_RTL) $(TB_FILES) $(TB_CHECKS) $(TB_MODELS)
	@echo "tb: building the bench in Verilator, log in $(TB_BUILD)/build.log"
	@$(VERILATOR) --binary --timing -j $(TB_JOBS) --top-module $(TB_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS -O1 -Mdir $(TB_BUILD)/obj -f $(TB_BUILD)/files.f $(TB_CHECKS) > $(TB_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_BUILD)/build.log; exit 1; }

# One run: the verdict is the last line that the bench prints
define tb_verdict
  if grep -q 'BENCH FAIL\|%Error\|^ERROR at' $(1) || \
     [ "$$(grep -v '^- $(if $(SIM_FOURSTATE_NOTES),\|$(SIM_FOURSTATE_NOTES))' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
    echo "FAIL  $(2)"; grep -m 5 '^ERROR at\|%Error' $(1); false; \
  else echo "pass  $(2)"; fi
endef

sim: $(TB_BINARY)
	@failed=0; start=$$(date +%s%N); \
	for run in $(TB_RUNS); do \
	  ./$(TB_BINARY) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	  ( $(call tb_verdict,$(TB_BUILD)/$$run.log,$$run) ) || failed=$$((failed + 1)); \
	done; \
	echo "tb: $$(( ($$(date +%s%N) - start) / 1000000 )) ms for $(words $(TB_RUNS)) runs, $$failed failed"; \
	grep -h '^FIGURE' $(TB_BUILD)/workload.log || true; \
	test $$failed -eq 0

sim-one: $(TB_BINARY)
	@test -n "$(RUN)" || { echo "tb: give RUN=name, one of: $(TB_RUNS)"; exit 1; }
	@./$(TB_BINARY) +test=$(RUN) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$(RUN).log 2>&1; \
	$(call tb_verdict,$(TB_BUILD)/$(RUN).log,$(RUN))

sim-4state: $(TB_BUILD)/files.f
	@test -n "$(SIM_FOURSTATE)" || { echo "tb: SIM_FOURSTATE is not set (tools/tools.mk sets it)"; exit 1; }
	@test -n "$(RUN)" || { echo "tb: give RUN=name, one of: $(TB_RUNS)"; exit 1; }
	@$(SIM_FOURSTATE) -f $(TB_BUILD)/files.f --top $(TB_TOP) --seed 1 \
	  +test=$(RUN) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$(RUN).4state.log 2>&1; \
	$(call tb_verdict,$(TB_BUILD)/$(RUN).4state.log,$(RUN) in four states)
