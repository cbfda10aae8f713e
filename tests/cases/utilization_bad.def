# the core of 59.94 x 43.2 um holds one link RAM and three cells, about 14%, far from 56%: check_utilization must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64260 47520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1110 BY 160 STEP 54 270 ;
COMPONENTS 6 ;
    - u_link.u_mem fakeram7_256x32 + FIXED ( 2160 2160 ) MY ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 21600 2160 ) N ;
    - u_b SDFHx1_ASAP7_75t_R + PLACED ( 22140 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 30240 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 40000 2160 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 40054 2160 ) N ;
END COMPONENTS
END DESIGN
