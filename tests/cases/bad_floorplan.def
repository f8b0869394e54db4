VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 40320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 666 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_window.g_window\[0\].u_regfile.u_macro fakeregfile_64x64 + FIXED ( 2160 10000 ) FN ;
    - u_window.g_window\[1\].u_regfile.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) S ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - chain_second SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - left_out SDFHx1_ASAP7_75t_R + PLACED ( 12000 2430 ) FS ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 3012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 9012 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 6012 40320 ) S ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - link ( chain_first QN ) ( chain_second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_second QN ) + USE SIGNAL ;
END NETS
END DESIGN
