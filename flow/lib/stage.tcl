# Stage databases and views

proc read_views {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Slow, typical and fast corners in one session, each with the SRAMs'
# typical view
proc read_corner_views {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner library} $::corner_libs {
    read_liberty -corner $corner $::kit/sky130_fd_sc_hd/lib/$library.lib
    foreach file $::sram_liberty_files {
      read_liberty -corner $corner $file
    }
  }
}

# Stages before the tree time the slow corner alone, those after it all
# three
proc load_stage {name {corners slow}} {
  if {$corners eq "all"} {
    read_corner_views
  }
  read_db $::build/$name.odb
  if {$corners ne "all"} {
    read_views
  }
  run_hook load
}

# Commands of the place-and-route tool's own live in hook files outside
# the flow, one file for each point of the flow that needs them
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "Hook: $file"
    source $file
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  set_layout_rules
}

# Cells, wire values, layers and padding, after the constraints
proc set_layout_rules {} {
  set_dont_use $::dont_use_cells
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  run_hook parasitics
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  # The tie cell and and2_0 break the kit's npc.2 rule beside some cells
  # (and2_0 with buf_1 on its left, twice in one routed layout)
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
}

# The functional constraints hold scan_en low. Placement and repair leave
# it free, so that its net gets a buffer tree like any other.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
}

# The functional constraints hold scan_mode and scan_in at 0, so the timer
# gives their nets no slew and design repair passed over their long trees,
# which sign-off measures in both modes. Design repair runs with them free.
proc repair_design_test_free {args} {
  set ports [get_ports {scan_mode scan_in[*]}]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

# Sign-off wants a buffer between every port and its logic, and setup
# repair removed one such buffer as redundant. The port buffers are held,
# but for the clock ports', which the clock stage replaces by its trees.
proc hold_port_buffers {} {
  set count 0
  set clock_ports [concat $::scan_domains $::scan_clock_port]
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
  puts "Port buffers held: $count"
}
