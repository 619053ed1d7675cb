VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 30000 ) ;
ROW ROW_0 unithd 5000 5000 N DO 80 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - count\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5000 5000 ) N ;
    - count\[1\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 14200 5000 ) N ;
    - count\[2\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 23400 5000 ) N ;
    - _101_ sky130_fd_sc_hd__xor2_1 + PLACED ( 32600 5000 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 36280 5000 ) N ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 40000 5000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 43680 5000 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + PLACED ( 44140 5000 ) N ;
END COMPONENTS
END DESIGN
