# Kayagum-SAR floorplan
source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]

# Outline from the target utilization
set macro_area 0.0
set measured_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set measured_cell_area [expr {$measured_cell_area + $area}]
  }
}

# Taps take a fixed share of the rows, so the core that gives the target
# counts them on both sides. The L core is the core box less a W/2 x H/2
# notch, because the margin moves the notch edges by as much as the box.
proc outline_for {cell_area} {
  set tap [[ord::get_db] findMaster $::tap_master]
  set tap_share [expr {[microns [$tap getWidth]] / (2.0 * $::tap_distance_um)}]
  set core [expr {($cell_area + $::macro_area * (1 - $tap_share)) / ($::util_target - $tap_share)}]
  set aspect $::die_aspect
  set margin $::core_margin_um
  set a [expr {0.75 * $aspect}]
  set b [expr {-2.0 * $margin * (1 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core}]
  set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set step $::outline_step_um
  return [list [expr {ceil($width / $step) * $step}] [expr {ceil($aspect * $width / $step) * $step}]]
}

lassign [outline_for $cell_area_um2] die_w die_h
lassign [outline_for $measured_cell_area] measured_w measured_h
puts [format "Outline %.0f x %.0f um from %.0f um2 of cells, %.0f um2 of macros" \
  $die_w $die_h $cell_area_um2 $macro_area]
puts [format "Measured cells %.0f um2 would give %.0f x %.0f um" \
  $measured_cell_area $measured_w $measured_h]

# L-shaped die and core
set margin $core_margin_um
set half_w [expr {$die_w / 2}]
set half_h [expr {$die_h / 2}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $half_w 0 $half_w $half_h $die_w $half_h $die_w $die_h 0 $die_h] \
  -core_area [list $margin $margin [expr {$half_w - $margin}] $margin \
    [expr {$half_w - $margin}] [expr {$half_h + $margin}] \
    [expr {$die_w - $margin}] [expr {$half_h + $margin}] \
    [expr {$die_w - $margin}] [expr {$die_h - $margin}] $margin [expr {$die_h - $margin}]]
make_tracks

lassign [core_edges] core_x0 core_y0 core_x1 core_y1 notch_x notch_y

# Segmentation buffer, south-west corner. In both arrays the lower row is
# upright and the upper row mirrored in y, so that all four dout1 faces
# open on the middle channel, and the west column is mirrored in x, so
# that both write address faces open on the channel between the columns.
set channel $macro_channel_um
set seg0 [find_macro u_seg_data0* $seg_data_master]
lassign [macro_size $seg0] macro_w macro_h
set west_x [snap_x [expr {$core_x0 + $channel}]]
set east_x [snap_x [expr {$west_x + $macro_w + $channel}]]
set lower_y [snap_macro_y [expr {$core_y0 + $channel}] $macro_h]
set upper_y [snap_macro_y [expr {$lower_y + $macro_h + $channel}] $macro_h]
place_macro_at $seg0 $west_x $lower_y MY
place_macro_at [find_macro u_seg_data1* $seg_data_master] $east_x $lower_y R0
place_macro_at [find_macro u_seg_data2* $seg_data_master] $west_x $upper_y R180
place_macro_at [find_macro u_seg_data3* $seg_data_master] $east_x $upper_y MX
set seg_box [list [expr {$west_x - $channel}] [expr {$lower_y - $channel}] \
  [expr {$east_x + $macro_w + $channel}] [expr {$upper_y + $macro_h + $channel}]]

# Reassembly buffer, north-west corner: din0 of the lower row faces the band
set ras_upper_y [snap_macro_y [expr {$core_y1 - $channel - $macro_h}] $macro_h down]
set ras_lower_y [snap_macro_y [expr {$ras_upper_y - $channel - $macro_h}] $macro_h down]
place_macro_at [find_macro u_ras_data0* $ras_data_master] $west_x $ras_lower_y MY
place_macro_at [find_macro u_ras_data1* $ras_data_master] $east_x $ras_lower_y R0
place_macro_at [find_macro u_ras_data2* $ras_data_master] $west_x $ras_upper_y R180
place_macro_at [find_macro u_ras_data3* $ras_data_master] $east_x $ras_upper_y MX
set ras_box [list [expr {$west_x - $channel}] [expr {$ras_lower_y - $channel}] \
  [expr {$east_x + $macro_w + $channel}] [expr {$ras_upper_y + $macro_h + $channel}]]

# Queue links and contexts, stacked by the inner corner with their dout1
# faces together and write ports toward the corner logic
set link [find_macro u_seg_link* $context_master]
lassign [macro_size $link] small_w small_h
set small_x [snap_x $half_w]
set link_y [snap_macro_y [expr {$notch_y + $channel}] $small_h]
set context_y [snap_macro_y [expr {$link_y + $small_h + $channel}] $small_h]
place_macro_at $link $small_x $link_y R0
place_macro_at [find_macro u_ras_context* $context_master] $small_x $context_y MX
set small_box [list [expr {$small_x - $channel}] [expr {$link_y - $channel}] \
  [expr {$small_x + $small_w + $channel}] [expr {$context_y + $small_h + $channel}]]

# Channels: soft keep-outs so that global placement leaves them to buffers
foreach box [list $seg_box $ras_box $small_box] {
  create_blockage -region $box -soft
}

# SerDes quarter: nothing placed or routed there. The routing obstructions
# stop 1 um short of the notch edges so that the pins there keep their
# spacing to them.
set quarter [list $half_w 0 $die_w $half_h]
create_blockage -region $quarter
set keep_out [list [expr {$half_w + 1}] 0 $die_w [expr {$half_h - 1}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keep_out {dbu $value}]
  }
}

# Pins. Horizontal edges take vertical-layer pins and vertical edges take
# horizontal-layer pins, below the ring layers. The router takes the
# notch itself for an obstruction, so pins there stop a spacing short of
# it.
set pin_gap 10.0
set pin_notch_x [expr {$half_w - $notch_pin_inset_um}]
set pin_notch_y [expr {$half_h + $notch_pin_inset_um}]
set corner_pins [ports_matching $pins_corner]
set corner_top [expr {$half_h - $margin - $pin_gap}]
set corner_bottom [expr {$corner_top - $pin_gap * ([llength $corner_pins] - 1)}]
place_pin_line $corner_pins $pin_layer_hor east $pin_notch_x $corner_top $pin_notch_x $corner_bottom

# The transmit pins stay near the inner corner, by the slot access logic
# that drives them, rather than spread down the whole notch edge
set tx_pins [lreverse [ports_matching $pins_notch_vertical]]
set tx_top [expr {$corner_bottom - 2 * $pin_gap}]
place_pin_line $tx_pins $pin_layer_hor east $pin_notch_x $tx_top \
  $pin_notch_x [expr {$tx_top - $tx_pin_pitch_um * ([llength $tx_pins] - 1)}]

# rx_clk, rx_rst_n and rx_start in the middle of the receive bus keep the
# rx_clk tree short
set rx_ports [ports_matching $pins_notch_horizontal]
set rx_data [lsearch -all -inline $rx_ports rx_data*]
set rx_other [lsearch -all -inline -not $rx_ports rx_data*]
set rx_half [expr {[llength $rx_data] / 2}]
set rx_pins [concat [lrange $rx_data 0 [expr {$rx_half - 1}]] $rx_other [lrange $rx_data $rx_half end]]
place_pin_line $rx_pins $pin_layer_ver south [expr {$small_x + $small_w + $channel}] $pin_notch_y \
  [expr {$die_w - $margin - $pin_gap}] $pin_notch_y

set band_bottom [expr {$upper_y + $macro_h + $channel}]
set band_top [expr {$ras_lower_y - $channel}]
set west_pins [concat [ports_matching $pins_west_lower] [ports_matching $pins_west_clock] \
  [ports_matching $pins_west_upper]]
place_pin_line $west_pins $pin_layer_hor west 0 [expr {$band_bottom + $pin_gap}] \
  0 [expr {$band_top - $pin_gap}]

set north_pins [ports_matching $pins_north]
place_pin_line $north_pins $pin_layer_ver north [expr {$east_x + $macro_w + $channel + $pin_gap}] $die_h \
  [expr {$die_w - $margin - $pin_gap}] $die_h

# Rows under the macros and their halos go, then taps
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
tapcell -distance $tap_distance_um -tapcell_master $tap_master

# Supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

check_macros
check_pins_placed
save_stage floorplan
