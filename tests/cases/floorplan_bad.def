# bank 2 sits 4 um west of its place, the timer table is mirrored, fr_valid is on the north edge and
# in_valid on the east, and no cells or chains are placed: check_floorplan must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 73440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2608 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 71010 N DO 2608 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_bank\[0\].u_bank.u_mem fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - g_bank\[1\].u_bank.u_mem fakeram_256x64 + FIXED ( 25920 2160 ) FN ;
    - g_bank\[2\].u_bank.u_mem fakeram_256x64 + FIXED ( 45680 2160 ) FN ;
    - g_bank\[3\].u_bank.u_mem fakeram_256x64 + FIXED ( 73440 2160 ) FN ;
    - u_link.u_mem fakeram7_256x32 + FIXED ( 97200 2160 ) FN ;
    - u_queue.u_mem fakeram7_128x64 + FIXED ( 2160 49680 ) FN ;
    - u_timer.u_mem fakeram7_128x64 + FIXED ( 126272 49680 ) FN ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 72588 73428 ) N ;
    - fr_valid + NET fr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40020 73428 ) N ;
    - dba_ready + NET dba_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120012 12 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 145140 36012 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - fr_valid ( PIN fr_valid ) + USE SIGNAL ;
    - dba_ready ( PIN dba_ready ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
