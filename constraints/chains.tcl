# Clock of the tree that each scan port's chain runs in, as a dict from
# port name to clock. A port is followed through buffers and inverters to
# the first or last flop of its chain. An unstitched port (tied or unread)
# gets the fallback.
proc chain_clocks {ports clocks fallback} {
  set owner [dict create]
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -data_pins] { dict set owner [get_full_name $pin] $clock }
    foreach pin [all_registers -clock $clock -output_pins] { dict set owner [get_full_name $pin] $clock }
  }

  set found [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    dict set found $name $fallback
    set input [expr {[get_property $port direction] eq "input"}]
    set net [get_nets -quiet $name]
    for {set step 0} {$step < 64 && [llength $net] == 1} {incr step} {
      set next [get_pins -quiet -of_objects $net -filter [expr {$input ? "direction == input" : "direction == output"}]]
      if {[llength $next] != 1} break
      if {[dict exists $owner [get_full_name $next]]} {
        dict set found $name [dict get $owner [get_full_name $next]]
        break
      }
      set far [get_pins -quiet -of_objects [get_cells -of_objects $next] -filter [expr {$input ? "direction == output" : "direction == input"}]]
      if {[llength $far] != 1} break
      set net [get_nets -quiet -of_objects $far]
    }
  }
  return $found
}
