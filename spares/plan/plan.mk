# Figures of the plan's spare-cell section, from the built layouts

SPARE_PLAN = $(SPARE_BUILD)/plan
PYTHON ?= python3
STA ?= sta -no_init -exit

# New wires (um) of the ID change through spare_g022, as id_fix.py prints
# them. They are set by hand, so they must follow id_fix.out whenever the
# groups change.
SPARE_ID_WIRES = WIRE_OLD0=82 WIRE_MIDDLE0=22 WIRE_NEW0=97 WIRE_OLD1=77 WIRE_MIDDLE1=7 WIRE_NEW1=68

# Spacing trial: nand2_2 with B tied high
SPARE_TRIAL = TRIAL_SPARE=nand2_2 TRIAL_INPUT=A TRIAL_OUTPUT=Y TRIAL_TIED=B TRIAL_DISTANCES="0 75 150 175 200 300" \
  TRIAL_ENDS=$(SPARE_PLAN)/trial_ends.txt TRIAL_OUT=$(SPARE_PLAN)/trial_nand2.tsv

# One step, its output kept in the plan folder: $(call plan_step,OUTPUT,COMMAND)
define plan_step
	@echo "spare plan: $(1)"
	@$(2) > $(SPARE_PLAN)/$(1) 2>&1 || { tail -20 $(SPARE_PLAN)/$(1); echo "spare plan: $(1) failed"; exit 1; }
endef

.PHONY: spare-plan-figures
spare-plan-figures:
	@mkdir -p $(SPARE_PLAN)

# Group contents
	$(call plan_step,area.out,$(PYTHON) spares/plan/area.py)

# ID change and release 1.1's patch
	$(call plan_step,id_decode.out,$(PYTHON) spares/plan/id_decode.py)
	$(call plan_step,eco1_spares.out,$(PYTHON) spares/plan/eco1_spares.py --reach 175)
	$(call plan_step,id_fix.out,$(PYTHON) spares/plan/id_fix.py)
	$(call plan_step,id_sta.out,$(STA) spares/plan/id_sta.tcl)
	$(call plan_step,id_trial.out,$(SPARE_ID_WIRES) $(STA) spares/plan/id_trial.tcl)

# Distance
	$(call plan_step,wire_rc.out,$(PYTHON) spares/plan/wire_rc.py)
	$(call plan_step,wire_cost.out,$(PYTHON) spares/plan/wire_cost.py)
	$(call plan_step,ring_slacks.out,$(PYTHON) spares/plan/ring_slacks.py)
	$(call plan_step,ring_endpoints.out,$(PYTHON) spares/plan/ring_endpoints.py \
	  --per-pin --slacks $(SPARE_PLAN)/ring_d_slacks.tsv --ends $(SPARE_PLAN)/trial_ends.txt)
	$(call plan_step,trial_spacing.log,$(SPARE_TRIAL) $(STA) spares/plan/trial_spacing.tcl)
	$(call plan_step,trial_summary.out,$(PYTHON) spares/plan/trial_summary.py $(SPARE_PLAN)/trial_nand2.tsv)

# Area, with the 150 um groups for comparison
	$(call plan_step,place_150.log,$(PYTHON) spares/place_spares.py --def $(SPARE_START_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --reach 135 --distance 150 --out $(SPARE_PLAN)/groups_150.tsv)
	$(call plan_step,area_150.out,$(PYTHON) spares/plan/area.py --groups $(SPARE_PLAN)/groups_150.tsv)

# Ties and states
	$(call plan_step,tie_nets.out,$(PYTHON) spares/plan/tie_nets.py)
	$(call plan_step,flop_clock.out,$(PYTHON) spares/plan/flop_clock.py)
	$(call plan_step,leaf_delay.out,$(PYTHON) spares/plan/leaf_delay.py)

# Places
	$(call plan_step,kept_cells.out,$(PYTHON) spares/plan/kept_cells.py)
	@echo "spare plan: outputs in $(SPARE_PLAN)"
