# Hold endpoints and hold buffers of the final layout, one mode and corner

foreach name {FLOW_BUILD VIEWS_DIR HOLD_MODE HOLD_CORNER HOLD_SDC HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] .. flow kayagum_sar setup.tcl]
set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)

# One corner loaded, so that a generated clock's latency is this corner's
# alone (several in one session mix them and hide hold misses at ff)
if {![dict exists $corner_libs $corner]} {
  error "Unknown corner $corner, not one of [dict keys $corner_libs]"
}
set liberty_files [concat $kit/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib $sram_liberty_files]
load_stage final

# Parasitics of the views: max rules for setup, min rules for hold
foreach {side view} {max ss min ff} {
  set spef $::env(VIEWS_DIR)/${design}_$view.spef
  if {![file exists $spef]} {
    error "No parasitics: $spef"
  }
  read_spef -$side $spef
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# Worst hold path of every endpoint
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
if {[llength $paths] == 0} {
  error "No hold paths in $::env(HOLD_MODE) at $corner"
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "No instance $name in the database"
  }
  set master [$inst getMaster]
  return [list [expr {[$master isBlock] ? "macro" : "pin"}] [$master getName]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

set channel [open $out.endpoints.tsv w]
puts $channel [join {endpoint endpoint_kind endpoint_master startpoint startpoint_kind startpoint_master launch_clock capture_clock slack_ns} "\t"]
set seen [dict create]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set startpoint [get_property $path startpoint]
  lassign [pin_kind $endpoint] end_kind end_master
  lassign [pin_kind $startpoint] start_kind start_master
  puts $channel [join [list $name $end_kind [expr {$end_master eq "" ? "-" : $end_master}] \
    [get_full_name $startpoint] $start_kind [expr {$start_master eq "" ? "-" : $start_master}] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    [format %.4f [get_property $path slack]]] "\t"]
}
close $channel
puts "Hold endpoints: [dict size $seen] in $::env(HOLD_MODE) at $corner"

# Hold buffers and the endpoints in the fanout of each. Standard-cell area
# leaves out fill, taps and macros. At ss each buffer also gets the worst
# setup path through it, to find the buffers on paths that fight setup.
set channel [open $out.buffers.tsv w]
puts $channel [join {buffer master area_um2 endpoints setup_slack_ns setup_period_ns} "\t"]
set cell_area 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match "$hold_prefix*" [$inst getName]]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $outputs] != 1} {
    error "Hold buffer [$inst getName] has [llength $outputs] outputs"
  }
  set reached [lmap pin [get_fanout -from $outputs -endpoints_only] {get_full_name $pin}]
  set setup_slack -
  set setup_period -
  if {$corner eq "ss"} {
    set setup_paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
    if {[llength $setup_paths]} {
      set path [lindex $setup_paths 0]
      set clock [get_property $path endpoint_clock]
      if {$clock ne "" && $clock ne "NULL"} {
        set setup_slack [format %.4f [get_property $path slack]]
        set setup_period [format %.3f [get_property $clock period]]
      }
    }
  }
  puts $channel [join [list [$inst getName] [$master getName] [format %.4f $area] [join $reached " "] \
    $setup_slack $setup_period] "\t"]
  incr count
}
close $channel
set channel [open $out.cells.tsv w]
puts $channel "standard_cell_area_um2\n[format %.3f $cell_area]"
close $channel
puts "Hold buffers: $count, standard-cell area [format %.0f $cell_area] um2"
