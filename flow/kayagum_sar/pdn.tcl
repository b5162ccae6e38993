# Kayagum-SAR power grid
source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
set block [ord::get_db_block]

# The SRAM pins on the top and bottom faces are on met4, so met4 straps
# stay out of the channel in front of each such face. Temporary met4
# obstructions keep the grid generator away and go once it is done.
set met4 [[ord::get_db_tech] findLayer met4]
set pin_keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [inst_box $inst] mx0 my0 mx1 my1
  set faces [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    foreach {face edge} [list bottom [expr {[$box yMin] - $my0}] top [expr {$my1 - [$box yMax]}]] {
      if {$edge < [dbu 1]} {
        dict lappend faces $face [$box xMin] [$box xMax]
      }
    }
  }
  set margin [dbu 10]
  set depth [dbu [expr {$macro_channel_um + $macro_gcell_um}]]
  dict for {face spans} $faces {
    set x0 [expr {[tcl::mathfunc::min {*}$spans] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$spans] + $margin}]
    if {$face eq "bottom"} {
      set keep_out [list $x0 [expr {$my0 - $depth}] $x1 $my0]
    } else {
      set keep_out [list $x0 $my1 $x1 [expr {$my1 + $depth}]]
    }
    lappend pin_keep_outs $keep_out
    lappend obstructions [odb::dbObstruction_create $block $met4 {*}$keep_out]
  }
}

# Rails, straps and the SRAMs' met4 rails joined from met5
set_voltage_domain -name Core -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width_um -pitch $met4_pitch_um \
  -offset [expr {$met4_pitch_um / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_width_um -pitch $met5_pitch_um \
  -offset [expr {$met5_pitch_um / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -macro -name sram -cells [list $seg_data_master $context_master] \
  -halo [list $macro_halo_um $macro_halo_um] -starts_with POWER
add_pdn_connect -grid sram -layers {met4 met5}
pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The grid generator draws some straps past the notch edges of the core,
# so every strap is clipped to the L and vias outside it go. A strap that
# the clip would narrow goes whole.
lassign [core_edges] x0 y0 x1 y1 notch_x notch_y
set arms [list [list $x0 $notch_y $x1 $y1] [list $x0 $y0 $notch_x $notch_y]]
foreach name [list $power_net $ground_net] {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      set shape [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      if {[$box isVia]} {
        lassign $shape bx0 by0 bx1 by1
        set x [expr {($bx0 + $bx1) / 2}]
        set y [expr {($by0 + $by1) / 2}]
        if {!(($x >= $x0 && $x <= $x1 && $y >= $notch_y && $y <= $y1) ||
              ($x >= $x0 && $x <= $notch_x && $y >= $y0 && $y <= $notch_y))} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ni {met4 met5}} {
        continue
      }
      if {[clip_box $shape [list $x0 $y0 $notch_x $y1]] eq $shape ||
          [clip_box $shape [lindex $arms 0]] eq $shape} {
        continue
      }
      set pieces {}
      lassign $shape bx0 by0 bx1 by1
      foreach arm $arms {
        set piece [clip_box $shape $arm]
        if {$piece eq ""} {
          continue
        }
        lassign $piece px0 py0 px1 py1
        if {($bx1 - $bx0 < $by1 - $by0 && $px1 - $px0 == $bx1 - $bx0) ||
            ($bx1 - $bx0 >= $by1 - $by0 && $py1 - $py0 == $by1 - $by0)} {
          lappend pieces $piece
        }
      }
      set layer [$box getTechLayer]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $wire $layer {*}[lmap value $piece {dbu $value}] STRIPE
      }
    }
  }
}

# An extension that would cross a macro, or come within the spacing rule
# of the other net's ring on the same layer, is left out
proc extend_strap {wire layer box blocked} {
  set shape [lmap value $box {dbu $value}]
  lassign $shape sx0 sy0 sx1 sy1
  set space [dbu $::ring_spacing_um]
  set near [list [expr {$sx0 - $space}] [expr {$sy0 - $space}] [expr {$sx1 + $space}] [expr {$sy1 + $space}]]
  foreach other [dict get $blocked macros] {
    if {[boxes_overlap $shape $other]} {
      return
    }
  }
  foreach other [dict get $blocked [$layer getName]] {
    if {[boxes_overlap $near $other]} {
      return
    }
  }
  odb::dbSBox_create $wire $layer {*}$shape STRIPE
}

# The ring command cuts its rectangle at the notch, so the L-shaped ring
# is drawn here: met5 on the horizontal edges, met4 on the vertical ones,
# power inside. Straps that end near the core edge are carried on to their
# own net's ring, and a second pass of the grid generator adds the vias.
# The generator stops a strap at its last crossing, which can lie up to a
# pitch short of the core edge, hence the reach of two pitches.
set met5 [[ord::get_db_tech] findLayer met5]
set half [expr {$ring_width_um / 2}]
set reach [expr {$ring_offset_um + 2 * $ring_width_um + $ring_spacing_um + 2 * max($met4_pitch_um, $met5_pitch_um)}]
set macro_boxes $pin_keep_outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [inst_box $inst] mx0 my0 mx1 my1
    set halo [dbu $macro_halo_um]
    lappend macro_boxes [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]
  }
}
set offsets [list $power_net [expr {$ring_offset_um + $half}] \
  $ground_net [expr {$ring_offset_um + $ring_width_um + $ring_spacing_um + $half}]]

# Edges of a ring at an offset outside the L-shaped core
proc ring_edges {offset} {
  lassign [core_edges] x0 y0 x1 y1 notch_x notch_y
  return [list [expr {$x0 - $offset}] [expr {$y0 - $offset}] [expr {$x1 + $offset}] \
    [expr {$y1 + $offset}] [expr {$notch_x + $offset}] [expr {$notch_y - $offset}]]
}

set ring_wires [dict create]
set ring_boxes [dict create]
foreach {name offset} $offsets {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  dict set ring_wires $name $wire
  lassign [ring_edges $offset] west south east north inner_x inner_y
  set corners [list $west $south $inner_x $south $inner_x $inner_y \
    $east $inner_y $east $north $west $north $west $south]

  foreach {ax ay} [lrange $corners 0 end-2] {bx by} [lrange $corners 2 end] {
    if {$ay == $by} {
      set box [list [expr {min($ax, $bx) - $half}] [expr {$ay - $half}] \
        [expr {max($ax, $bx) + $half}] [expr {$ay + $half}]]
      set layer $met5
    } else {
      set box [list [expr {$ax - $half}] [expr {min($ay, $by) - $half}] \
        [expr {$ax + $half}] [expr {max($ay, $by) + $half}]]
      set layer $met4
    }
    set shape [lmap value $box {dbu $value}]
    odb::dbSBox_create $wire $layer {*}$shape RING
    dict lappend ring_boxes $name [list [$layer getName] $shape]
  }
}

# Strap ends carried to their own net's ring, unless a macro or the other
# net's ring stands in the way
foreach {name offset} $offsets {
  set net [$block findNet $name]
  set wire [dict get $ring_wires $name]
  set blocked [dict create macros $macro_boxes met4 {} met5 {}]
  dict for {other boxes} $ring_boxes {
    if {$other ne $name} {
      foreach entry $boxes {
        dict lappend blocked {*}$entry
      }
    }
  }
  lassign [ring_edges $offset] west south east north inner_x inner_y
  set straps {}
  foreach strap_wire [$net getSWires] {
    foreach box [$strap_wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $box
      }
    }
  }
  foreach box $straps {
    set bx0 [microns [$box xMin]]
    set by0 [microns [$box yMin]]
    set bx1 [microns [$box xMax]]
    set by1 [microns [$box yMax]]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "met4"} {
      set floor [expr {$bx0 > $notch_x ? $inner_y : $south}]
      if {$by0 > $floor && $by0 - $floor < $reach} {
        extend_strap $wire $met4 [list $bx0 [expr {$floor - $half}] $bx1 $by0] $blocked
      }
      if {$by1 < $north && $north - $by1 < $reach} {
        extend_strap $wire $met4 [list $bx0 $by1 $bx1 [expr {$north + $half}]] $blocked
      }
    } elseif {$layer eq "met5"} {
      set wall [expr {$by0 < $notch_y ? $inner_x : $east}]
      if {$bx0 > $west && $bx0 - $west < $reach} {
        extend_strap $wire $met5 [list [expr {$west - $half}] $by0 $bx0 $by1] $blocked
      }
      if {$bx1 < $wall && $wall - $bx1 < $reach} {
        extend_strap $wire $met5 [list $bx1 $by0 [expr {$wall + $half}] $by1] $blocked
      }
    }
  }
}

pdngen -reset
define_pdn_grid -name ring -existing
add_pdn_connect -grid ring -layers {met4 met5}
pdngen

# Block supply pins: the ring itself
foreach {name offset} $offsets {
  set net [$block findNet $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

check_supplies
save_stage pdn
