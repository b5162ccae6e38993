VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 9 ;
    - launch sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10000 10880 ) N ;
    - capture sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40000 10880 ) N ;
    - hold_buffer_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 25000 10880 ) N ;
    - hold_buffer_2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 33000 10880 ) N ;
    - repair_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 60000 10880 ) N ;
    - tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5000 10880 ) N ;
    - fill_0 sky130_fd_sc_hd__fill_8 + PLACED ( 70000 10880 ) N ;
    - fill_1 sky130_fd_sc_hd__fill_8 + PLACED ( 80000 10880 ) N ;
    - decap_0 sky130_fd_sc_hd__decap_12 + PLACED ( 70000 13600 ) N ;
END COMPONENTS
END DESIGN
