# u_port2 stands 12.096 um east of u_port1, over the 10 um limit, and u_port3 overlaps u_port2 by
# 0.432 um; the partition is the outline of channels_bad.lef: check_channels must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 789264 153360 ) ;
COMPONENTS 4 ;
    - u_port0 psc_port + FIXED ( 2160 6480 ) N ;
    - u_port1 psc_port + FIXED ( 195696 6480 ) N ;
    - u_port2 psc_port + FIXED ( 393120 6480 ) N ;
    - u_port3 psc_port + FIXED ( 578016 6480 ) N ;
END COMPONENTS
END DESIGN
