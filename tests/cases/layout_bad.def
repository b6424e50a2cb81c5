# ============================================================================
# layout_bad.def : placed design that breaks the floorplan and scan targets
# ============================================================================
# The die is not twice as wide as tall, the hard SRAM is not mirrored, a cell
# sits in the SRAM halo, in_valid is on the east edge, the only chain is
# broken and the supply pins are missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gcdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_cwbuf.gen_bank\[0\].u_hard_ram.u_macro fakeram_256x64 + FIXED ( 60000 2160 ) N ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_near SDFHx1_ASAP7_75t_R + PLACED ( 59500 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99988 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 12 ) N ;
END PINS
NETS 4 ;
    - in_valid ( PIN in_valid ) ( u_first D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - first_q ( u_first QN ) ( u_second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_near QN ) + USE SIGNAL ;
END NETS
END DESIGN
