# Kayagum-SAR global placement
source [file join [file dirname [info script]] setup.tcl]
load_stage scan
read_constraints
free_scan_enable

global_placement -timing_driven -density $place_density

save_stage global
