VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 62640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 61290 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_tag0 fakeregfile_128x64 + FIXED ( 1080 27936 ) FN + HALO 3000 2000 3000 2000 ;
    - u_tag1 fakeregfile_128x64 + FIXED ( 13014 27936 ) FN + HALO 3000 2000 3000 2000 ;
    - u_held fakeram_256x64 + FIXED ( 24300 19536 ) N + HALO 3000 2000 3000 2000 ;
    - chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 5000 10270 ) FS ;
    - chain0_c SDFHx1_ASAP7_75t_R + PLACED ( 5000 10540 ) N ;
    - chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - chain1_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 10270 ) FS ;
    - chain1_c SDFHx1_ASAP7_75t_R + PLACED ( 30000 10540 ) N ;
    - output1 BUFx2_ASAP7_75t_SL + PLACED ( 32000 50000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -19980 -144 ) ( 19980 144 )
        + FIXED ( 21060 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 4044 62390 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 8076 62390 ) N ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 12108 62390 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 41870 40000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 20172 62390 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 24204 62390 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 28236 62390 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) + USE SIGNAL ;
    - chain0_a_q ( chain0_a QN ) ( chain0_b SI ) + USE SIGNAL ;
    - chain0_b_q ( chain0_b QN ) ( chain0_c SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_c QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) + USE SIGNAL ;
    - chain1_a_q ( chain1_a QN ) ( chain1_b SI ) + USE SIGNAL ;
    - chain1_b_q ( chain1_b QN ) ( chain1_c SI ) + USE SIGNAL ;
    - chain1_c_q ( chain1_c QN ) ( output1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( output1 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_a SE ) ( chain0_b SE ) ( chain0_c SE ) ( chain1_a SE ) ( chain1_b SE ) ( chain1_c SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain0_c CLK ) ( chain1_a CLK ) ( chain1_b CLK ) ( chain1_c CLK ) + USE CLOCK ;
END NETS
END DESIGN
