# Kayagum-SAR 90 MHz grade: placement repair, checks and reports, as in the base grade
source [file join [file dirname [info script]] setup.tcl]
source [file join $base_flow_dir legalize.tcl]
