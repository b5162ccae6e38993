# ID change through one spare group, timed at ss on release 2.0's layout
if {![info exists ::env(PDK_ROOT)]} { set ::env(PDK_ROOT) /opt/pdk }
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/grade90/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty build/grade90/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog build/grade90/flow/final.v
link_design kayagum_sar
read_spef build/signoff/kayagum_sar_90/parasitics/ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc build/grade90/constraints/func.sdc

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
set flop0 "u_ahb_regs.read_data\[0\]\$_DFF_PP0_"
set flop1 "u_ahb_regs.read_data\[1\]\$_DFF_PP0_"

# Bit 0 cleared on an ID read: D = !( !old | id )
disconnect_pin _08805_ _29498_/X
disconnect_pin _08805_ $flop0/D
make_instance trial_inv0 sky130_fd_sc_hd__inv_2
make_instance trial_nor0 sky130_fd_sc_hd__nor2_2
wire trial_old0 $::env(WIRE_OLD0)
wire trial_inv0_y $::env(WIRE_MIDDLE0)
wire trial_new0 $::env(WIRE_NEW0)
connect_pin trial_old0 _29498_/X
connect_pin trial_old0 trial_inv0/A
connect_pin trial_inv0_y trial_inv0/Y
connect_pin trial_inv0_y trial_nor0/A
connect_pin net38569 trial_nor0/B
connect_pin trial_new0 trial_nor0/Y
connect_pin trial_new0 $flop0/D

# Bit 1 set on an ID read: D = !( !(old | id) )
disconnect_pin _08878_ _29571_/Y
disconnect_pin _08878_ $flop1/D
make_instance trial_nor1 sky130_fd_sc_hd__nor2_2
make_instance trial_inv1 sky130_fd_sc_hd__inv_2
wire trial_old1 $::env(WIRE_OLD1)
wire trial_nor1_y $::env(WIRE_MIDDLE1)
wire trial_new1 $::env(WIRE_NEW1)
connect_pin trial_old1 _29571_/Y
connect_pin trial_old1 trial_nor1/A
connect_pin net38569 trial_nor1/B
connect_pin trial_nor1_y trial_nor1/Y
connect_pin trial_nor1_y trial_inv1/A
connect_pin trial_new1 trial_inv1/Y
connect_pin trial_new1 $flop1/D

# Slacks with the change
foreach flop [list $flop0 $flop1] {
  report_checks -path_delay max -to [get_pins $flop/D] -format end -digits 3
  report_checks -path_delay max -through [get_nets net38569] -to [get_pins $flop/D] -format end -digits 3
  report_checks -path_delay min -to [get_pins $flop/D] -format end -digits 3
}
report_checks -path_delay max -to [get_pins $flop0/D] -digits 3
report_worst_slack -max
exit
