# Read-data paths of the ID register in release 2.0's layout at ss
source spares/plan/session.tcl

# Setup through the decode, worst setup and hold
foreach bit {0 1} {
  report_checks -path_delay max -through [get_nets net38569] -to [get_pins "u_ahb_regs.read_data\\\[$bit\\\]\$_DFF_PP0_/D"] -format full -digits 3
  report_checks -path_delay max -to [get_pins "u_ahb_regs.read_data\\\[$bit\\\]\$_DFF_PP0_/D"] -format end -digits 3
  report_checks -path_delay min -to [get_pins "u_ahb_regs.read_data\\\[$bit\\\]\$_DFF_PP0_/D"] -format end -digits 3
}

# Other endpoints of the decode
report_checks -path_delay max -through [get_nets net38569] -format end -digits 3 -group_path_count 5
exit
