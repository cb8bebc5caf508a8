VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank.u_macro fakeram7_128x64 + FIXED ( 21000 16000 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 25000 2160 ) FS ;
END COMPONENTS
NETS 2 ;
    - lane_bit\[0\] ( u_inv_0 Y ) ( u_inv_1 A ) + USE SIGNAL
      + ROUTED M2 ( 3100 2295 ) ( 25100 * )
      NEW M1 ( 3100 2295 ) VIA12
      NEW M1 ( 25100 2295 ) VIA12 ;
    - lane_bit\[1\] ( u_inv_1 Y ) ( u_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
