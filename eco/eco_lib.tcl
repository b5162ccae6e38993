# Functional ECO: database edits shared by the ECO stages

# Netlist names hold brackets unescaped, the database escapes them but in
# port bits
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# A net reference of the patch: {net NAME}, or {pin INSTANCE PIN} for the
# net on a pin, made there if the pin has none
proc resolve_net {reference} {
  lassign $reference kind name pin
  if {$kind eq "net"} {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    return $net
  }
  set term [[find_inst $name] findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "$::prefix[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    $term connect $net
  }
  return $net
}

proc reconnect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  # Port buffers are held, and are let go for the edit alone
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$term getNet] ne "NULL"} {
    lappend ::released_nets [[$term getNet] getName]
    $term disconnect
  }
  $term connect $net
  $inst setDoNotTouch $held
}

# Cell, place and orientation of every instance
proc cell_places {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Each signal net's pins with their cell, place and orientation
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Destroy the wires of every net whose pins changed or moved, and return
# their count
proc unroute_changed {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name items} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

# Flops, clock gates, macros, taps, held cells and the clock trees are
# never swept
proc kept {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 1
  }
  if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Loads of a net that count. Diodes do not, nor cells that drive nothing
# themselves, such as the buffers that antenna repair hangs on a net as
# gate area.
proc real_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_diode $inst] && ([kept $inst] || [drives_something $inst])} {
      incr count
    }
  }
  return $count
}

proc dead {inst} {
  if {[kept $inst] || [is_diode $inst]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [real_loads $net] > 0} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# Nets whose loads an edit took away
set ::released_nets {}

# Remove the cells that no longer drive anything, from the drivers of the
# given nets back through their cones, with the diodes and idle buffers on
# their outputs. Returns the names and cells removed.
proc sweep_dead {net_names} {
  set block [ord::get_db_block]
  set removed {}
  set candidates {}
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
  while {[llength $candidates] > 0} {
    set next {}
    foreach name [lsort -unique $candidates] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dead $inst]} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend outputs $net
        } else {
          lappend inputs [$net getName]
        }
      }
      lappend removed [list $name [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          lappend removed [list [$load getName] [[$load getMaster] getName]]
          foreach other [$load getITerms] {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              lappend inputs [[$other getNet] getName]
            }
          }
          odb::dbInst_destroy $load
        }
        odb::dbNet_destroy $net
      }
      foreach net_name [lsort -unique $inputs] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [[$iterm getInst] getName]
          }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    set candidates $next
  }
  return $removed
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
  set here [inst_center $inst]
  set best ""
  set best_distance 0
  foreach other $candidates {
    if {$other eq $inst} {
      continue
    }
    set span [distance $here [inst_center $other]]
    if {$best eq "" || $span < $best_distance} {
      set best $other
      set best_distance $span
    }
  }
  return $best
}

# Centre of the pins that a new cell connects to: the drivers of its
# inputs and the loads of its outputs, among the cells already placed.
# Wide nets, such as resets, do not count.
proc pin_centre {inst placed_new} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 20} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [is_diode $cell]} {
        continue
      }
      if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend others $cell
      }
    }
    foreach cell $others {
      set name [$cell getName]
      set ready [expr {[dict exists $placed_new $name] ? [dict get $placed_new $name] : [$cell isPlaced]}]
      if {$ready} {
        lassign [inst_center $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# New cells at the centre of their pins, in passes, so that a cell whose
# neighbours are all new follows them
proc place_new {insts} {
  set state [dict create]
  foreach inst $insts {
    dict set state [$inst getName] 0
  }
  set left $insts
  for {set pass 0} {$pass < 20 && [llength $left] > 0} {incr pass} {
    set next {}
    set placed {}
    foreach inst $left {
      set centre [pin_centre $inst $state]
      if {$centre eq ""} {
        lappend next $inst
        continue
      }
      lassign $centre x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend placed $inst
    }
    foreach inst $placed {
      dict set state [$inst getName] 1
    }
    if {[llength $placed] == 0} {
      break
    }
    set left $next
  }
  if {[llength $left] > 0} {
    error "[llength $left] new cells have no placed neighbour: [lmap inst $left {$inst getName}]"
  }

  # The first places follow whichever neighbour came first. A few rounds
  # with every neighbour in view settle each cell between its own.
  for {set round 0} {$round < 10} {incr round} {
    foreach inst $insts {
      lassign [pin_centre $inst $state] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
  }
}

# Scan chains of the list written by write_chains, as ordered instance
# names by chain, with each chain's domain
proc read_chains {file} {
  set channel [open $file]
  gets $channel
  set domains [dict create]
  set flops [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position domain name
    dict set domains $chain $domain
    dict lappend flops $chain $name
  }
  close $channel
  set chains [dict create]
  dict for {chain domain} $domains {
    dict set chains $chain [dict create domain $domain flops [dict get $flops $chain]]
  }
  return $chains
}

proc write_chain_list {chains file} {
  set channel [open $file w]
  puts $channel "chain\tposition\tdomain\tinstance"
  foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain flops] {
      puts $channel "$chain\t$position\t[dict get $chains $chain domain]\t$name"
      incr position
    }
  }
  close $channel
}

proc scan_output_net {flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "$::prefix[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]_Q"]
    $pin connect $net
  }
  return $net
}

# Put a new flop into the chain of its own domain whose flop lies nearest,
# after that flop, or before it where it ends its chain
proc splice_flop {chains flop} {
  set domain [clock_domain $flop]
  set candidates {}
  dict for {chain data} $chains {
    if {[dict get $data domain] ne $domain} {
      continue
    }
    foreach name [dict get $data flops] {
      lappend candidates [find_inst $name]
    }
  }
  if {[llength $candidates] == 0} {
    error "no chain of domain $domain for [$flop getName]"
  }
  set neighbour [nearest $flop $candidates]
  set name [$neighbour getName]
  dict for {chain data} $chains {
    set flops [dict get $data flops]
    set index [lsearch -exact $flops $name]
    if {$index >= 0} {
      break
    }
  }
  if {$index < [llength $flops] - 1} {
    set next [find_inst [lindex $flops [expr {$index + 1}]]]
    reconnect $flop SCD [scan_output_net $neighbour]
    reconnect $next SCD [scan_output_net $flop]
    set flops [linsert $flops [expr {$index + 1}] [$flop getName]]
  } else {
    reconnect $flop SCD [[$neighbour findITerm SCD] getNet]
    reconnect $neighbour SCD [scan_output_net $flop]
    set flops [linsert $flops $index [$flop getName]]
  }
  dict set chains $chain flops $flops
  return [list $chains $chain $domain $name]
}

# Take a flop out of its chain: its successor on the list, or the chain's
# scan output buffer, takes its scan input. Hold buffers on the old link
# are left to the sweep.
proc unsplice_flop {chains flop} {
  set name [$flop getName]
  set index -1
  dict for {chain data} $chains {
    set flops [dict get $data flops]
    set index [lsearch -exact $flops $name]
    if {$index >= 0} {
      break
    }
  }
  if {$index < 0} {
    error "$name is on no chain"
  }
  set input [[$flop findITerm SCD] getNet]
  if {$index < [llength $flops] - 1} {
    reconnect [find_inst [lindex $flops [expr {$index + 1}]]] SCD $input
  } else {
    reconnect [find_inst scan_out_buffer_$chain] A $input
  }
  dict set chains $chain flops [lreplace $flops $index $index]
  return $chains
}

# Violations in the router's report. A report with text but no violation
# that can be read stops the stage.
proc count_drc {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "cannot read the router's DRC report $file"
  }
  return $count
}
