# Kayagum-SAR release 2.1: detailed route of the tie nets and of every net
# that a spare cell's pins block
source $::env(FLOW_DIR)/setup.tcl
source [file join [file dirname [info script]] .. eco eco_lib.tcl]
load_stage spares all
set ::clock_tree_built 1
read_constraints

lassign [split $signal_layers -] bottom_layer top_layer
proc route_spares {} {
  detailed_route -output_drc $::build/reports/spares_route_drc.rpt \
    -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
}
route_spares

# Tie nets are a few microns long, so an antenna fault points at a net
# that the router moved, which needs a look rather than a diode
set antennas [check_antennas -report_file $build/reports/antenna_spares_route.rpt]
puts "Spares route: router's DRC [count_drc $build/reports/spares_route_drc.rpt], antenna faults $antennas"
if {$antennas > 0} {
  error "antenna faults after the spares' route"
}
global_connect
check_supplies

# Spare cells need no timing repair, so the flow's final stage, which
# reads the ECO stage's database, starts from this one
save_stage eco
