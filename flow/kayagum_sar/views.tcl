# Kayagum-SAR hand-off views, one view (and corner or mode) a session
source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set view $::env(VIEW)
set rules_of [dict create ss $rcx_rules_max tt $rcx_rules ff $rcx_rules_min]

switch $view {
  lef {
    load_stage final

    # The writer blocks each layer in use over the whole bounding box, the
    # notch included. Every such box is cut back to the L, so that the chip
    # can place and route in the notch. The notch pins stand 0.5 um inside
    # the die, so the cut runs along their outer ends and leaves the chip's
    # wires a way in.
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
    set box [[ord::get_db_block] getDieArea]
    set width [microns [$box xMax]]
    set height [microns [$box yMax]]
    set notch_x [expr {$width / 2 - $notch_pin_inset_um}]
    set notch_y [expr {$height / 2 + $notch_pin_inset_um}]
    set outline [list 0 0 0 $height $width $height $width $notch_y $notch_x $notch_y $notch_x 0]

    # The block's own outline, the L without the pin inset, goes in as
    # OVERLAP geometry, so that a chip placer can put the SerDes in the
    # notch. It comes last in OBS, because OpenROAD with a technology LEF
    # that has no OVERLAP layer (the kit's) drops every obstruction after it.
    set half_width [expr {$width / 2}]
    set half_height [expr {$height / 2}]
    set footprint [list 0 0 0 $height $width $height $width $half_height $half_width $half_height $half_width 0]

    set source [open $work/abstract.lef]
    set target [open $views/$design.lef w]
    set cut 0
    set overlap 0
    set obstructions 0
    while {[gets $source line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "RECT" && [lmap value [lrange $words 1 4] {expr {double($value)}}] eq [list 0.0 0.0 $width $height]} {
        set line "     POLYGON $outline ;"
        incr cut
      }
      if {$words eq "OBS"} {
        set obstructions 1
      } elseif {$obstructions && $words eq "END"} {
        puts $target "    LAYER OVERLAP ;"
        puts $target "     POLYGON $footprint ;"
        set obstructions 0
        incr overlap
      }
      puts $target $line
    }
    close $source
    close $target
    if {$cut == 0} {
      error "Abstract: no obstruction covers the bounding box, so none was cut back to the L"
    }
    if {$overlap != 1} {
      error "Abstract: $overlap OBS sections took the OVERLAP outline, expected one"
    }
    puts "Abstract: $cut obstructions cut back to the L, OVERLAP outline added"
  }

  spef {
    load_stage final
    set corner $::env(VIEW_CORNER)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $rules_of $corner]
    write_spef $views/${design}_$corner.spef
  }

  sdc {
    # All three corners, as the flow's last stages time them, so that the
    # port delays name a reference register that sits near the mean
    # latency at every corner
    load_stage final all
    foreach corner [dict keys $corner_libs] {
      read_spef -corner $corner $views/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc $views/${design}_$::env(VIEW_MODE).sdc
  }

  liberty {
    # One corner a session, because with several corners loaded the fast
    # model can take the slow corner's clock to output and hide hold misses
    # at the chip. The constraints are a copy without set_driving_cell,
    # which the model can otherwise add to every arc from the clock port.
    set corner $::env(VIEW_CORNER)
    set liberty_files [concat $kit/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib $sram_liberty_files]
    load_stage final
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name ${design}_$corner -cell_name $design $work/model_$corner.lib

    # Note on the SRAMs
    set source [open $work/model_$corner.lib]
    set target [open $views/${design}_$corner.lib w]
    puts $target "/* Corner $corner. The SRAM arcs come from their typical view at every corner, so figures through them are estimates. */"
    puts -nonewline $target [read $source]
    close $source
    close $target
  }
}
