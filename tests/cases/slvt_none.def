VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_out INVx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
