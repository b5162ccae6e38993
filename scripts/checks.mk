# Netlist simulations: scan shift through every chain, reset from X, and
# pipelined AHB transfers

BUILD ?= build
PDK_ROOT ?= /opt/pdk
CHECKS_BUILD := $(BUILD)/checks

# The placed netlist and its chain list. The routed netlist replaces the
# placed one once the flow writes it.
CHECK_NETLIST ?= $(BUILD)/flow/placed.v
CHECK_CHAINS ?= $(BUILD)/flow/scan_chains.tsv
CHECK_FLOW_STAGE ?= $(BUILD)/flow/placed.def

# tools/tools.mk sets these
SIM_FOURSTATE ?=
SIM_FOURSTATE_TIMING ?=
RTL_FILES ?=

# Kit models: run-time copies of the SRAM models with VERBOSE off
CHECK_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CHECK_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_MODELS := $(CHECKS_BUILD)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(CHECKS_BUILD)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(CHECK_CELL_DIR)/primitives.v $(CHECK_CELL_DIR)/sky130_fd_sc_hd.v

$(CHECKS_BUILD)/models/%.v: $(CHECK_SRAM_DIR)/%.v
	@mkdir -p $(@D)
	@sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	@grep -q 'parameter VERBOSE = 0' $@ || { echo "checks: could not turn VERBOSE off in $@"; rm -f $@; exit 1; }

# The value that a read of ID must return on the level. Every level so far
# reads 4B530001.
CHECK_ID_VALUE ?= 4B530001

# The AHB test takes the clock periods and the AHB port budgets from a
# limits file, by default the 90 MHz grade's
AHB_LIMITS ?= signoff/kayagum_sar_90.limits.toml

SCAN_SHIFT := python3 scripts/scan_shift/run.py --chains $(CHECK_CHAINS) --simulator "$(SIM_FOURSTATE)"
RESET_XCHECK = python3 scripts/reset_xcheck/run.py --simulator "$(SIM_FOURSTATE)" --models $(CHECK_MODELS) \
  --id-value $(CHECK_ID_VALUE)
AHB_PIPELINE = python3 scripts/ahb_pipeline/run.py --simulator "$(SIM_FOURSTATE)" --models $(CHECK_MODELS) \
  --id-value $(CHECK_ID_VALUE) --limits $(AHB_LIMITS)

.PHONY: scan-shift reset-xcheck ahb-pipeline-netlist ahb-pipeline-timing test-ahb-pipeline-timing-bad test-scan-shift-bad \
  test-reset-xcheck-bad

# Scan shift
scan-shift: $(CHECK_FLOW_STAGE) $(CHECK_MODELS)
	@$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift $(SCAN_SHIFT_ARGS) $(CHECK_MODELS)

# Reset from X, on the netlist and on the RTL
reset-xcheck: $(CHECK_FLOW_STAGE) $(CHECK_MODELS) $(RTL_FILES)
	@test -n "$(strip $(RTL_FILES))" || { echo "reset-xcheck: RTL_FILES is empty"; exit 1; }
	@status=0; \
	$(RESET_XCHECK) --label netlist --out $(CHECKS_BUILD)/reset_xcheck/netlist --design $(CHECK_NETLIST) || status=1; \
	$(RESET_XCHECK) --label RTL --out $(CHECKS_BUILD)/reset_xcheck/rtl --design $(RTL_FILES) || status=1; \
	exit $$status

# Pipelined AHB transfers on the netlist. The bench expects the first
# transfer after hrst_n to wait one cycle, as it does from release 1.1 on,
# so only the 90 MHz grade's level runs it (grade90/grade90.mk).
ahb-pipeline-netlist: $(CHECK_FLOW_STAGE) $(CHECK_MODELS)
	@$(AHB_PIPELINE) --label netlist --out $(CHECKS_BUILD)/ahb_pipeline/netlist --design $(CHECK_NETLIST)

# The same on a level's final netlist with unit delays, and with the delays
# of the final layout at ss and ff. Each corner's SDF is written by a router
# run of its own from the final database, that corner's Liberty and its
# parasitics (max for ss, min for ff). A level is given by its build folder,
# and by its block folder, constraints, limits file (AHB_LIMITS) and ID
# value (CHECK_ID_VALUE) where they differ from the 90 MHz grade's.
AHB_LEVEL ?= $(BUILD)/grade90
AHB_FLOW_DIR ?= flow/kayagum_sar_90
AHB_SDC ?= $(AHB_LEVEL)/constraints/func.sdc
AHB_FLOW = $(AHB_LEVEL)/flow
AHB_TIMING_OUT ?= $(AHB_LEVEL)/checks/ahb_timing
AHB_LEVEL_LABEL ?= $(AHB_FLOW)/final.v

ahb-pipeline-timing: $(CHECK_MODELS)
	@for file in final.v final.odb final_max.spef final_min.spef; do \
	  test -f $(AHB_FLOW)/$$file || { echo "ahb-pipeline-timing: $(AHB_FLOW)/$$file is missing"; exit 1; }; \
	done
	@test -f $(AHB_SDC) || { echo "ahb-pipeline-timing: $(AHB_SDC) is missing"; exit 1; }
	@mkdir -p $(AHB_TIMING_OUT)
	@status=0; \
	$(AHB_PIPELINE) --label "$(AHB_LEVEL_LABEL), unit delays" --out $(AHB_TIMING_OUT)/unit \
	  --design $(AHB_FLOW)/final.v || status=1; \
	for corner in ss ff; do \
	  if [ $$corner = ss ]; then spef=final_max.spef; else spef=final_min.spef; fi; \
	  echo "ahb-pipeline-timing: SDF at $$corner, log in $(AHB_TIMING_OUT)/$$corner.sdf.log"; \
	  rm -f $(AHB_TIMING_OUT)/$$corner.sdf $(AHB_TIMING_OUT)/$$corner.sdf.hclk; \
	  if ! FLOW_DIR=$(abspath $(AHB_FLOW_DIR)) FLOW_BUILD=$(abspath $(AHB_FLOW)) PDK_ROOT=$(PDK_ROOT) \
	      FLOW_HOOKS=$(if $(FLOW_HOOKS),$(abspath $(FLOW_HOOKS))) SDF_CORNER=$$corner SDF_SDC=$(abspath $(AHB_SDC)) \
	      SDF_SPEF=$(abspath $(AHB_FLOW))/$$spef SDF_OUT=$(abspath $(AHB_TIMING_OUT))/$$corner.sdf \
	      $(PNR) scripts/write_sdf.tcl > $(AHB_TIMING_OUT)/$$corner.sdf.log 2>&1 \
	      || grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(AHB_TIMING_OUT)/$$corner.sdf.log; then \
	    tail -5 $(AHB_TIMING_OUT)/$$corner.sdf.log; \
	    echo "AHB PIPELINE FAIL: $(AHB_LEVEL_LABEL) at $$corner, no SDF"; status=1; continue; \
	  fi; \
	  $(AHB_PIPELINE) --label "$(AHB_LEVEL_LABEL) at $$corner" --out $(AHB_TIMING_OUT)/$$corner \
	    --design $(AHB_FLOW)/final.v --sdf $(AHB_TIMING_OUT)/$$corner.sdf --timing-options="$(SIM_FOURSTATE_TIMING)" \
	    --hclk-arrival $$(cat $(AHB_TIMING_OUT)/$$corner.sdf.hclk) || status=1; \
	done; \
	$(MAKE) --no-print-directory test-ahb-pipeline-timing-bad || status=1; \
	exit $$status

# The bad case: the ss run again with the budgets counted from the hclk pin
# instead of the clock's arrival at the registers, so that the inputs go
# unknown before the registers have taken them. It must fail on its timing
# checks, which shows that the delays and checks act.
test-ahb-pipeline-timing-bad: $(CHECK_MODELS)
	@test -f $(AHB_TIMING_OUT)/ss.sdf || { echo "test-ahb-pipeline-timing-bad: no SDF at ss, run ahb-pipeline-timing"; exit 1; }
	@if $(AHB_PIPELINE) --label "$(AHB_LEVEL_LABEL) at ss, budgets from the hclk pin" --out $(AHB_TIMING_OUT)/ss_bad \
	    --design $(AHB_FLOW)/final.v --sdf $(AHB_TIMING_OUT)/ss.sdf --timing-options="$(SIM_FOURSTATE_TIMING)" \
	    --hclk-arrival 0 > $(AHB_TIMING_OUT)/ss_bad.log 2>&1; then \
	  echo "ahb-pipeline passed at ss with the budgets counted from the hclk pin"; exit 1; fi
	@grep -E '^ahb-pipeline .*: [1-9][0-9]* timing-check violations' $(AHB_TIMING_OUT)/ss_bad.log \
	  || { echo "ahb-pipeline failed at ss without timing-check violations"; tail -5 $(AHB_TIMING_OUT)/ss_bad.log; exit 1; }
	@echo "ahb-pipeline: the ss run with the budgets from the hclk pin failed on its timing checks as expected"

# Bad cases, each of which must fail on the chain or output that was broken.
# Chain 12 loses a flop and comes out one cycle short, and chain 11 has a
# link cut. In the reset case the slot counter is left out of reset, which
# keeps tx_start unknown.
SCAN_BAD := $(CHECKS_BUILD)/scan_shift_bad

test-scan-shift-bad: $(CHECK_FLOW_STAGE) $(CHECK_MODELS)
	@for case in 12:skip 11:cut; do \
	  chain=$${case%%:*}; fault=$${case##*:}; \
	  python3 scripts/scan_shift/cut_link.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --chain $$chain --fault $$fault --out $(SCAN_BAD)/$$fault/netlist.v || exit 1; \
	  if $(SCAN_SHIFT) --netlist $(SCAN_BAD)/$$fault/netlist.v --out $(SCAN_BAD)/$$fault \
	      $(CHECK_MODELS) > $(SCAN_BAD)/$$fault.log 2>&1; then \
	    echo "scan-shift passed a netlist with chain $$chain broken ($$fault)"; exit 1; fi; \
	  grep -qx "SCAN SHIFT FAIL: chains $$chain" $(SCAN_BAD)/$$fault.log \
	    || { echo "scan-shift did not single out chain $$chain ($$fault)"; cat $(SCAN_BAD)/$$fault.log; exit 1; }; \
	  grep -E "^ +$$chain +[0-9]+ " $(SCAN_BAD)/$$fault.log; \
	done
	@if $(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(SCAN_BAD)/no_spares --spares spare_g \
	    $(CHECK_MODELS) > $(SCAN_BAD)/no_spares.log 2>&1; then \
	  echo "scan-shift passed a netlist without the spare flops that it was told of"; exit 1; fi
	@grep -q "^scan-shift: no spare flops named spare_g\*" $(SCAN_BAD)/no_spares.log \
	  || { echo "scan-shift missed the absent spare flops"; cat $(SCAN_BAD)/no_spares.log; exit 1; }
	@echo "scan-shift: both bad netlists and the netlist without spares failed as expected"

XCHECK_BAD := $(CHECKS_BUILD)/reset_xcheck_bad

test-reset-xcheck-bad: $(CHECK_FLOW_STAGE) $(CHECK_MODELS)
	@python3 scripts/reset_xcheck/tie_reset.py --netlist $(CHECK_NETLIST) \
	  --register 'u_ring_rx_buffer.word_index[0]' --out $(XCHECK_BAD)/netlist.v
	@if $(RESET_XCHECK) --label "bad netlist" --out $(XCHECK_BAD) --design $(XCHECK_BAD)/netlist.v \
	    > $(XCHECK_BAD).log 2>&1; then \
	  echo "reset-xcheck passed a netlist with a flop left out of reset"; exit 1; fi
	@grep -E '^tx_start .* FAIL' $(XCHECK_BAD).log \
	  || { echo "reset-xcheck did not flag tx_start"; cat $(XCHECK_BAD).log; exit 1; }
	@echo "reset-xcheck: the bad netlist failed as expected"

# Bad cases of the AHB test's cases, each on a copy of the 90 MHz grade's
# RTL with the slave broken where one case looks: BUSY taken as a transfer,
# writes that need a whole word, the address phase taken while ahb_hready
# is low, ring_clk registers answered during ring_rst_n, and the upper half
# of the write data read back through SWEEP_INTERVAL's forwarding. Each
# copy must fail, with its first mismatch in its own case. These rules sit
# here and not with the grade's, because the grade's copy is redone when
# its make fragment changes.
AHB_CASES_BAD = $(GRADE_BUILD)/checks/ahb_cases_bad
AHB_MUTANTS := busy size hready ring fields

AHB_MUTANT_SED_busy := -e '/assign take = /s/ahb_htrans\[1\]/(|ahb_htrans)/'
AHB_MUTANT_LINES_busy := 1
AHB_MUTANT_CASE_busy := SEQ and BUSY in bursts

AHB_MUTANT_SED_size := -e '/<= take && ahb_hwrite && word_addr == /s/ADDR_\([A-Z_]*\);/ADDR_\1 \&\& ahb_hsize[1];/'
AHB_MUTANT_LINES_size := 5
AHB_MUTANT_CASE_size := byte and halfword transfers

AHB_MUTANT_SED_hready := -e '/assign take = /s/ & ahb_hready;/;/'
AHB_MUTANT_LINES_hready := 1
AHB_MUTANT_CASE_hready := ahb_hready low from another slave

AHB_MUTANT_SED_ring := -e '/assign error_request = /s/ || (hit_ring && !ring_rst_n)//'
AHB_MUTANT_LINES_ring := 1
AHB_MUTANT_CASE_ring := ring_clk registers during ring_rst_n

AHB_MUTANT_SED_fields := -e '/ADDR_SWEEP_INTERVAL: read_value = /s/= {/= write_sweep_interval ? ahb_hwdata : {/'
AHB_MUTANT_LINES_fields := 1
AHB_MUTANT_CASE_fields := bits outside the fields

.PHONY: test-ahb-cases-bad $(addprefix test-ahb-bad-,$(AHB_MUTANTS))

# Every copy runs, and the target fails at the end if one survived
test-ahb-cases-bad:
	@status=0; \
	for mutant in $(AHB_MUTANTS); do \
	  $(MAKE) --no-print-directory test-ahb-bad-$$mutant || status=1; \
	done; \
	exit $$status

# $(call ahb_mutant,NAME)
define ahb_mutant
test-ahb-bad-$(1): grade-copy $$(CHECK_MODELS)
	@rm -rf $$(AHB_CASES_BAD)/$(1)
	@mkdir -p $$(AHB_CASES_BAD)/$(1)
	@cp -r $$(GRADE_BUILD)/rtl $$(AHB_CASES_BAD)/$(1)/
	@sed -i $$(AHB_MUTANT_SED_$(1)) $$(AHB_CASES_BAD)/$(1)/rtl/ahb_regs.sv
	@changed=$$$$(diff $$(GRADE_BUILD)/rtl/ahb_regs.sv $$(AHB_CASES_BAD)/$(1)/rtl/ahb_regs.sv | grep -c '^>'); \
	if [ "$$$$changed" -ne $$(AHB_MUTANT_LINES_$(1)) ]; then \
	  echo "test-ahb-bad-$(1): the copy has $$$$changed lines changed, not $$(AHB_MUTANT_LINES_$(1))"; exit 1; fi
	@if $$(AHB_PIPELINE) --label "grade RTL, mutant $(1)" --out $$(AHB_CASES_BAD)/$(1)/sim \
	    --design $$(patsubst $$(GRADE_BUILD)/%,$$(AHB_CASES_BAD)/$(1)/%,$$(GRADE_RTL_FILES)) \
	    > $$(AHB_CASES_BAD)/$(1).log 2>&1; then \
	  echo "ahb-pipeline passed the RTL with mutant $(1)"; exit 1; fi
	@grep -E '^AHB PIPELINE FAIL: .*, $$(AHB_MUTANT_CASE_$(1)), ' $$(AHB_CASES_BAD)/$(1).log \
	  || { echo "ahb-pipeline did not fail first in case $$(AHB_MUTANT_CASE_$(1)) with mutant $(1)"; \
	       cat $$(AHB_CASES_BAD)/$(1).log; exit 1; }
	@grep -E '^AHB pipeline group .*, [1-9][0-9]* mismatches$$$$' $$(AHB_CASES_BAD)/$(1).log
	@echo "ahb-pipeline: mutant $(1) failed in its own case as expected"
endef
$(foreach mutant,$(AHB_MUTANTS),$(eval $(call ahb_mutant,$(mutant))))

# The test on the releases since 1.1, on their final netlists with unit
# delays and with SDF delays at ss and ff: release 1.1 at the base grade's
# clocks, releases 2.0 to 2.2 at the 90 MHz grade's, release 2.2 with its
# own ID value
.PHONY: ahb-pipeline-releases
ahb-pipeline-releases:
	@status=0; \
	$(MAKE) --no-print-directory ahb-pipeline-timing AHB_LEVEL=$(ECO_BUILD) AHB_FLOW_DIR=$(BASE_FLOW_DIR) \
	  AHB_SDC=$(ECO_FUNC_SDC) AHB_LIMITS=signoff/kayagum_sar_eco1.limits.toml AHB_LEVEL_LABEL="release 1.1" || status=1; \
	$(MAKE) --no-print-directory ahb-pipeline-timing AHB_LEVEL=$(GRADE_BUILD) AHB_FLOW_DIR=$(GRADE_FLOW_DIR) \
	  AHB_SDC=$(GRADE_FUNC_SDC) AHB_LIMITS=signoff/kayagum_sar_90.limits.toml AHB_LEVEL_LABEL="release 2.0" || status=1; \
	$(MAKE) --no-print-directory ahb-pipeline-timing AHB_LEVEL=$(SPARE_BUILD) AHB_FLOW_DIR=$(GRADE_FLOW_DIR) \
	  AHB_SDC=$(GRADE_FUNC_SDC) AHB_LIMITS=signoff/kayagum_sar_90_eco1.limits.toml AHB_LEVEL_LABEL="release 2.1" || status=1; \
	$(MAKE) --no-print-directory ahb-pipeline-timing AHB_LEVEL=$(ECO2_BUILD) AHB_FLOW_DIR=$(GRADE_FLOW_DIR) \
	  AHB_SDC=$(ECO2_FUNC_SDC) AHB_LIMITS=signoff/kayagum_sar_90_eco2.limits.toml CHECK_ID_VALUE=$(ECO2_ID_VALUE) \
	  AHB_LEVEL_LABEL="release 2.2" || status=1; \
	exit $$status
