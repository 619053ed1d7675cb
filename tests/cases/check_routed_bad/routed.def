VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routed_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 217 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 217 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 10120 106080 N DO 217 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - count\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20000 10880 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 10880 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + PLACED ( 10580 10880 ) N ;
END COMPONENTS
PINS 3 ;
    - fe_strobe + NET fe_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 300 60000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 60000 119700 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 60000 300 ) N ;
END PINS
END DESIGN
