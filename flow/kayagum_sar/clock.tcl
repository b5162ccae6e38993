# Kayagum-SAR clock trees, a first draft that CI does not run yet
source [file join [file dirname [info script]] setup.tcl]
load_stage placed
read_constraints
free_scan_enable
set block [ord::get_db_block]

# The tree builder would give the SRAM clock pins a macro tree of their
# own, early against the flops, which turns every address and data pin into
# a hold repair. They come off the clock nets here and go back on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um -repair_clock_nets

# Each SRAM clock pin joins the leaf net of the nearest ring_clk flop, so it
# sees the latency of the registers around the macro
set ring_flops {}
foreach flop [scan_flops] {
  if {[clock_domain $flop] eq "ring_clk"} {
    lappend ring_flops $flop
  }
}
foreach iterm $macro_clocks {
  lassign [inst_center [$iterm getInst]] x y
  set nearest ""
  set best 1e18
  foreach flop $ring_flops {
    lassign [inst_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  $iterm connect [[$nearest findITerm CLK] getNet]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

# Latency and skew per domain. ring_clk and hclk must come out within
# 0.3 ns of each other; their balancing is the next step of this script.
report_clock_latency
report_clock_skew -setup
report_clock_slack

save_stage clock
