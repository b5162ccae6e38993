# Stage databases and views

proc read_views {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_views
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  set_dont_use $::dont_use_cells
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The functional constraints hold scan_en low. Placement and repair leave
# it free, so that its net gets a buffer tree like any other.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
}
