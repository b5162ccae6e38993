# Kayagum-SAR 90 MHz grade: the base grade's setup, then the grade's settings
set grade_dir [file normalize [file dirname [info script]]]
set base_flow_dir [file normalize [file join $grade_dir .. kayagum_sar]]
source [file join $base_flow_dir setup.tcl]
source [file join $grade_dir settings.tcl]
set ::grade_settings 1
