# Scan: flop swap, clock domains and chain stitching

# The scan twin of a flop master, or "" for a cell that has none
proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+_\d+)$} [$master getName] -> prefix base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${prefix}s$base]
  if {$twin eq "NULL"} {
    error "flop [$master getName] has no scan twin"
  }
  return $twin
}

proc swap_scan_flops {enable_net} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr count
  }
  return $count
}

# Clock domain of a flop: the input port that reaches its clock pin
# through buffers, inverters, clock gates (CLK) and the functional input of
# a clock mux (A0). Nets already traced are remembered.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      error "clock of [$flop getName] reaches no port"
    }
    set name [$net getName]
    if {[info exists ::clock_domains($name)]} {
      set domain $::clock_domains($name)
      break
    }
    lappend path $name
    set domain ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [$bterm getName]
      }
    }
    if {$domain ne ""} {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach pin {CLK A0 A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input isInputSignal]} {
          set next $input
          break
        }
      }
    }
    if {$next eq ""} {
      error "clock of [$flop getName] stops at net $name"
    }
    set net [$next getNet]
  }
  foreach name $path {
    set ::clock_domains($name) $domain
  }
  return $domain
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains per domain, so that the longest chain is as short as chains
# inside one domain allow. Every domain starts with one chain, and each
# further chain goes to the domain whose chains are longest. Taking the
# longest first is optimal here, because a domain's chain length only falls
# as it gets chains.
proc share_chains {counts total} {
  if {$total < [dict size $counts]} {
    error "cannot share $total chains over [dict size $counts] domains"
  }
  set shares [dict map {domain count} $counts {expr {1}}]
  for {set left [expr {$total - [dict size $counts]}]} {$left > 0} {incr left -1} {
    set longest ""
    set longest_length -1
    dict for {domain count} $counts {
      set length [expr {($count + [dict get $shares $domain] - 1) / [dict get $shares $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr shares $longest
  }
  return $shares
}

# Flops in a serpentine over horizontal bands, so that neighbours on a
# chain are neighbours in the layout
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc first_stage {flop} {
  return [string match $::sync_first_stage [$flop getName]]
}

# Output net of a flop for the next link, made where Q drives nothing yet
proc flop_output {flop} {
  set pin [$flop findITerm Q]
  if {$pin eq "NULL"} {
    set pin [$flop findITerm Q_N]
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_net_count]"]
    $pin connect $net
  }
  return $net
}

# Remove a cell that drives nothing, and then the cells that only fed it
# (the buffer and tie that held a scan output low)
proc remove_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads == 0 && [llength [$net getBTerms]] == 0} {
      remove_unused $driver
    }
  }
}

# Drive a scan output port from a chain's last flop through a new buffer
proc drive_scan_out {port_name net buffer_master index} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_unused $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  return $buffer
}

# Stitch the chains and return them as a list of {domain flops}
proc stitch_chains {count band} {
  set block [ord::get_db_block]
  set by_domain [dict create]
  foreach flop [scan_flops] {
    set domain [clock_domain $flop]
    if {$domain ni $::scan_domains} {
      error "flop [$flop getName] is clocked from $domain"
    }
    dict lappend by_domain $domain $flop
  }
  set counts [dict create]
  foreach domain $::scan_domains {
    if {[dict exists $by_domain $domain]} {
      dict set counts $domain [llength [dict get $by_domain $domain]]
    }
  }
  set shares [share_chains $counts $count]

  set chains {}
  dict for {domain share} $shares {
    set ordered [serpentine [dict get $by_domain $domain] [dbu $band]]
    set total [llength $ordered]
    for {set part 0} {$part < $share} {incr part} {
      set first [expr {$part * $total / $share}]
      set last [expr {($part + 1) * $total / $share - 1}]
      set flops [lrange $ordered $first $last]
      # A synchronizer's first stage may not end a chain: the last flop
      # that is not one moves to the end
      if {[first_stage [lindex $flops end]]} {
        for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
          if {![first_stage [lindex $flops $index]]} {
            set keep [lindex $flops $index]
            set flops [concat [lreplace $flops $index $index] [list $keep]]
            break
          }
        }
      }
      lappend chains [list $domain $flops]
    }
  }

  set buffer_master [[ord::get_db] findMaster $::scan_out_buffer]
  set index 0
  foreach chain $chains {
    lassign $chain domain flops
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
      set input [$flop findITerm SCD]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [flop_output $flop]
    }
    set buffer [drive_scan_out "scan_out\[$index\]" $previous $buffer_master $index]
    lassign [inst_center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $chains
}

proc write_chains {chains file} {
  set channel [open $file w]
  puts $channel "chain\tposition\tdomain\tinstance"
  set index 0
  foreach chain $chains {
    lassign $chain domain flops
    set position 0
    foreach flop $flops {
      puts $channel "$index\t$position\t$domain\t[$flop getName]"
      incr position
    }
    incr index
  }
  close $channel
}
