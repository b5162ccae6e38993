# PNG of a DEF, for the README and for looking at a stage
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen, LAYOUT_DEF and LAYOUT_PNG set.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Display controls need the GUI, which cannot write images here, so the
# supply wires and rows are dropped from this session instead: over the
# whole die they would hide the placement.
set block [ord::get_db_block]
if {![info exists ::env(LAYOUT_GRID)]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# With LAYOUT_KEEP set, only the macros and the cells whose names match it
# are drawn, without signal wires, to show where such cells lie
if {[info exists ::env(LAYOUT_KEEP)]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(LAYOUT_KEEP) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Standard cells are drawn only from about 1,400 pixels across this die
set width 1400
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width $::env(LAYOUT_PNG)
