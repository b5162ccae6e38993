# Slew of every pin on the nets that a metal-only change routes, at ss

foreach name {FLOW_BUILD SLEW_SDC SLEW_CHANGE SLEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source [file join [file dirname [info script]] .. flow kayagum_sar setup.tcl]
set liberty_files [concat $kit/sky130_fd_sc_hd/lib/[dict get $corner_libs ss].lib $sram_liberty_files]
load_stage final
read_spef -max $::env(FLOW_BUILD)/final_max.spef
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# Nets of the change list
set channel [open $::env(SLEW_CHANGE)]
gets $channel
set nets {}
while {[gets $channel line] >= 0} {
  lappend nets [lindex [split $line \t] 2]
}
close $channel
set nets [lsort -unique $nets]
if {[llength $nets] == 0} {
  error "no nets in $::env(SLEW_CHANGE)"
}

set limit $::env(SLEW_LIMIT)
set over 0
set count 0
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name in the layout"
  }
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "no slew at [get_full_name $pin]"
    }
    incr count
    set verdict [expr {$slew > $limit ? "OVER" : "ok"}]
    puts [format "slew %-40s %-16s %.3f ns %s" [get_full_name $pin] $name $slew $verdict]
    if {$slew > $limit} {
      incr over
    }
  }
}
puts "slew: $count pins on [llength $nets] nets, $over over $limit ns at ss"
if {$over > 0} {
  error "$over pins over the slew limit"
}
