# Kayagum-SAR functional ECO: detailed route of the patched nets
source $::env(FLOW_DIR)/setup.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
load_stage eco_patch all
set ::clock_tree_built 1
read_constraints

lassign [split $signal_layers -] bottom_layer top_layer
proc route_patch {} {
  detailed_route -output_drc $::build/reports/eco_route_drc.rpt \
    -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
}
route_patch

# Rerouted nets can break the antenna rules again
for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  route_patch
}
puts "ECO route: router's DRC [count_drc $build/reports/eco_route_drc.rpt], antenna passes $pass"
check_antennas -report_file $build/reports/antenna_eco_route.rpt
global_connect
check_supplies

save_stage route
