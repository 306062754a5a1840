VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - u_sync.meta_q SDFHx1_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 39958 10044 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 5004 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 15012 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( chain_flop CLK ) ( u_sync.meta_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) + USE SIGNAL ;
    - chain_q ( chain_flop QN ) ( u_sync.meta_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.meta_q QN ) + USE SIGNAL ;
END NETS
SPECIALNETS 0 ;
END SPECIALNETS
END DESIGN
