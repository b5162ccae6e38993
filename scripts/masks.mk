# Mask layers of two GDS files of the design, compared layer by layer
# against the lowest level that a change may touch

MASK_BEFORE ?=
MASK_AFTER ?=
MASK_LOWEST ?= mcon
MASK_OUT ?=
MASK_THREADS ?= 3
MASK_WORK ?= $(BUILD)/checks-masks
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LAYERS = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

MASK_COMPARE = $(MASK_PYTHON) scripts/compare_masks.py compare --layer-props $(MASK_LAYERS) \
  --threads $(MASK_THREADS) --before $(1) --after $(2) --lowest $(3) --out $(4)

.PHONY: mask-list test-mask-list-bad

# The table is written even when a layer below the lowest changed, so that
# the failure can be read; the target fails all the same
mask-list:
	@for variable in MASK_BEFORE=$(MASK_BEFORE) MASK_AFTER=$(MASK_AFTER) MASK_OUT=$(MASK_OUT); do \
	  test -n "$${variable#*=}" || { echo "mask-list: $${variable%%=*} is not set"; exit 1; }; done
	@$(call MASK_COMPARE,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_LOWEST),$(MASK_OUT))

# One li1 shape of a cell placed once, moved by 300 nm, must fail on li1
# alone, and a layout compared with itself must pass with no layer changed
MASK_BAD_BASE ?= $(SPARE_FLOW)/final.gds
MASK_BAD_LAYER = li1.drawing
MASK_BAD_GDS = $(MASK_WORK)/moved_li1.gds

test-mask-list-bad:
	@test -f $(MASK_BAD_BASE) || { echo "test-mask-list-bad: no $(MASK_BAD_BASE)"; exit 1; }
	@mkdir -p $(MASK_WORK)
	@$(MASK_PYTHON) scripts/compare_masks.py shift --layer-props $(MASK_LAYERS) --layer $(MASK_BAD_LAYER) --by 0.3 \
	  $(MASK_BAD_BASE) $(MASK_BAD_GDS)
	@status=0; $(call MASK_COMPARE,$(MASK_BAD_BASE),$(MASK_BAD_GDS),mcon,$(MASK_WORK)/moved_li1.rpt) \
	  > $(MASK_WORK)/moved_li1.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  cat $(MASK_WORK)/moved_li1.log; echo "test-mask-list-bad: status $$status with a moved li1 shape"; exit 1; fi
	@test "$$(grep -c '^FAIL ' $(MASK_WORK)/moved_li1.log)" -eq 1 \
	  && grep '^FAIL $(MASK_BAD_LAYER) (67/20, level base) changed below mcon: ' $(MASK_WORK)/moved_li1.log \
	  || { cat $(MASK_WORK)/moved_li1.log; echo "test-mask-list-bad: the moved shape was not flagged on li1 alone"; exit 1; }
	@tail -2 $(MASK_WORK)/moved_li1.log
	@$(call MASK_COMPARE,$(MASK_BAD_BASE),$(MASK_BAD_BASE),mcon,$(MASK_WORK)/same.rpt) > $(MASK_WORK)/same.log 2>&1 \
	  || { cat $(MASK_WORK)/same.log; echo "test-mask-list-bad: a layout compared with itself failed"; exit 1; }
	@grep -q '^[0-9]* layers compared, 0 changed, 0 changed below mcon' $(MASK_WORK)/same.log \
	  || { cat $(MASK_WORK)/same.log; echo "test-mask-list-bad: a layout compared with itself has changed layers"; exit 1; }
	@tail -2 $(MASK_WORK)/same.log
	@rm -f $(MASK_BAD_GDS)
	@echo "mask-list: the moved li1 shape failed and the unchanged layout passed, as expected"
