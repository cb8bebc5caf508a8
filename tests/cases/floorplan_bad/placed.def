# A placed layout that breaks the floorplan and scan targets, with a scan enable behind one inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1771 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 37530 FS DO 1771 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_tracker.u_bank_0.u_sram.u_macro fakeram7_128x64 + FIXED ( 2160 2160 ) E ;
    - u_tracker.u_bank_1.u_sram.u_macro fakeram7_128x64 + FIXED ( 30000 2160 ) N ;
    - near_macro BUFx2_ASAP7_75t_L + PLACED ( 47500 10000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 30000 ) N ;
    - enable_inverter INVx1_ASAP7_75t_L + PLACED ( 80000 30000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 85000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - req_in_valid + NET req_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 100000 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 61000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 62000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 ) ;
END SPECIALNETS
NETS 6 ;
    - req_in_valid ( PIN req_in_valid ) ( near_macro A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( plain_flop CLK ) ( chain_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_inverter A ) + USE SIGNAL ;
    - scan_en_inverted ( enable_inverter Y ) ( chain_flop SE ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( near_macro Y ) + USE SIGNAL ;
END NETS
END DESIGN
