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

SCAN_SHIFT := python3 scripts/scan_shift/run.py --chains $(CHECK_CHAINS) --simulator "$(SIM_FOURSTATE)"
RESET_XCHECK := python3 scripts/reset_xcheck/run.py --simulator "$(SIM_FOURSTATE)" --models $(CHECK_MODELS)
AHB_PIPELINE := python3 scripts/ahb_pipeline/run.py --simulator "$(SIM_FOURSTATE)" --models $(CHECK_MODELS)

.PHONY: scan-shift reset-xcheck ahb-pipeline-netlist test-scan-shift-bad test-reset-xcheck-bad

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
