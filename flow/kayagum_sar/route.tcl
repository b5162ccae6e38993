# Kayagum-SAR detailed route
source [file join [file dirname [info script]] setup.tcl]
load_stage groute all
set ::clock_tree_built 1
read_constraints

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $build/reports/antenna.rpt
save_stage route
