# Bad floorplan: the upper bank 0 is mirrored, one cell sits in a halo, the
# last channel of each row is 40 um or less and uncovered, fe_data[0] is on
# the east edge and dec_valid is on met5. It holds no standard cells, so the
# utilization check fails as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pennon_ofdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2881440 1925760 ) ;
ROW ROW_0 unithd 14720 10880 N DO 6200 BY 1 STEP 460 0 ;
ROW ROW_698 unithd 14720 1909440 FS DO 6200 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_split_upper.u_buffer.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 294720 1495620 ) N ;
    - u_fft\[1\].u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1078240 1514660 ) FS ;
    - u_fft\[1\].u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1638480 1514660 ) N ;
    - u_chan_upper.u_store.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2158260 1514660 ) N ;
    - u_split_lower.u_buffer.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 294720 10880 ) FS ;
    - u_fft\[0\].u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1078240 10880 ) FS ;
    - u_fft\[0\].u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1638480 10880 ) FS ;
    - u_chan_lower.u_store.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2118260 10880 ) FS ;
    - tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 14720 10880 ) N ;
    - intruder sky130_fd_sc_hd__inv_1 + PLACED ( 1080000 1508000 ) N ;
END COMPONENTS
PINS 3 ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2880940 600000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -500 -150 ) ( 500 150 ) + PLACED ( 2880940 900000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1030000 500 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 977820 1495620 ) ( 1078240 1912160 ) ;
    - PLACEMENT + SOFT RECT ( 1558020 1514660 ) ( 1638480 1912160 ) ;
    - PLACEMENT + SOFT RECT ( 977820 10880 ) ( 1078240 427420 ) ;
    - PLACEMENT + SOFT RECT ( 1558020 10880 ) ( 1638480 408380 ) ;
END BLOCKAGES
END DESIGN
