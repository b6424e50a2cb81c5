# ============================================================================
# outline_square_bad.def : square die of the wrong size
# ============================================================================
# Square, but 180 um on a side against the derivative's 183.33 um, with its
# codeword buffer SRAM off the south edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gcdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 180000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_cwbuf.gen_bank\[0\].u_hard_ram.u_macro fakeram_256x64 + FIXED ( 60000 50000 ) FN ;
END COMPONENTS
END DESIGN
