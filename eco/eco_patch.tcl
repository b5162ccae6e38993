# Kayagum-SAR functional ECO: the patch on the release layout
source $::env(FLOW_DIR)/setup.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(ECO_START_DB)
run_hook load
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set chains [read_chains $::env(ECO_START_CHAINS)]

# Edits go into one incremental global route
remove_fillers
set start_cells [cell_places]
set pins_before [net_pins]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

source $::env(ECO_PATCH)

# Registers that synthesis gave another type keep their place and name
set moved_allowed {}
foreach item $eco_retyped {
  lassign $item name master
  set inst [find_inst $name]
  set twin [scan_twin [[ord::get_db] findMaster $master]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    if {[$inst findITerm $pin] ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend moved_allowed $name
  puts "ECO: $name is now [$twin getName]"
}

# New flops as scan flops, and the copied cones
set new_insts {}
set new_flops {}
foreach item $eco_flops {
  lassign $item name master
  set master [[ord::get_db] findMaster $master]
  set twin [scan_twin $master]
  set inst [odb::dbInst_create $block [expr {$twin eq "" ? $master : $twin}] $name]
  lappend new_insts $inst
  # New clock gates take their test enable from the patch
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}
foreach item $eco_cells {
  lassign $item name master
  lappend new_insts [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach item $eco_connections {
  lassign $item name pin reference
  reconnect [find_inst $name] $pin [resolve_net $reference]
}
foreach item $eco_endpoints {
  lassign $item name pin reference
  reconnect [find_inst $name] $pin [resolve_net $reference]
}
puts "ECO: [llength $eco_flops] registers and [llength $eco_cells] cells added, [llength $eco_endpoints] endpoint pins reconnected"

# Dead logic
set removed [sweep_dead $::released_nets]
set ::released_nets {}
# Removed flops leave their chains first. Their own feedback keeps them
# alive, so they go before the sweep, which then takes their cones, and
# nothing may read their outputs after it.
set removed_outputs {}
foreach name $eco_removed_flops {
  set flop [find_inst $name]
  set chains [unsplice_flop $chains $flop]
  lappend removed [list [$flop getName] [[$flop getMaster] getName]]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend removed_outputs [$net getName]
    } else {
      lappend ::released_nets [$net getName]
    }
  }
  odb::dbInst_destroy $flop
}
set removed [concat $removed [sweep_dead $::released_nets]]
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[real_loads $net] > 0} {
    error "a removed flop's output $name still drives [real_loads $net] pins"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] cells removed"
foreach item $removed {
  puts "Removed: [join $item { }]"
}

# Placement beside the loads, then clock, scan enable and chain
place_new $new_insts
set scan_flops {}
foreach flop [scan_flops] {
  if {$flop ni $new_flops} {
    lappend scan_flops $flop
  }
}
foreach flop $new_flops {
  set name [$flop getName]
  set key [lindex [lsearch -exact -inline -index 0 $eco_flops $name] 2]
  if {$key ne ""} {
    # Only flops already on the tree can lend their leaf, so a new flop
    # never takes another new flop's open clock pin
    set clocked {}
    foreach other $eco_clock_groups($key) {
      set other [find_inst $other]
      if {$other ne "NULL" && [[$other findITerm CLK] getNet] ne "NULL"} {
        lappend clocked $other
      }
    }
    set leaf_flop [nearest $flop $clocked]
    reconnect $flop CLK [[$leaf_flop findITerm CLK] getNet]
  }
  set enable_flop [nearest $flop $scan_flops]
  reconnect $flop SCE [[$enable_flop findITerm SCE] getNet]
  lassign [splice_flop $chains $flop] chains chain domain neighbour
  puts "ECO: $name on clock net [[[$flop findITerm CLK] getNet] getName], scan enable\
    [[[$flop findITerm SCE] getNet] getName], chain $chain ($domain) beside $neighbour"
}
foreach item $eco_clock_moves {
  lassign $item name key
  set flop [find_inst $name]
  set leaf_flop [nearest $flop [lmap other $eco_clock_groups($key) {find_inst $other}]]
  reconnect $flop CLK [[$leaf_flop findITerm CLK] getNet]
  puts "ECO: $name moved to clock net [[[$flop findITerm CLK] getNet] getName]"
}

# Names of the new netlist, in the chain list too
foreach item $eco_renamed {
  lassign $item old new
  set inst [find_inst $old]
  set old [$inst getName]
  if {![$inst rename $new]} {
    error "cannot rename $old to $new"
  }
  dict for {chain data} $chains {
    set flops [dict get $data flops]
    set index [lsearch -exact $flops $old]
    if {$index >= 0} {
      dict set chains $chain flops [lreplace $flops $index $index [$inst getName]]
    }
  }
  if {[set index [lsearch -exact $moved_allowed $old]] >= 0} {
    set moved_allowed [lreplace $moved_allowed $index $index [$inst getName]]
  }
}
write_chain_list $chains $build/scan_chains.tsv

# Cells that a level resizes, as pairs of name and master in ECO_RESIZE.
# They are legalized with the new cells.
if {[info exists ::env(ECO_RESIZE)]} {
  foreach {name master} $::env(ECO_RESIZE) {
    set inst [find_inst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend moved_allowed [$inst getName]
    puts "ECO: $name resized to $master"
  }
}

# Only new and retyped cells are legalized. Unchanged cells are locked
# while the placer runs, and get their own status back after.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [$inst getName] ni $moved_allowed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$place ne [dict get $start_cells $name]} {
    if {$name ni $moved_allowed} {
      error "start cell $name moved: [dict get $start_cells $name] -> $place"
    }
    puts "Moved: $name [dict get $start_cells $name] -> $place"
    incr moved
  }
}
puts "ECO: $moved cells of the release moved"

# Wires of the nets whose pins changed or moved are routed anew
global_connect
set touched [unroute_changed $pins_before]
puts "ECO: $touched nets to route"
global_route -end_incremental -congestion_report_file $build/reports/eco_patch_congestion.rpt
check_supplies

save_stage eco_patch
