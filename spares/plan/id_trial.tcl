# ID change through one spare group, timed at ss on release 2.0's layout
source spares/plan/session.tcl

# The timer ignores set_load on a net once a SPEF is read, so each new net
# carries its Manhattan length at 0.1526 fF/um (met2 at ss) as dummy inv_2
# input pins of 4.5 fF each.
set per_um 0.0001526
set dummies 0
proc wire {name length} {
  make_net $name
  set count [expr {round($length * $::per_um / 0.0045)}]
  for {set k 0} {$k < $count} {incr k} {
    incr ::dummies
    make_instance trial_load$::dummies sky130_fd_sc_hd__inv_2
    connect_pin $name trial_load$::dummies/A
  }
}
set flops [list "u_ahb_regs.read_data\[0\]\$_DFF_PP0_" "u_ahb_regs.read_data\[1\]\$_DFF_PP0_"]
set masters {inv inv_2 nor nor2_2}

# Bit 0 cleared on an ID read, D = !( !old | id ), and bit 1 set, D = !( !(old | id) )
foreach {bit net driver first second} {
  0 _08805_ _29498_/X inv nor
  1 _08878_ _29571_/Y nor inv
} {
  set flop [lindex $flops $bit]
  disconnect_pin $net $driver
  disconnect_pin $net $flop/D
  make_instance trial_$first$bit sky130_fd_sc_hd__[dict get $masters $first]
  make_instance trial_$second$bit sky130_fd_sc_hd__[dict get $masters $second]
  wire trial_old$bit $::env(WIRE_OLD$bit)
  wire trial_$first${bit}_y $::env(WIRE_MIDDLE$bit)
  wire trial_new$bit $::env(WIRE_NEW$bit)
  connect_pin trial_old$bit $driver
  connect_pin trial_old$bit trial_$first$bit/A
  connect_pin trial_$first${bit}_y trial_$first$bit/Y
  connect_pin trial_$first${bit}_y trial_$second$bit/A
  connect_pin net38569 trial_nor$bit/B
  connect_pin trial_new$bit trial_$second$bit/Y
  connect_pin trial_new$bit $flop/D
}

# Slacks with the change
foreach flop $flops {
  report_checks -path_delay max -to [get_pins $flop/D] -format end -digits 3
  report_checks -path_delay max -through [get_nets net38569] -to [get_pins $flop/D] -format end -digits 3
  report_checks -path_delay min -to [get_pins $flop/D] -format end -digits 3
}
report_checks -path_delay max -to [get_pins [lindex $flops 0]/D] -digits 3
report_worst_slack -max
exit
