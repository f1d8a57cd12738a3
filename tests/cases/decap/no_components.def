VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 370 BY 1 STEP 54 0 ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -48 ) ( 48 48 ) + PLACED ( 0 5000 ) E ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_crossbar.out_reg\[3\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
