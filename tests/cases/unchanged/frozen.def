VERSION 5.8 ;
DESIGN psc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 193104 97200 ) ;
COMPONENTS 2 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 10476 10260 ) N ;
END COMPONENTS
END DESIGN
