VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1400000 ) ( 2000000 1400000 ) ( 2000000 700000 ) ( 1000000 700000 ) ( 1000000 0 ) ;
ROW ROW_0 unithd 20240 20400 N DO 2086 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 717400 N DO 4260 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 20240 1377280 N DO 4260 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_seg_data0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) N ;
    - u_seg_data1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 536540 ) FS ;
    - u_ras_context.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1100000 800000 ) E ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 900000 20400 ) N ;
    - u_queue.head$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1200000 1377280 ) N ;
    - u_sync.stage1$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1250000 1377280 ) N ;
    - scan_out_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 1300000 1377280 ) N ;
    - stray_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 1500000 300000 ) N ;
    - high_net_driver sky130_fd_sc_hd__buf_1 + PLACED ( 1400000 1377280 ) N ;
END COMPONENTS
PINS 5 ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 999500 660000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1200000 1399500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1300000 1399500 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 1000000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -500 ) ( 150 500 )
        + PLACED ( 1400000 1399500 ) N ;
END PINS
NETS 6 ;
    - ring_clk ( PIN ring_clk ) ( u_queue.head$_DFF_PP0_ CLK ) ( u_sync.stage1$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_queue.head$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - head ( u_queue.head$_DFF_PP0_ Q ) ( u_sync.stage1$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - sync_out ( u_sync.stage1$_DFF_PP0_ Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 X ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( high_net_driver A ) + USE SIGNAL
      + ROUTED met5 0 ( 1400000 1399000 ) ( 1400000 1380000 ) ;
END NETS
END DESIGN
