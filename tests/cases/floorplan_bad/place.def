VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frl_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 57570 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_bank0 fakeregfile_128x64 + FIXED ( 10000 2160 ) N ;
    - u_bank1 fakeregfile_128x64 + FIXED ( 30000 2160 ) N ;
    - u_buffer fakeram_256x64 + FIXED ( 40000 40000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_valid[0] + NET rx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 30000 ) W ;
    - tx_valid[0] + NET tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 20000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 60000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 31000 60000 ) S ;
END PINS
NETS 4 ;
    - rx_valid[0] ( PIN rx_valid[0] ) ( flop_0 D ) + USE SIGNAL ;
    - tx_valid[0] ( PIN tx_valid[0] ) ( flop_1 QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
