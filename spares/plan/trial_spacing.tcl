# Spacing trial: a spare put in front of each listed D pin at distances d
source spares/plan/session.tcl

set per_um 0.0001526
set inv_pin 0.0045
set spare_master $::env(TRIAL_SPARE)
set spare_in $::env(TRIAL_INPUT)
set spare_out $::env(TRIAL_OUTPUT)
set tied $::env(TRIAL_TIED)
make_instance trial_tie sky130_fd_sc_hd__conb_1
make_net trial_hi
connect_pin trial_hi trial_tie/HI
set out [open $::env(TRIAL_OUT) w]

proc slack_at {pin} {
  # One path per group: a crossing's max delay can come first
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} { return NA }
  set worst 1e9
  foreach end $ends { set worst [expr {min($worst, [$end slack] * 1e9)}] }
  return [format %.4f $worst]
}

# The timer ignores set_load on a net once a SPEF is read, so the old net
# and the new net each get d of wire as dummy inv_2 input pins of the same
# capacitance.
set index 0
foreach end [split [string trim [read [open $::env(TRIAL_ENDS)]]] \n] {
  set pin [get_pins $end]
  set old_net [get_nets -of_objects $pin]
  set before [slack_at $end]
  set row [list $end $before]
  foreach distance $::env(TRIAL_DISTANCES) {
    incr index
    set spare trial_s$index
    set new_net trial_n$index
    make_instance $spare sky130_fd_sc_hd__$spare_master
    make_net $new_net
    disconnect_pin $old_net $pin
    connect_pin $old_net $spare/$spare_in
    foreach tie $tied { connect_pin trial_hi $spare/$tie }
    connect_pin $new_net $spare/$spare_out
    connect_pin $new_net $pin
    set dummies {}
    set count [expr {round($distance * $per_um / $inv_pin)}]
    for {set k 0} {$k < $count} {incr k} {
      set dummy trial_d${index}_$k
      make_instance $dummy sky130_fd_sc_hd__inv_2
      connect_pin $old_net $dummy/A
      lappend dummies $dummy
      set dummy trial_e${index}_$k
      make_instance $dummy sky130_fd_sc_hd__inv_2
      connect_pin $new_net $dummy/A
      lappend dummies $dummy
    }
    lappend row [slack_at $end]
    foreach dummy $dummies { delete_instance $dummy }
    disconnect_pin $new_net $pin
    delete_instance $spare
    delete_net $new_net
    connect_pin $old_net $pin
  }
  puts $out [join $row \t]
  flush $out
}
close $out
exit
