VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 10880 ) ;
COMPONENTS 4 ;
    - u_first sky130_fd_sc_hd__inv_1 + PLACED ( 1380 2720 ) N ;
    - u_second sky130_fd_sc_hd__inv_1 + PLACED ( 2760 2720 ) N ;
    - u_third sky130_fd_sc_hd__buf_1 + PLACED ( 4140 5440 ) FS ;
    - clk_pad_06992 sky130_fd_sc_hd__clkbuf_2 + SOURCE TIMING + PLACED ( 6900 5440 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 20240 2720 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 0 8160 ) ( 20240 8160 ) ;
END SPECIALNETS
NETS 3 ;
    - net_a ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED met1 ( 1610 2890 ) ( 2990 * ) ;
    - net_b ( u_second Y ) ( u_third A ) + USE SIGNAL
      + ROUTED met1 ( 3220 2890 ) ( 4370 * )
      NEW met2 ( 4370 2890 ) ( * 5610 ) ;
    - clk_pad_06993 ( u_third X ) ( clk_pad_06992 A ) + USE CLOCK
      + ROUTED met1 ( 4600 5610 ) ( 7130 * ) ;
END NETS
END DESIGN
