VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 7560 N DO 370 BY 1 STEP 108 0 ;
COMPONENTS 5 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 12960 7560 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 12636 7560 ) N ;
    - u_crossbar.out_reg\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 7560 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 7560 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 108 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -48 ) ( 48 48 ) + PLACED ( 0 15000 ) E ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -48 ) ( 48 48 ) + PLACED ( 40000 15000 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 8100 ) ( 40000 8100 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 7560 ) ( 40000 7560 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_crossbar.out_reg\[3\] CLK ) + USE CLOCK ;
    - n_qn3 ( u_crossbar.out_reg\[3\] QN ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 11232 7830 ) ( 12744 * )
      NEW M1 ( 12744 7830 ) VIA12 ;
    - n_inv ( _102_ Y ) ( _101_ A ) ( _101_ B ) ( u_crossbar.out_reg\[3\] D ) + USE SIGNAL ;
    - out ( PIN out ) ( _101_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
