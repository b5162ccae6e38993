# Kayagum-SAR release 2.1: spare-cell groups on release 2.0's routed layout
source $::env(FLOW_DIR)/setup.tcl
source [file join [file dirname [info script]] .. eco eco_lib.tcl]

foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(SPARE_START_DB)
run_hook load
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# The groups go into one incremental global route
remove_fillers
set start_cells [cell_places]
set pins_before [net_pins]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells and tie nets of the plan's table
set channel [open $::env(SPARE_GROUPS)]
gets $channel
set count 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] group role name master x y orient x_um y_um ties
  if {[$block findNet ${group}_hi] eq "NULL"} {
    odb::dbNet_create $block ${group}_hi
    odb::dbNet_create $block ${group}_lo
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$role eq "tie"} {
    [$inst findITerm HI] connect [$block findNet ${group}_hi]
    [$inst findITerm LO] connect [$block findNet ${group}_lo]
  }
  foreach tie [split $ties ,] {
    if {$tie eq "-"} {
      continue
    }
    lassign [split $tie :] pin level
    [$inst findITerm $pin] connect [$block findNet ${group}_$level]
  }
  incr count
}
close $channel
puts "Spares: $count cells placed"

# Every cell of release 2.0 keeps its place
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $start_cells $name]} {
      error "start cell $name moved: [dict get $start_cells $name] -> $place"
    }
  } elseif {![string match spare_g* $name]} {
    error "cell $name is new and not a spare"
  }
}

# Nets whose pins changed are the new tie nets alone
global_connect
set touched [unroute_changed $pins_before]
puts "Spares: $touched nets to route"
global_route -end_incremental -congestion_report_file $build/reports/spares_congestion.rpt
check_supplies

save_stage spares
