# Kayagum-SAR 90 MHz grade: fill and final views, as in the base grade
source [file join [file dirname [info script]] setup.tcl]
source [file join $base_flow_dir final.tcl]
