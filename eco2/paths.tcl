# Setup and hold of the paths that release 2.2 changes, at one corner and mode

foreach name {FLOW_BUILD PATHS_CORNER PATHS_SDC PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] .. flow kayagum_sar setup.tcl]
set corner $::env(PATHS_CORNER)

# One corner in the session, so that no view takes another corner's delays
if {![dict exists $corner_libs $corner]} {
  error "Unknown corner $corner, not one of [dict keys $corner_libs]"
}
set liberty_files [concat $kit/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib $sram_liberty_files]
load_stage final
read_spef -max $::env(FLOW_BUILD)/final_max.spef
read_spef -min $::env(FLOW_BUILD)/final_min.spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# The two read_data D pins and every load of the decode net and of the
# read mux outputs that fed them
set block [ord::get_db_block]
set endpoints {}
foreach flop {u_ahb_regs.read_data[0]$_DFF_PP0_ u_ahb_regs.read_data[1]$_DFF_PP0_} {
  lappend endpoints "$flop/D"
}
foreach net {net38569 _08805_ _08878_} {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lappend endpoints [get_full_name $pin]
  }
}

set channel [open $::env(PATHS_OUT) w]
puts $channel [join {pin side slack_ns startpoint endpoint} "\t"]
foreach pin [lsort -unique $endpoints] {
  foreach side {max min} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel [join [list $pin $side - - -] "\t"]
      continue
    }
    set path [lindex $paths 0]
    puts $channel [join [list $pin $side [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
  }
}
close $channel
puts "paths: [llength [lsort -unique $endpoints]] pins at $corner, $::env(PATHS_OUT)"
