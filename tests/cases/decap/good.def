VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 270 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 1728 270 ) N ;
    - DECAP_2 DECAPx10_ASAP7_75t_R
      + SOURCE DIST + PLACED ( 2916 270 ) N ;
    - DECAP_3 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 540 ) FS ;
    - DECAP_4 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 540 ) FS ;
    - DECAP_5 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1620 540 ) FS ;
    - u_crossbar.out_reg\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4104 270 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5616 270 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -48 ) ( 48 48 ) + PLACED ( 0 5000 ) E ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_crossbar.out_reg\[3\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
