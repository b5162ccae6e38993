# Kayagum-SAR layout settings, by stage of the flow
# Plain "set name value" lines only: scripts/check_floorplan.py reads this file too.

# Floorplan
set util_target 0.45
set util_band 0.05
# Standard-cell area without taps, as measured on the legalized placement
# at RTL freeze (scan flops, port buffers and the scan_en tree included)
set cell_area_um2 633800
set die_aspect 0.8606
set outline_step_um 20
set core_margin_um 30
set macro_channel_um 60
set macro_halo_um 10
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
# The kit allows 15 um from any point of a well to its tap.
set tap_distance_um 14
set pin_layer_hor met3
set pin_layer_ver met2
set pin_length_um 1.0
set notch_pin_inset_um 0.5
set signal_layers met1-met4
set clock_layers met3-met4

# Pin sides, by port name pattern
set pins_north {ahb_* scan_mode scan_en scan_in* scan_out*}
set pins_west_lower {s_axis_*}
set pins_west_clock {port_clk port_rst_n}
set pins_west_upper {m_axis_*}
set pins_corner {ring_clk hclk scan_clk ring_rst_n hrst_n}
set pins_notch_vertical {tx_*}
set pins_notch_horizontal {rx_*}
set corner_reach_um 100
set tx_pin_pitch_um 5.0

# Macros, by instance and master
set seg_data_master sky130_sram_2kbyte_1rw1r_32x512_8
set ras_data_master sky130_sram_2kbyte_1rw1r_32x512_8
set context_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_orients {R0 MX MY R180}
# SRAM pins were reached best with the macro's top edge 0.8 um above a
# multiple of the 6.9 um global routing grid (15 met2 tracks).
set macro_gcell_um 6.9
set macro_top_offset_um 0.8

# Power grid
set power_net VPWR
set ground_net VGND
set ring_width_um 8.0
set ring_spacing_um 2.0
set ring_offset_um 2.0
set rail_width_um 0.48
set met4_width_um 1.6
set met4_pitch_um 50.0
set met5_width_um 3.2
set met5_pitch_um 60.0

# Scan
set scan_chains 16
set scan_domains {ring_clk hclk rx_clk port_clk}
set scan_enable_port scan_en
# First flop of every sync_cell and reset_sync, as synthesis names it
set sync_first_stage {*.stage1$*}
set scan_band_um 40
set scan_out_buffer sky130_fd_sc_hd__buf_2

# Global placement
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set place_density 0.35

# Corners: setup at the slow one, hold at all three
set slow_lib sky130_fd_sc_hd__ss_100C_1v60
set typical_lib sky130_fd_sc_hd__tt_025C_1v80
set fast_lib sky130_fd_sc_hd__ff_n40C_1v95

# Clock trees
set clock_mux_master sky130_fd_sc_hd__mux2_8
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# Inverters: a buffer tree reached 3.8 ns of insertion at ss
set clock_buffers {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_tree_buffer sky130_fd_sc_hd__clkinv_16
set clock_leaf_buffer sky130_fd_sc_hd__clkinv_8
set clock_cluster_size 30
set clock_cluster_diameter_um 200
set clock_max_slew_ns 0.15
set clock_max_skew_ns 0.3
# Tree nets whose loads see more than this on the estimates are split. The
# routed layout read 0.51 ns at sign-off where the estimates read 0.44.
set clock_split_slew_ns 0.4
set clock_ndr half
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_latency_tolerance_ns 0.15
set scan_clock_port scan_clk
set scan_clock_spacing_um 1200

# Repair after the trees
set setup_margin_ns 0.1
set hold_margin_ns 0.15
set hold_buffer_percent 10
set hold_prefix hold_buffer_
# Slew and load margins, in percent of the limits, for what extraction
# with the kit's max rules and detailed routing add at ss. At 20 the
# routed layout still had nets up to 4% over.
set slew_margin_pct 35
set cap_margin_pct 20

# Routing
# Capacity held back from global routing on each layer, so that detailed
# routing finds room at the pins
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# Fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
