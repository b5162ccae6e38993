# Kayagum-SAR ECO on the routed layout
source [file join [file dirname [info script]] setup.tcl]

# Both modes at every corner, one scene each
proc load_scenes {name} {
  dict for {corner library} $::corner_libs {
    read_liberty $::kit/sky130_fd_sc_hd/lib/$library.lib
  }
  foreach file $::sram_liberty_files {
    read_liberty $file
  }
  read_db $::build/$name.odb
  run_hook load

  set ::clock_tree_built 1
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  # The scenes come before any parasitics are read, because a scene defined
  # after read_spef crashed the place-and-route tool
  foreach mode {func shift} {
    dict for {corner library} $::corner_libs {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat $::kit/sky130_fd_sc_hd/lib/$library.lib $::sram_liberty_files]
    }
  }
  set_layout_rules
}

# Setup on the kit's max rules and hold on its min rules, at every corner
proc read_extraction {} {
  foreach {side rules} [list max $::rcx_rules_max min $::rcx_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef $::build/eco_$side.spef
    read_spef -$side $::build/eco_$side.spef
  }
}

proc count_paths {delay scene} {
  return [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

proc worst_slack {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# Worst slack and failing endpoints by scene, and the other misses. Returns
# the misses by kind.
proc report_misses {title} {
  puts $title
  puts [format "%-6s %-6s %10s %7s %10s %7s" mode corner "setup (ns)" misses "hold (ns)" misses]
  set misses [dict create setup 0 hold 0]
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    lassign [split $scene _] mode corner
    set setup [count_paths max $scene]
    set hold [count_paths min $scene]
    dict incr misses setup $setup
    dict incr misses hold $hold
    puts [format "%-6s %-6s %10s %7d %10s %7d" $mode $corner [worst_slack max $scene] $setup [worst_slack min $scene] $hold]
  }
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  dict set misses fanout [sta::max_fanout_violation_count]
  dict set misses antenna [check_antennas]
  puts "Misses: [join [lmap {kind count} $misses {string cat "$kind $count"}] {, }]"
  return $misses
}

proc total {misses} {
  return [tcl::mathop::+ {*}[dict values $misses]]
}

# Each signal net's pins with their cell, place and orientation
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# A report with text but no violation that can be read stops the stage
proc count_drc {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "cannot read the router's DRC report $file"
  }
  return $count
}

lassign [split $signal_layers -] bottom_layer top_layer
set routed 0
file delete $build/reports/eco_drc.rpt
proc route_changes {} {
  set ::routed 1
  detailed_route -output_drc $::build/reports/eco_drc.rpt \
    -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer -verbose 1
}

load_scenes route
define_process_corner -ext_model_index 0 X
read_extraction
set misses [report_misses "Before the ECO, extracted"]
set start_count [llength [[ord::get_db_block] getInsts]]

# Repair rounds
# Misses are repaired against the limits themselves, so that the ECO changes
# as little as it can. The hold margin sits just under zero because at zero
# or above hold repair also pads the ends that meet hold narrowly. On one
# routed layout that took 843 buffers, against 135 just under zero.
set eco_hold_margin_ns -0.001
# Sign-off's extraction read three repaired nets of a functional ECO up to
# 5 ps over the 0.5 ns slew limit that this timer met exactly, so design
# repair keeps a small margin below the limits
set eco_slew_margin_pct 3
if {[info exists ::env(ECO_SLEW_MARGIN_PCT)]} {
  set eco_slew_margin_pct $::env(ECO_SLEW_MARGIN_PCT)
}
set eco_cap_margin_pct 3
set eco_rounds 3
set round 0
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
while {[total $misses] > 0 && $round < $eco_rounds} {
  incr round
  puts "ECO round $round"
  set block [ord::get_db_block]
  set pins_before [net_pins]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
  repair_timing -setup -setup_margin 0
  set before [lmap inst [$block getInsts] {$inst getName}]
  repair_timing -hold -hold_margin $eco_hold_margin_ns -max_buffer_percent $hold_buffer_percent
  name_hold_buffers $before

  # Only new, resized and moved cells are legalized. Unchanged cells are
  # locked while the placer runs, and get their own status back after.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $cell && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of the nets whose pins changed or moved are routed anew
  set pins_after [net_pins]
  set touched 0
  dict for {name items} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "ECO round $round: [expr {[llength [$block getInsts]] - [llength $before]}] hold cells, $touched nets to route"
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
  if {$touched == 0 && [dict get $misses antenna] == 0} {
    puts "ECO round $round changed nothing, so the misses stand"
    break
  }
  if {$touched > 0} {
    route_changes
  }

  # Rerouted nets can break the antenna rules again
  for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    route_changes
  }

  global_connect
  read_extraction
  set misses [report_misses "After ECO round $round, extracted"]
}

if {$round == 0} {
  puts "ECO: the routed layout meets every check, nothing changed"
} else {
  puts "ECO: $round rounds, [expr {[llength [[ord::get_db_block] getInsts]] - $start_count}] cells added"
  if {$routed} {
    puts "ECO: router's DRC [count_drc $build/reports/eco_drc.rpt]"
  }
  puts "ECO: misses left [total $misses]"
  check_supplies
}
check_antennas -report_file $build/reports/antenna_eco.rpt
report_hold_buffers
report_l_utilization

save_stage eco
