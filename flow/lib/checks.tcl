# Checks that stop the flow, and the per-clock slack report

proc quarter_box {} {
  set die [[ord::get_db_block] getDieArea]
  set half_w [expr {([$die xMin] + [$die xMax]) / 2}]
  set half_h [expr {([$die yMin] + [$die yMax]) / 2}]
  return [list $half_w [$die yMin] [$die xMax] $half_h]
}

# True where two boxes share more than an edge
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc check_macros {} {
  set block [ord::get_db_block]
  lassign [lmap value [core_edges] {dbu $value}] x0 y0 x1 y1 notch_x notch_y
  set arms [list [list $x0 $notch_y $x1 $y1] [list $x0 $y0 $notch_x $y1]]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [inst_box $inst]
    if {![$inst isPlaced]} {
      puts "Error: macro $name is not placed"
      incr faults
    }
    if {[$inst getOrient] ni $::macro_orients} {
      puts "Error: macro $name has orientation [$inst getOrient]"
      incr faults
    }
    if {[clip_box $box [lindex $arms 0]] ne $box && [clip_box $box [lindex $arms 1]] ne $box} {
      puts "Error: macro $name lies outside the L-shaped core"
      incr faults
    }
    foreach other $macros {
      if {[boxes_overlap $box [inst_box $other]]} {
        puts "Error: macros $name and [$other getName] overlap"
        incr faults
      }
    }
    lappend macros $inst
  }
  if {$faults > 0} {
    error "$faults macro faults"
  }
  puts "Macros: [llength $macros] placed, legal"
}

proc check_pins_placed {} {
  set quarter [quarter_box]
  set faults 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        puts "Error: port [$bterm getName] has no pin"
        incr faults
      }
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $quarter]} {
          puts "Error: pin [$bterm getName] lies in the SerDes quarter"
          incr faults
        }
      }
    }
  }
  if {$faults > 0} {
    error "$faults pin faults"
  }
}

# Every supply pin of every instance on its net, and each net a whole grid
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr faults
        if {$faults <= 10} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins unconnected"
  }
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net
  }
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
# without a source stop the flow. The timer also lists endpoints that only a
# set_max_delay times (the reset synchronizers), so those with a timed path
# pass, as they do at sign-off. Constraints that match nothing are caught
# from the log by the make rule, which greps read_sdc's warnings.
proc check_constrained {} {
  set file $::build/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set faults {}
  set timed 0
  set section ""
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      set section $line
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $section]} {
      set pattern [string map {[ \\[ ] \\]} $item]
      set object [expr {[string first / $item] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
      if {[llength $object] == 1 && [llength [find_timing_paths -to $object]] > 0} {
        incr timed
        continue
      }
    }
    regsub {^Warning: There (are|is) [0-9]+ } $section {} kind
    lappend faults "[string trimright $kind .]: $item"
  }
  puts "Constraints: $timed endpoints timed by set_max_delay alone"
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 29] "\n"]
    error "[llength $faults] constraint faults, see $file"
  }
}

# Worst setup and hold slack per clock at each corner
proc report_corner_slack {} {
  puts [format "%-10s %-6s %10s %10s" clock corner "setup (ns)" "hold (ns)"]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner [lmap scene [get_scenes] {get_name $scene}] {
      set figures {}
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $clock -scenes $corner]
        if {[llength $paths] == 0} {
          lappend figures "-"
        } else {
          lappend figures [format "%.3f" [get_property [lindex $paths 0] slack]]
        }
      }
      puts [format "%-10s %-6s %10s %10s" $clock $corner {*}$figures]
    }
  }
}

proc report_clock_slack {} {
  puts [format "%-12s %10s" clock "WNS (ns)"]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
    if {[llength $paths] == 0} {
      puts [format "%-12s %10s" $clock "no paths"]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%-12s %10.3f" $clock $slack]
  }
}

# Buffers and inverters between scan_en and the scan enables, the enable
# pins reached, and the largest fanout in the tree
proc report_scan_enable_tree {port} {
  set repeaters 0
  set enables 0
  set widest 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  puts "$port tree: $repeaters buffers and inverters, $enables scan enable pins, largest fanout $widest"
}

# Utilization as the plan counts it: cells with taps plus macros, over the
# L-shaped core
proc report_l_utilization {} {
  lassign [core_edges] x0 y0 x1 y1 notch_x notch_y
  set core [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($notch_y - $y0)}]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  puts [format "Utilization of the L: %.1f%% (cells with taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cells + $macros) / $core}] $cells $macros $core]
}

# Hold repair's new cells get a prefix of their own, so that their area
# can be reported apart
proc name_hold_buffers {before} {
  set known [dict create]
  set index 0
  foreach name $before {
    dict set known $name 1
    if {[regexp "^$::hold_prefix\\d+$" $name]} {
      set index [expr {max($index, [string range $name [string length $::hold_prefix] end])}]
    }
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] || [string match "$::hold_prefix*" $name]} {
      continue
    }
    if {![$inst rename "$::hold_prefix[incr index]"]} {
      error "cannot rename $name to $::hold_prefix$index"
    }
    incr count
  }
  puts "Hold repair: $count new cells named $::hold_prefix*"
}

proc report_hold_buffers {} {
  set hold 0.0
  set count 0
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cells [expr {$cells + $area}]
    if {[string match "$::hold_prefix*" [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "Hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $count $hold [expr {100 * $hold / $cells}] $cells]
}
