# The abstract read back with the kit's technology LEF, against the final DEF

foreach name {READBACK_LEF READBACK_DEF PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LEF READBACK FAIL: $name is not set"
    exit 1
  }
}
set design kayagum_sar
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "Mismatch: $text"
}

# Abstract
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set tech [[ord::get_db] getTech]

# The kit's technology has no OVERLAP layer. READBACK_OVERLAP_LAYER=1 adds
# one, as a chip team would to read the outline.
set overlap_layer [expr {[info exists ::env(READBACK_OVERLAP_LAYER)] && $::env(READBACK_OVERLAP_LAYER)}]
if {$overlap_layer} {
  odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "LEF READBACK FAIL: no macro $design in $::env(READBACK_LEF)"
  exit 1
}
set lef_units [$tech getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $lef_units}]
set height [expr {double([$master getHeight]) / $lef_units}]
puts "Abstract: $design, [$master getType], $width x $height um"

proc microns_of {values units} {
  lmap value $values {format %.3f [expr {double($value) / $units}]}
}

set lef_pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        {*}[microns_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $lef_units]]
    }
  }
  dict set lef_pins [$mterm getName] [lsort $shapes]
}

# Pins of the final DEF, from its PINS section
set channel [open $::env(READBACK_DEF)]
set def_units 0
set def_pins [dict create]
set section ""
set entry ""
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^PINS \d+} $line]} {
    set section pins
    continue
  }
  if {$section ne "pins"} {
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  append entry " " [string trim $line]
  if {![string match "*;" $entry]} {
    continue
  }
  set words [regexp -all -inline {\S+} $entry]
  set entry ""
  set name [lindex $words 1]
  set shapes {}
  set layer ""
  for {set index 2} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "LAYER"} {
      set layer [lindex $words [expr {$index + 1}]]
      set box [lmap position {3 4 7 8} {lindex $words [expr {$index + $position}]}]
    } elseif {$word in {PLACED FIXED}} {
      lassign [lrange $words [expr {$index + 2}] [expr {$index + 3}]] x y
      set orient [lindex $words [expr {$index + 5}]]
      if {$orient ne "N"} {
        puts "LEF READBACK FAIL: pin $name placed $orient, only N is read"
        exit 1
      }
      lassign $box x0 y0 x1 y1
      lappend shapes [list $layer {*}[microns_of [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] $def_units]]
    }
  }
  dict set def_pins $name [lsort $shapes]
}
close $channel
if {$def_units == 0 || [dict size $def_pins] == 0} {
  puts "LEF READBACK FAIL: no units or no pins read from $::env(READBACK_DEF)"
  exit 1
}
puts "Final DEF: [dict size $def_pins] pins, abstract: [dict size $lef_pins] pins"

# Side of a pin shape on the L. The notch is the south-east quarter.
proc side {x0 y0 x1 y1} {
  set tolerance 1.5
  set half_width [expr {$::width / 2}]
  set half_height [expr {$::height / 2}]
  if {$x0 <= $tolerance} { return west }
  if {$y1 >= $::height - $tolerance} { return north }
  if {$x1 >= $::width - $tolerance} { return east }
  if {$y0 <= $tolerance} { return south }
  if {$x0 >= $half_width - $tolerance && abs($y0 - $half_height) <= $tolerance} { return notch_horizontal }
  if {$y1 <= $half_height + $tolerance && abs($x1 - $half_width) <= $tolerance} { return notch_vertical }
  return inside
}

# Compare
set sides [dict create]
foreach name [lsort [dict keys $def_pins]] {
  if {![dict exists $lef_pins $name]} {
    fault "$name is in the DEF, not in the abstract"
    continue
  }
  set lef_shapes [dict get $lef_pins $name]
  set def_shapes [dict get $def_pins $name]
  if {[lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]] ne [lsort -unique [lmap shape $def_shapes {lindex $shape 0}]]} {
    fault "$name on [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]] in the abstract, [lsort -unique [lmap shape $def_shapes {lindex $shape 0}]] in the DEF"
    continue
  }
  if {$lef_shapes ne $def_shapes} {
    fault "$name shapes differ: abstract [lindex $lef_shapes 0], DEF [lindex $def_shapes 0]"
    continue
  }
  set lef_side [lsort -unique [lmap shape $lef_shapes {side {*}[lrange $shape 1 4]}]]
  set def_side [lsort -unique [lmap shape $def_shapes {side {*}[lrange $shape 1 4]}]]
  if {$lef_side ne $def_side} {
    fault "$name on side $lef_side in the abstract, $def_side in the DEF"
    continue
  }
  foreach shape $lef_shapes {
    set where [expr {$name in $supplies ? "supply_ring" : [side {*}[lrange $shape 1 4]]}]
    dict incr sides "$where [lindex $shape 0]"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} {
    fault "$name is in the abstract, not in the DEF"
  }
}
puts "Pin shapes by side and layer, alike in both:"
foreach key [lsort [dict keys $sides]] {
  puts [format "  %-18s %-5s %4d" {*}$key [dict get $sides $key]]
}

# Obstructions: none in the notch, and the OVERLAP outline where the
# technology has such a layer
set notch [list [expr {$width / 2}] 0 $width [expr {$height / 2}]]
set layers [dict create]
set areas [dict create]
set overlap_area 0.0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  lassign [microns_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $lef_units] x0 y0 x1 y1
  dict incr layers $name
  if {![dict exists $areas $name]} {
    dict set areas $name 0.0
  }
  dict set areas $name [expr {[dict get $areas $name] + ($x1 - $x0) * ($y1 - $y0)}]
  if {$x0 < [lindex $notch 2] && [lindex $notch 0] < $x1 && $y0 < [lindex $notch 3] && [lindex $notch 1] < $y1} {
    fault "obstruction on $name at $x0 $y0 $x1 $y1 reaches into the notch"
  }
  if {$name eq "OVERLAP"} {
    set overlap_area [expr {$overlap_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
puts "Obstruction boxes by layer: $layers"
set l_area [expr {0.75 * $width * $height}]

# Every routing layer is blocked over the L, less the pin inset at the
# notch, so that the chip routes over the block on none of them
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $areas $name]} {
    fault "no obstruction on $name"
  } elseif {abs([dict get $areas $name] - $l_area) > 0.01 * $l_area} {
    fault "obstructions on $name cover [format %.0f [dict get $areas $name]] um2, the L [format %.0f $l_area] um2"
  }
}
if {$overlap_area == 0} {
  if {$overlap_layer} {
    fault "no OVERLAP outline read, though the technology has the layer"
  } else {
    puts "OVERLAP: none read, the technology LEF has no OVERLAP layer"
  }
} elseif {abs($overlap_area - $l_area) > 1.0} {
  fault "OVERLAP covers $overlap_area um2, the L $l_area um2"
} else {
  puts "OVERLAP: [format %.0f $overlap_area] um2, the L without its notch"
}

if {[llength $faults] > 0} {
  puts "LEF READBACK FAIL: [llength $faults] mismatches"
  exit 1
}
puts "LEF READBACK PASS: [dict size $def_pins] pins alike in name, layer, shape and side, every routing layer blocked over the L"
