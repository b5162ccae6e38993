# Setup and hold of the paths that release 2.2 changes, at one corner and mode

foreach name {FLOW_BUILD PATHS_CORNER PATHS_SDC PATHS_OUT PATHS_PINS PATHS_CHANGE} {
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

# The D pins of the changed registers, every edited pin and every load of
# the change list's nets that the layout has (release 2.1 lacks the new ones)
set endpoints $::env(PATHS_PINS)
set channel [open $::env(PATHS_CHANGE)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] instance pin net
  lappend endpoints "$instance/$pin"
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == input"] {
    lappend endpoints [get_full_name $load]
  }
}
close $channel

set channel [open $::env(PATHS_OUT) w]
puts $channel [join {pin side slack_ns startpoint endpoint} "\t"]
foreach pin [lsort -unique $endpoints] {
  if {[get_pins -quiet $pin] eq ""} {
    error "no pin $pin in the layout"
  }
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
