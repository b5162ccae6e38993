# Kayagum-SAR 90 MHz grade: settings that differ from the base grade's
# Plain "set name value" lines only: scripts/check_floorplan.py reads this file too.

# Clock trees
# Leaf nets whose registers all clock more than this ahead of their
# domain's mean latency get a delay buffer
set clock_early_limit_ns 0.2
