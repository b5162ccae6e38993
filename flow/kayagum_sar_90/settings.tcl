# Kayagum-SAR 90 MHz grade: settings that differ from the base grade's
# Plain "set name value" lines only: scripts/check_floorplan.py reads this file too.

# Clock trees
# Share of a tree cell's capacitance limit that it may drive. clkinv_16
# reaches the split limit of 0.4 ns at ss at about 0.38 pF, a quarter of
# its 1.45 pF.
set clock_max_cap_derate 0.26
