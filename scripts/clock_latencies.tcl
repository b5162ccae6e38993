# Clock latency and slew of every register and SRAM clock pin, for one mode
# and corner
# Run in the place-and-route tool. scripts/clock_targets.py sets the inputs:
# LATENCY_DB (.odb or .def), LATENCY_SDC, LATENCY_LIBERTY (files separated
# by spaces), LATENCY_PARASITICS (extract or placement), LATENCY_RULES and
# LATENCY_OUT. A .def needs LATENCY_LEF too.

foreach name {LATENCY_DB LATENCY_SDC LATENCY_LIBERTY LATENCY_PARASITICS LATENCY_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Design and views
set db $::env(LATENCY_DB)
if {[file extension $db] eq ".def"} {
  foreach lef $::env(LATENCY_LEF) {
    read_lef $lef
  }
  foreach file $::env(LATENCY_LIBERTY) {
    read_liberty $file
  }
  read_def $db
} else {
  read_db $db
  foreach file $::env(LATENCY_LIBERTY) {
    read_liberty $file
  }
}
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {$::env(LATENCY_PARASITICS) eq "extract"} {
  set spef [file rootname $::env(LATENCY_OUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LATENCY_RULES)
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
}

# Latencies are those of the tree as built, without the OCV derates
unset_timing_derate

set sinks [get_pins -quiet [all_registers -clock_pins -edge_triggered]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^clk\d+$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set channel [open $::env(LATENCY_OUT) w]
puts $channel "clock\tpin\tlatency_ns\tslew_ns"
set count 0
foreach pin $sinks {
  set latency [get_property $pin arrival_max_rise]
  if {$latency eq "" || $latency > 1e9} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    puts $channel "[get_name $clock]\t[get_full_name $pin]\t$latency\t[get_property $pin slew_max]"
    incr count
  }
}
close $channel
puts "Clock latencies: $count sink pins written to $::env(LATENCY_OUT)"
