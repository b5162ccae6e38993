# Kayagum-SAR 90 MHz grade: settings that differ from the base grade's
# Plain "set name value" lines only: scripts/check_floorplan.py reads this file too.

# Clock trees
# Share of a tree cell's capacitance limit that it may drive. clkinv_16
# reaches the split limit of 0.4 ns at ss at about 0.38 pF, a quarter of
# its 1.45 pF.
set clock_max_cap_derate 0.26

# Timing repair
# The flow's timer reads setup at ss about 0.23 ns worse than sign-off on
# this layout, and the grade's tree left sign-off at +0.362 ns with the
# base margin of 0.1 ns, under the +0.376 ns that the earlier tree gave
set setup_margin_ns 0.25
