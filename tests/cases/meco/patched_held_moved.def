VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 4 ;
    - u_drive_a INVx1_ASAP7_75t_R + PLACED ( 432 810 ) N ;
    - u_drive_b INVx1_ASAP7_75t_R + PLACED ( 432 1080 ) FS ;
    - u_gate NAND2xp33_ASAP7_75t_R + PLACED ( 1728 810 ) N ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 3024 810 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 4320 1080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 4320 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 4320 1350 ) ;
END SPECIALNETS
NETS 3 ;
    - net_a ( u_drive_a Y ) ( u_gate B ) + USE SIGNAL ;
    - net_b ( u_drive_b Y ) ( u_gate A ) + USE SIGNAL ;
    - net_y ( u_gate Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 2133 873 ) ( 3105 * )
      NEW M3 ( 3105 873 ) ( * 1161 )
      NEW M1 ( 2133 873 ) VIA12
      NEW M1 ( 3105 873 ) VIA12 ;
END NETS
END DESIGN
