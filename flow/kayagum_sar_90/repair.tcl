# Kayagum-SAR 90 MHz grade: repair after the clock trees, as in the base grade
source [file join [file dirname [info script]] setup.tcl]
source [file join $base_flow_dir repair.tcl]
