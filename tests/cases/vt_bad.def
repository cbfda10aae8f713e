# four of ten logic cells are SLVT (40%), over the 32% cap; fill and taps do not count: check_vt must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 14 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_d SDFHx1_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - u_e INVx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_f BUFx2_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
    - u_g SDFHx1_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
    - u_h AND2x2_ASAP7_75t_L + PLACED ( 6480 2430 ) FS ;
    - u_i OR2x2_ASAP7_75t_L + PLACED ( 7020 2430 ) FS ;
    - u_j INVx2_ASAP7_75t_L + PLACED ( 7560 2430 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8640 2160 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8694 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 2430 ) FS ;
END COMPONENTS
END DESIGN
