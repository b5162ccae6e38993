VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 30 ;
    - bus_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20000 100000 ) N ;
    - delay_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 27000 100000 ) N ;
    - delay_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 34000 100000 ) N ;
    - delay_10 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 41000 100000 ) N ;
    - delay_11 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 48000 100000 ) N ;
    - delay_12 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 55000 100000 ) N ;
    - delay_13 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 62000 100000 ) N ;
    - delay_14 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 69000 100000 ) N ;
    - delay_15 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 76000 100000 ) N ;
    - delay_16 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 83000 100000 ) N ;
    - delay_17 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 90000 100000 ) N ;
    - delay_18 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 97000 100000 ) N ;
    - delay_19 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 104000 100000 ) N ;
    - delay_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 111000 100000 ) N ;
    - delay_20 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 118000 100000 ) N ;
    - delay_21 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 125000 100000 ) N ;
    - delay_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 132000 100000 ) N ;
    - delay_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 139000 100000 ) N ;
    - delay_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 146000 100000 ) N ;
    - delay_6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 153000 100000 ) N ;
    - delay_7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 160000 100000 ) N ;
    - delay_8 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 167000 100000 ) N ;
    - delay_9 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 174000 100000 ) N ;
    - delay_in sky130_fd_sc_hd__clkbuf_1 + PLACED ( 181000 100000 ) N ;
    - early_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 188000 100000 ) N ;
    - late_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 195000 100000 ) N ;
    - late_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 202000 100000 ) N ;
    - out_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 209000 100000 ) N ;
    - receive_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 216000 100000 ) N ;
    - stream_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 223000 100000 ) N ;
END COMPONENTS
PINS 6 ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 100980 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 100980 ) N ;
    - port_clk + NET port_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 102340 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 99620 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 98260 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 103700 ) N ;
END PINS
NETS 35 ;
    - d ( PIN d ) ( stream_0 D ) ( receive_0 D ) ( late_0 D ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( bus_0 CLK ) + USE SIGNAL ;
    - port_clk ( PIN port_clk ) ( stream_0 CLK ) + USE SIGNAL ;
    - q ( PIN q ) ( out_0 Q ) + USE SIGNAL ;
    - q0 ( late_1 D ) ( late_0 Q ) + USE SIGNAL ;
    - q1 ( late_1 Q ) ( early_0 D ) + USE SIGNAL ;
    - q2 ( early_0 Q ) ( bus_0 D ) + USE SIGNAL ;
    - q3 ( out_0 D ) ( bus_0 Q ) + USE SIGNAL ;
    - q4 ( receive_0 Q ) + USE SIGNAL ;
    - q5 ( stream_0 Q ) + USE SIGNAL ;
    - ring_0 ( delay_in X ) ( delay_0 A ) + USE SIGNAL ;
    - ring_1 ( delay_1 A ) ( delay_0 X ) + USE SIGNAL ;
    - ring_10 ( delay_9 X ) ( delay_10 A ) + USE SIGNAL ;
    - ring_11 ( delay_11 A ) ( delay_10 X ) + USE SIGNAL ;
    - ring_12 ( delay_12 A ) ( delay_11 X ) + USE SIGNAL ;
    - ring_13 ( delay_13 A ) ( delay_12 X ) + USE SIGNAL ;
    - ring_14 ( delay_14 A ) ( delay_13 X ) + USE SIGNAL ;
    - ring_15 ( delay_15 A ) ( delay_14 X ) + USE SIGNAL ;
    - ring_16 ( delay_16 A ) ( delay_15 X ) + USE SIGNAL ;
    - ring_17 ( delay_17 A ) ( delay_16 X ) + USE SIGNAL ;
    - ring_18 ( delay_18 A ) ( delay_17 X ) + USE SIGNAL ;
    - ring_19 ( delay_19 A ) ( delay_18 X ) + USE SIGNAL ;
    - ring_2 ( delay_2 A ) ( delay_1 X ) + USE SIGNAL ;
    - ring_20 ( delay_20 A ) ( delay_19 X ) + USE SIGNAL ;
    - ring_21 ( delay_21 A ) ( delay_20 X ) + USE SIGNAL ;
    - ring_22 ( late_1 CLK ) ( late_0 CLK ) ( delay_21 X ) + USE SIGNAL ;
    - ring_3 ( delay_3 A ) ( delay_2 X ) + USE SIGNAL ;
    - ring_4 ( delay_4 A ) ( delay_3 X ) + USE SIGNAL ;
    - ring_5 ( delay_5 A ) ( delay_4 X ) + USE SIGNAL ;
    - ring_6 ( delay_6 A ) ( delay_5 X ) + USE SIGNAL ;
    - ring_7 ( delay_7 A ) ( delay_6 X ) + USE SIGNAL ;
    - ring_8 ( delay_8 A ) ( delay_7 X ) + USE SIGNAL ;
    - ring_9 ( delay_9 A ) ( delay_8 X ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( out_0 CLK ) ( early_0 CLK ) ( delay_in A ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( receive_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
