# Kayagum-SAR release 2.2: the ID change in metal on release 2.1's routed layout
source $::env(FLOW_DIR)/setup.tcl
source [file join [file dirname [info script]] .. eco eco_lib.tcl]

foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(ECO2_START_DB)
run_hook load
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set start_cells [cell_places]
set pins_before [net_pins]
# The change's global route stays on met1 to met3, to keep met4 and its
# vias as release 2.1 drew them where the detailed route allows
set_routing_layers -signal met1-met3
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Pin edits of the change list
set channel [open $::env(ECO2_CHANGE)]
gets $channel
set edits 0
set ::released_nets {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name pin net_name
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "ECO2: new net $net_name"
  }
  reconnect [find_inst $name] $pin $net
  incr edits
}
close $channel
puts "ECO2: $edits pin edits, released from [lsort -unique $::released_nets]"

# No cell is added, removed, moved or changed
if {[cell_places] ne $start_cells} {
  error "the cells or their places changed"
}

# A net that lost a pin loses its wires, since they still land on that
# pin. A net that only gained pins keeps them, and the router adds the
# branches, so that its wires on met4 stay as drawn.
set touched 0
dict for {name items} [net_pins] {
  if {[dict exists $pins_before $name]} {
    set before [dict get $pins_before $name]
    if {$before eq $items} {
      continue
    }
    set lost [expr {[llength [lmap item $before {expr {$item in $items ? [continue] : $item}}]] > 0}]
  } else {
    set lost 1
  }
  set net [$block findNet $name]
  if {$lost && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO2: route [expr {$lost ? {all of} : {branches of}}] $name"
  incr touched
}
puts "ECO2: $touched nets to route"
global_route -end_incremental -congestion_report_file $build/reports/eco2_congestion.rpt

# The detailed route takes the grade's layers again, since the router
# routes anew every net that has wire above its top layer. It may still
# leave the guides for met4 where met2 is full.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set antennas [check_antennas -report_file $build/reports/antenna_eco2.rpt]
puts "ECO2 route: antenna faults $antennas"
if {$antennas > 0} {
  error "antenna faults after the change's route"
}
global_connect
check_supplies

save_stage eco
