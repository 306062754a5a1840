VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 100440 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 1824 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 99090 FS DO 1824 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lookup.g_desc\[0\].u_sram.u_macro fakeram_256x64 + FIRM ( 40000 40000 ) E ;
    - chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - spare_flop SDFHx1_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 100182 50220 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 20004 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 30036 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( chain_flop CLK ) ( spare_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop QN ) + USE SIGNAL ;
END NETS
SPECIALNETS 0 ;
END SPECIALNETS
END DESIGN
