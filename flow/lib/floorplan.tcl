# Floorplan procedures: units, macro snapping, core edges, pin lines

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lowest y at or above y_min (or with "down", highest at or below) that puts
# the macro's top edge at the routing grid offset.
proc snap_macro_y {y_min height {direction up}} {
  set pitch $::macro_gcell_um
  set top [expr {$y_min + $height - $::macro_top_offset_um}]
  if {$direction eq "up"} {
    set steps [expr {ceil($top / $pitch)}]
  } else {
    set steps [expr {floor($top / $pitch)}]
  }
  return [expr {$steps * $pitch + $::macro_top_offset_um - $height}]
}

# Lowest x at or above x on the site grid
proc snap_x {x} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [microns [[$row getSite] getWidth]]
  return [expr {ceil($x / $site - 1e-6) * $site}]
}

# Core edges in microns as the rows came out: the box, and the notch's
# inner edges (x of the lower arm's east end, y of the upper arm's bottom)
proc core_edges {} {
  set x0 1e9
  set y0 1e9
  set x1 0
  set y1 0
  set notch_x 0
  set notch_y 1e9
  set die [[ord::get_db_block] getDieArea]
  set half_w [microns [expr {[$die xMax] / 2}]]
  set half_h [microns [expr {[$die yMax] / 2}]]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
    if {[microns [$box yMin]] < $half_h} {
      set notch_x [expr {max($notch_x, [microns [$box xMax]])}]
    }
    if {[microns [$box xMax]] > $half_w} {
      set notch_y [expr {min($notch_y, [microns [$box yMin]])}]
    }
  }
  return [list $x0 $y0 $x1 $y1 $notch_x $notch_y]
}

# Overlap of two boxes given as {x0 y0 x1 y1}, or "" where they do not meet
proc clip_box {box limit} {
  lassign $box ax0 ay0 ax1 ay1
  lassign $limit bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return ""
  }
  return [list $x0 $y0 $x1 $y1]
}

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Lower-left corner in microns, orientation as R0, MX, MY or R180
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Pins spread evenly along a straight piece of the die edge that faces
# north, south, east or west, each shape lying just inside the die
proc place_pin_line {pins layer facing x0 y0 x1 y1} {
  set count [llength $pins]
  set step_x [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set step_y [expr {$count > 1 ? ($y1 - $y0) / ($count - 1) : 0}]
  set half [expr {$::pin_length_um / 2}]
  switch $facing {
    west {
      set size [list $::pin_length_um 0.3]
      set x0 [expr {$x0 + $half}]
    }
    east {
      set size [list $::pin_length_um 0.3]
      set x0 [expr {$x0 - $half}]
    }
    south {
      set size [list 0.3 $::pin_length_um]
      set y0 [expr {$y0 + $half}]
    }
    north {
      set size [list 0.3 $::pin_length_um]
      set y0 [expr {$y0 - $half}]
    }
  }
  set index 0
  foreach pin $pins {
    set x [expr {$x0 + $index * $step_x}]
    set y [expr {$y0 + $index * $step_y}]
    if {$facing in {west east}} {
      set y [snap_to_track $layer y $y]
    } else {
      set x [snap_to_track $layer x $x]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -placed_status
    incr index
  }
}

# Nearest routing track of a layer, in microns. Pins off the tracks leave
# the router wires off the manufacturing grid.
proc snap_to_track {layer_name axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set steps [expr {round(double([dbu $value] - $origin) / $step)}]
  return [microns [expr {$origin + $steps * $step}]]
}

# Port names matching any of the patterns, in bit order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
