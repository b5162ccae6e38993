# Spare-cell groups of release 2.1 and the spares that a later fix uses:
# the check on a layout, its table, and the bad cases

SPARE_DEF ?= $(SPARE_FLOW)/final.def
SPARE_DISTANCE ?= 175
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_WORK := $(SPARE_BUILD)/checks-work

# SPARE_USED names the list of used spares' pins and nets (instance, pin,
# net) of a layout after a metal-only change; empty on release 2.1
SPARE_USED ?=

SPARE_CHECK = python3 spares/check_spares.py --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) \
  --distance $(SPARE_DISTANCE) --share-min 1.0 --share-max 3.0 $(if $(2),--used $(2))

.PHONY: spare-check spare-table test-spare-check-bad test-spare-check-used-bad

# The layout is never rebuilt from here, so a missing DEF is a failure
spare-check:
	@test -f $(SPARE_DEF) || { echo "spare-check: no $(SPARE_DEF)"; exit 1; }
	@$(call SPARE_CHECK,$(SPARE_DEF),$(SPARE_USED))

spare-table:
	@test -f $(SPARE_DEF) || { echo "spare-table: no $(SPARE_DEF)"; exit 1; }
	@python3 spares/spare_table.py --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --out $(SPARE_TABLE) \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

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
	@status=0; $(call SPARE_CHECK,$(SPARE_NO_TIE).def,$(SPARE_USED)) > $(SPARE_NO_TIE).log 2>&1 || status=$$?; \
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
	@status=0; $(call SPARE_CHECK,$(SPARE_OUTPUT).def,$(SPARE_USED)) > $(SPARE_OUTPUT).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "spare-check gave status $$status on a layout with $(SPARE_BAD_GROUP)_inv0 Y on a net"; \
	  cat $(SPARE_OUTPUT).log; exit 1; fi
	@grep -E '^FAIL outputs: ' $(SPARE_OUTPUT).log \
	  && grep -E '^  $(SPARE_BAD_GROUP)_inv0 Y: on net ' $(SPARE_OUTPUT).log \
	  || { echo "spare-check did not flag the output of $(SPARE_BAD_GROUP)_inv0"; cat $(SPARE_OUTPUT).log; exit 1; }
	@rm -f $(SPARE_NO_TIE).def $(SPARE_OUTPUT).def
	@echo "spare-check: both bad layouts failed as expected"

# Moves pins between nets in a copy of a DEF: $(call SPARE_MOVE_PINS,MOVES,IN,OUT)
# with MOVES as "instance pin net" triples joined by ";". A pin leaves
# whatever net it was on, and a net that is not there yet is added. The
# first pass over the DEF only collects the net names.
SPARE_MOVE_PINS = awk -v moves="$(1)" ' \
  function cut(text,   at, count) { \
    while ((at = index($$0, text " ")) > 0 || (at = index($$0, text)) > 0) { \
      $$0 = substr($$0, 1, at - 1) substr($$0, at + length(text) + 1); count++ } \
    return count } \
  BEGIN { total = split(moves, list, ";"); \
    for (i = 1; i <= total; i++) { \
      if (split(list[i], field, " ") != 3) { print "bad move: " list[i] > "/dev/stderr"; failed = 1; exit 1 } \
      pin[i] = "( " field[1] " " field[2] " )"; gain[field[3]] = gain[field[3]] " " pin[i] } } \
  FNR == NR { if (/^NETS [0-9]+ ;/) nets = 1; else if (/^END NETS/) nets = 0; \
    else if (nets && $$1 == "-") known[$$2] = 1; next } \
  FNR == 1 { for (name in gain) fresh += !(name in known) } \
  /^NETS [0-9]+ ;/ { $$2 += fresh; inside = 1; print; next } \
  inside && /^END NETS/ { \
    for (name in gain) if (!(name in known)) { print "    - " name gain[name] " + USE SIGNAL ;"; done[name] = 1 } \
    inside = 0 } \
  inside { for (i = 1; i <= total; i++) cut(pin[i]); \
    if ($$1 == "-" && ($$2 in gain)) { \
      at = index($$0, "- " $$2) + length($$2) + 2; \
      $$0 = substr($$0, 1, at - 1) gain[$$2] substr($$0, at); done[$$2] = 1 } } \
  { print } \
  END { if (failed) exit 1; for (name in gain) if (!(name in done)) { print "no net " name > "/dev/stderr"; exit 1 } }' \
  $(2) $(2) > $(3)

# A used spare must have every pin on its listed net. The list must fail
# on the layout before the change, where the spares are still tied, and
# pass on the layout after it. A copy of the latter with the first listed
# spare input put back on its group's tie net must fail, naming that pin.
# By default the list and the changed layout are made here from release
# 2.1: spare_g022_inv0 takes its A from the decode net and drives _29571_
# B1, which leaves its own net. For a real change, set SPARE_USED_BEFORE,
# SPARE_USED_DEF and SPARE_USED_LIST to its layouts and list.
SPARE_USED_WORK ?= $(SPARE_WORK)/used
SPARE_USED_BEFORE ?= $(SPARE_FLOW)/final.def
SPARE_USED_DEF ?= $(SPARE_USED_WORK)/changed.def
SPARE_USED_LIST ?= $(SPARE_USED_WORK)/used.tsv
SPARE_USED_PINS := spare_g022_inv0 A net38569;spare_g022_inv0 Y check_used_y
SPARE_USED_LOAD := _29571_ B1 check_used_y

# The list and the changed layout of release 2.1 are made again on every
# run, and only when SPARE_USED_LIST and SPARE_USED_DEF keep their defaults
SPARE_USED_MADE_LIST = $(filter $(SPARE_USED_WORK)/used.tsv,$(SPARE_USED_LIST))
SPARE_USED_MADE_DEF = $(filter $(SPARE_USED_WORK)/changed.def,$(SPARE_USED_DEF))

test-spare-check-used-bad:
	@test -f $(SPARE_USED_BEFORE) || { echo "test-spare-check-used-bad: no $(SPARE_USED_BEFORE)"; exit 1; }
	@mkdir -p $(SPARE_USED_WORK)
	$(if $(SPARE_USED_MADE_LIST),@{ printf 'instance\tpin\tnet\n'; \
	  echo '$(SPARE_USED_PINS)' | tr ';' '\n' | tr ' ' '\t'; } > $(SPARE_USED_LIST))
	$(if $(SPARE_USED_MADE_DEF),@$(call SPARE_MOVE_PINS,$(SPARE_USED_PINS);$(SPARE_USED_LOAD),$(SPARE_USED_BEFORE),$(SPARE_USED_DEF)) \
	  || { rm -f $(SPARE_USED_DEF); echo "test-spare-check-used-bad: cannot make $(SPARE_USED_DEF)"; exit 1; })
	@for file in $(SPARE_USED_DEF) $(SPARE_USED_LIST); do \
	  test -f $$file || { echo "test-spare-check-used-bad: no $$file"; exit 1; }; done
	@set -- $$(awk -F'\t' 'NR > 1 && $$2 !~ /^(X|Y|Q|HI|LO)$$/ { print $$1, $$2, $$3; exit }' $(SPARE_USED_LIST)); \
	test $$# -eq 3 || { echo "test-spare-check-used-bad: no spare input in $(SPARE_USED_LIST)"; exit 1; }; \
	spare=$$1; pin=$$2; net=$$3; group=$${spare%_*}; \
	case $${spare##*_} in nand*|mux*|aoi*|xor*) tie=$${group}_hi ;; *) tie=$${group}_lo ;; esac; \
	status=0; $(call SPARE_CHECK,$(SPARE_USED_BEFORE),$(SPARE_USED_LIST)) > $(SPARE_USED_WORK)/before.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^  $$spare $$pin: on net $$tie, listed $$net$$" $(SPARE_USED_WORK)/before.log; then \
	  cat $(SPARE_USED_WORK)/before.log; \
	  echo "test-spare-check-used-bad: status $$status before the change, or $$spare $$pin not flagged"; exit 1; fi; \
	grep -E "^FAIL used: |^  $$spare " $(SPARE_USED_WORK)/before.log; \
	$(call SPARE_CHECK,$(SPARE_USED_DEF),$(SPARE_USED_LIST)) > $(SPARE_USED_WORK)/after.log 2>&1 \
	  || { cat $(SPARE_USED_WORK)/after.log; echo "test-spare-check-used-bad: the changed layout failed"; exit 1; }; \
	grep -E "^PASS used: |^free spares: |^used spares: " $(SPARE_USED_WORK)/after.log; \
	$(call SPARE_MOVE_PINS,$$spare $$pin $$tie,$(SPARE_USED_DEF),$(SPARE_USED_WORK)/tied.def) \
	  || { echo "test-spare-check-used-bad: cannot put $$spare $$pin on $$tie"; exit 1; }; \
	status=0; $(call SPARE_CHECK,$(SPARE_USED_WORK)/tied.def,$(SPARE_USED_LIST)) > $(SPARE_USED_WORK)/tied.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^  $$spare $$pin: on net $$tie, listed $$net$$" $(SPARE_USED_WORK)/tied.log; then \
	  cat $(SPARE_USED_WORK)/tied.log; \
	  echo "test-spare-check-used-bad: status $$status with $$spare $$pin back on $$tie, or the pin not flagged"; exit 1; fi; \
	grep -E "^FAIL used: |^  $$spare " $(SPARE_USED_WORK)/tied.log; \
	rm -f $(SPARE_USED_WORK)/tied.def; \
	echo "spare-check: the used list failed before the change and on the tied copy, and passed after the change"
