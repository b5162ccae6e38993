# Spare-cell groups of release 2.1: the check on the layout, its table, and
# the bad cases

SPARE_DEF ?= $(SPARE_FLOW)/final.def
SPARE_DISTANCE ?= 175
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_WORK := $(SPARE_BUILD)/checks-work

SPARE_CHECK = python3 spares/check_spares.py --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) \
  --distance $(SPARE_DISTANCE) --share-min 1.0 --share-max 3.0

.PHONY: spare-check spare-table test-spare-check-bad

# The layout is never rebuilt from here, so a missing DEF is a failure
spare-check:
	@test -f $(SPARE_DEF) || { echo "spare-check: no $(SPARE_DEF)"; exit 1; }
	@$(call SPARE_CHECK,$(SPARE_DEF))

spare-table:
	@test -f $(SPARE_DEF) || { echo "spare-table: no $(SPARE_DEF)"; exit 1; }
	@python3 spares/spare_table.py --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --out $(SPARE_TABLE)

# Bad cases on copies of the layout, each of which must fail on its own
# fault. One group loses its tie cell and the tie's pins on its two nets,
# and another copy has a spare inverter's output on the first signal net.
SPARE_BAD_GROUP ?= spare_g001
SPARE_NO_TIE := $(SPARE_WORK)/no_tie
SPARE_OUTPUT := $(SPARE_WORK)/output_on_net

test-spare-check-bad:
	@test -f $(SPARE_DEF) || { echo "test-spare-check-bad: no $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(SPARE_WORK)
	@awk -v tie=$(SPARE_BAD_GROUP)_tie ' \
	  /^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } \
	  $$1 == "-" && $$2 == tie { cells++; next } \
	  index($$0, "( " tie " ") { pins += gsub("\\( " tie " (HI|LO) \\) ?", "") } \
	  { print } \
	  END { exit !(cells == 1 && pins == 2) }' $(SPARE_DEF) > $(SPARE_NO_TIE).def \
	  || { echo "test-spare-check-bad: no $(SPARE_BAD_GROUP)_tie with two tie pins in $(SPARE_DEF)"; exit 1; }
	@status=0; $(call SPARE_CHECK,$(SPARE_NO_TIE).def) > $(SPARE_NO_TIE).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "spare-check gave status $$status on a layout without $(SPARE_BAD_GROUP)_tie"; \
	  cat $(SPARE_NO_TIE).log; exit 1; fi
	@test $$(grep -cE '^  $(SPARE_BAD_GROUP)_(lo|hi): driver $(SPARE_BAD_GROUP)_tie (LO|HI) missing$$' \
	    $(SPARE_NO_TIE).log) -eq 2 \
	  || { echo "spare-check did not flag both tie nets of $(SPARE_BAD_GROUP)"; cat $(SPARE_NO_TIE).log; exit 1; }
	@grep -E '^FAIL ties: |^  $(SPARE_BAD_GROUP)_(lo|hi): ' $(SPARE_NO_TIE).log
	@awk -v pin="( $(SPARE_BAD_GROUP)_inv0 Y )" ' \
	  /^NETS [0-9]+ ;/ { nets = 1 } \
	  nets && !done && $$1 == "-" && $$2 !~ /^spare_/ && / \+ USE SIGNAL/ { \
	    sub(/^ *- [^ ]+/, "& " pin); done = 1 } \
	  { print } \
	  END { exit !done }' $(SPARE_DEF) > $(SPARE_OUTPUT).def \
	  || { echo "test-spare-check-bad: no signal net in $(SPARE_DEF)"; exit 1; }
	@status=0; $(call SPARE_CHECK,$(SPARE_OUTPUT).def) > $(SPARE_OUTPUT).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "spare-check gave status $$status on a layout with $(SPARE_BAD_GROUP)_inv0 Y on a net"; \
	  cat $(SPARE_OUTPUT).log; exit 1; fi
	@grep -E '^FAIL outputs: ' $(SPARE_OUTPUT).log \
	  && grep -E '^  $(SPARE_BAD_GROUP)_inv0 Y: on net ' $(SPARE_OUTPUT).log \
	  || { echo "spare-check did not flag the output of $(SPARE_BAD_GROUP)_inv0"; cat $(SPARE_OUTPUT).log; exit 1; }
	@rm -f $(SPARE_NO_TIE).def $(SPARE_OUTPUT).def
	@echo "spare-check: both bad layouts failed as expected"
