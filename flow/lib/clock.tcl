# Clock tree procedures: muxes, root buffers and latency matching

proc is_clock_repeater {master} {
  return [regexp {__(clk)?(buf|inv)_\d+$} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {__(clk)?inv_\d+$} [$master getName]]
}

# Clock mux whose functional input is on the port's net
proc clock_mux_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0" && [string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no clock mux on port $port"
}

# Nearest point of the L-shaped core to a point, a margin inside it
proc nearest_core_point {x y margin} {
  lassign [core_edges] x0 y0 x1 y1 notch_x notch_y
  set best ""
  set best_distance 1e18
  foreach arm [list [list $x0 $notch_y $x1 $y1] [list $x0 $y0 $notch_x $notch_y]] {
    lassign $arm ax0 ay0 ax1 ay1
    set px [expr {min(max($x, $ax0 + $margin), $ax1 - $margin)}]
    set py [expr {min(max($y, $ay0 + $margin), $ay1 - $margin)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# The placer pulls each clock mux toward scan_clk and scan_mode, up to
# 880 um from its functional clock pin, and the tree builder moves, copies
# and resizes it further. Each mux goes back beside its pin at the given
# size and is kept there with dont_touch, so the tree starts at the pin.
proc place_clock_muxes {ports master} {
  foreach port $ports {
    set mux [clock_mux_of $port]
    $mux swapMaster [[ord::get_db] findMaster $master]
    set pin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [nearest_core_point $x $y 5] px py
    $mux setLocation [dbu $px] [dbu $py]
    set_dont_touch [get_cells [$mux getName]]
    puts [format "%-36s beside %-8s at %7.1f %7.1f" [$mux getName] $port $px $py]
  }
}

# Mean latency at the register clock pins of a clock, late, at the
# slowest corner loaded
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  return [expr {$total / $count}]
}

# Clock buffers in series right behind a clock's port until its mean
# latency comes within a tolerance of the reference clock's. They sit
# ahead of the clock mux, so the shift tree keeps its own latency.
proc match_clock_latency {clock reference buffer tolerance} {
  set port [[ord::get_db_block] findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  lassign [nearest_core_point [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] 5] x y
  set index 0
  while {1} {
    estimate_parasitics -placement
    set gap [expr {[mean_register_latency $reference] - [mean_register_latency $clock]}]
    puts [format "%s mean latency %.3f ns behind %s with %d delay buffers" $clock $gap $reference $index]
    if {$gap < $tolerance} {
      break
    }
    if {$index >= 20} {
      error "$clock still $gap ns early after $index delay buffers"
    }
    insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $buffer \
      -buffer_name ${clock}_delay_$index -net_name ${clock}_delay_$index -location [list $x $y]
    incr index
  }
}

# Remove a buffer and give its loads to its driver
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output_term ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_term $iterm
    }
  }
  set output [$output_term getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$output getBTerms] {
    error "[$buffer getName] drives port [$bterm getName]"
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $inst setDoNotTouch $kept
  }
  odb::dbNet_destroy $output
}

# The tree builder puts its root cells on the port, ahead of the clock mux
# that stands beside it, which costs about 0.2 ns of insertion at ss. They
# go and the port drives the mux directly. An inverter tree puts a pair
# there. An odd count would leave scan_clk, on the mux's other input, with
# the wrong polarity at the registers, so that stops the stage.
proc remove_port_buffers {ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set inverted 0
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![is_clock_repeater [[lindex $loads 0] getMaster]]} {
        break
      }
      set cell [lindex $loads 0]
      set inverted [expr {$inverted ^ [is_inverter [$cell getMaster]]}]
      puts "Removed [$cell getName] behind $port"
      bypass_buffer $cell
    }
    if {$inverted} {
      error "$port drove an odd number of inverters ahead of its clock mux"
    }
  }
}

# Repair left scan_clk as one chain of buffers and inverters, so that it
# reached the hclk mux beside its pin by way of a loop 1,200 um long. The
# chain goes, and each far mux gets a line of clock buffers, one for each
# spacing of the way or part of it.
proc distribute_scan_clock {port domains buffer spacing} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set muxes [lmap domain $domains {clock_mux_of $domain}]
  set inputs [lmap mux $muxes {$mux findITerm A1}]

  set repeaters {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || $iterm in $inputs} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_repeater [$inst getMaster]]} {
        error "$port reaches [$inst getName], which is no clock mux"
      }
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach mux $muxes pin $inputs {
    $mux setDoNotTouch 0
    $pin disconnect
    $pin connect $net
  }
  foreach inst $repeaters {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }

  # Muxes within a tenth of the spacing hang on the port itself. The line
  # to each far mux starts with a buffer at the pin, which drives that line
  # alone.
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lassign [nearest_core_point [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] 5] x0 y0
  set index 0
  foreach mux $muxes {
    lassign [lmap value [inst_center $mux] {microns $value}] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {$length < $spacing / 10 ? 0 : int(ceil($length / $spacing))}]
    for {set step 0} {$step < $count} {incr step} {
      set share [expr {double($step) / $count}]
      set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set repeater [insert_buffer -buffer_cell $buffer -load_pins [get_pins "[$mux getName]/A1"] \
        -location $location -buffer_name scan_clk_repeater_$index -net_name scan_clk_line_$index]
      set_dont_touch $repeater
      incr index
    }
    set_dont_touch [get_cells [$mux getName]]
  }

  # The port drives the first domain's mux alone. With all four loads on
  # it, the port's own edge cost ring_clk 0.13 ns of insertion in shift
  # mode, against 0.04 ns on its functional pin, and took it over 3.5 ns.
  # The other lines share one buffer at the pin.
  set first [lindex $muxes 0]
  set others {}
  set held {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $first} {
      lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend held [get_cells [[$iterm getInst] getName]]
    }
  }
  unset_dont_touch $held
  set fanout [insert_buffer -buffer_cell $buffer -load_pins $others -location [list $x0 $y0] \
    -buffer_name scan_clk_fanout -net_name scan_clk_fanout]
  set_dont_touch [concat $held $fanout]
  puts "scan_clk: [llength $repeaters] repeaters removed, $index clock buffers on lines to [llength $muxes] muxes, [llength $others] loads behind the fanout buffer"
}


# The tree builder may hang a mux's trunk branches straight on its output,
# and a mux2_8 driving 0.17 pF of trunk gave 0.53 ns edges at ss. Such a
# mux gets a clock buffer beside it, which drives the branches. Where the
# mux drives one tree cell, the builder tends to put that cell several
# hundred microns away, toward the middle of the sinks, and the mux then
# takes 0.5 ns to drive the wire. That cell moves beside the mux.
proc buffer_clock_mux_outputs {domains buffer} {
  foreach domain $domains {
    set mux [clock_mux_of $domain]
    set loads {}
    set cells {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend cells [$iterm getInst]
      }
    }
    set location [lmap value [inst_center $mux] {microns $value}]
    if {[llength $loads] == 1} {
      set cell [lindex $cells 0]
      if {[is_clock_repeater [$cell getMaster]]} {
        lassign [inst_center $cell] x y
        lassign $location mx my
        set distance [expr {abs([microns $x] - $mx) + abs([microns $y] - $my)}]
        $cell setLocation [dbu $mx] [dbu $my]
        puts [format "%s: root cell %s moved %.0f um to the mux" $domain [$cell getName] $distance]
      }
      continue
    }
    set root [insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
      -buffer_name ${domain}_root_buffer -net_name ${domain}_root]
    set_dont_touch $root
    puts "$domain: root buffer for [llength $loads] branches"
  }
}
# The placer leaves a clock gate up to 580 um from the middle of its
# registers, since only its enable pulls on it, and the tree below the gate
# then has to cover the whole way. Each gate goes to the mean position of
# its registers (the nearest register, where that falls on a macro) and is
# held there while the tree is built. On the elastic buffer's gates, each
# with 129 registers over 900 um, this took 0.12 ns off rx_clk.
proc place_clock_gates {pattern} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [inst_center [$iterm getInst]]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {int($x / [llength $points])}]
    set y [expr {int($y / [llength $points])}]
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set best 1e18
        foreach point $points {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$distance < $best} {
            set best $distance
            lassign $point bx by
          }
        }
        set x $bx
        set y $by
        break
      }
    }
    lassign [inst_center $inst] gx gy
    set total [expr {$total + abs($gx - $x) + abs($gy - $y)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setDoNotTouch 1
    incr moved
  }
  puts [format "Clock gates: %d moved to their registers, %.0f um on average" $moved [expr {$moved ? [microns $total] / $moved : 0}]]
}

# Gates free again for repair
proc release_clock_gates {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# Clock buffers and inverters of the trees below the muxes, through the
# clock gates
proc clock_tree_cells {domains} {
  set cells {}
  set queue [lmap domain $domains {[[clock_mux_of $domain] findITerm X] getNet}]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_repeater $master]} {
        lappend cells $inst
      } elseif {![string match *dlclkp* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cells
}

# The tree builder hangs some branches on one cell at the middle of a long
# net, 2,300 um for two loads, whose far ends then see edges over the limit
# once routed (0.51 ns at ss, where sign-off allows 0.5). Such a cell gets
# a twin on the same input, beside it, which takes the loads on the far
# side of the net. Each half then drives half the wire.
proc split_clock_nets {domains limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set index 0
  foreach inst [clock_tree_cells $domains] {
    set output [[$inst getMaster] findMTerm X]
    set output_name [expr {$output eq "NULL" ? "Y" : "X"}]
    set net [[$inst findITerm $output_name] getNet]
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set pin [get_pins [string map {\[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst <= $limit || [llength $loads] < 2} {
      continue
    }

    # Loads past the cell along the net's longer side go to the twin
    lassign [inst_center $inst] x0 y0
    set xs [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 1}]
    set horizontal [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set far {}
    foreach iterm $loads x $xs y $ys {
      if {($horizontal && $x > $x0) || (!$horizontal && $y > $y0)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
      continue
    }

    set twin [odb::dbInst_create $block [$inst getMaster] split_clock_$index]
    set twin_net [odb::dbNet_create $block split_clock_net_$index]
    $twin_net setSigType CLOCK
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm $output_name] connect $twin_net
    foreach iterm $far {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $twin_net
      $load setDoNotTouch $kept
    }
    puts [format "%s: %.3f ns at its loads, %d of %d loads to a twin" [$inst getName] $worst [llength $far] [llength $loads]]
    incr index
  }
  puts "Clock nets split: $index"
}

# Leaf nets that reach only register clock pins, all of them more than a
# limit ahead of their domain's mean latency, get a clock buffer between
# their driver and their loads. The tree builder can leave a whole branch
# early where it balances gated against free branches.
proc delay_early_leaves {clock buffer limit} {
  estimate_parasitics -placement
  set mean [mean_register_latency $clock]
  set latest [dict create]
  set register_pins [dict create]
  foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]] {
    dict set register_pins [get_full_name $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival >= 1e9} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $latest $net] || $arrival > [dict get $latest $net]} {
      dict set latest $net $arrival
    }
  }

  set block [ord::get_db_block]
  set index 0
  dict for {net arrival} $latest {
    if {$arrival > $mean - $limit} {
      continue
    }
    set db_net [$block findNet $net]
    set driver [$db_net getFirstOutput]
    set registers_only 1
    foreach iterm [$db_net getITerms] {
      set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal] && ![dict exists $register_pins $name]} {
        set registers_only 0
      }
    }
    if {$driver eq "NULL" || !$registers_only} {
      continue
    }
    lassign [inst_center [$driver getInst]] x y
    insert_buffer -net [get_nets $net] -buffer_cell $buffer -buffer_name ${clock}_early_$index \
      -net_name ${clock}_early_net_$index -location [list [microns $x] [microns $y]]
    incr index
  }
  puts [format "%s: %d leaf nets more than %.2f ns ahead of the mean %.3f ns got a delay buffer" \
    $clock $index $limit $mean]
}

# Steps after the tree builder, the same at every grade: mux outputs,
# split nets and hclk's latency, then the port budgets against the built
# trees, legal placement and the reports
proc finish_clock_trees {} {
  global scan_domains clock_root_buffer clock_split_slew_ns clock_delay_buffer \
    clock_latency_tolerance_ns corner_libs build
  buffer_clock_mux_outputs $scan_domains $clock_root_buffer
  split_clock_nets $scan_domains $clock_split_slew_ns

  # hclk has a shallow tree, and its flops read ring_clk registers directly
  match_clock_latency hclk ring_clk $clock_delay_buffer $clock_latency_tolerance_ns

  # Port budgets follow the tree
  set ::clock_tree_built 1
  read_constraints
  free_scan_enable

  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies

  # Reports
  estimate_parasitics -placement
  foreach corner [dict keys $corner_libs] {
    puts "Clock latency at $corner"
    report_clock_latency -scenes $corner
  }
  report_cts -out_file $build/reports/clock_tree.rpt
  report_corner_slack
}
