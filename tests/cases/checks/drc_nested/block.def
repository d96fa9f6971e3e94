# A hand-written stand-in for a hardened block, for the bad-input test of
# checks/drc_nested_macros.py: one SRAM, mirrored, inside a 20 x 90 um die.
VERSION 5.8 ;
DESIGN spu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 90000 ) ;
COMPONENTS 1 ;
    - u_q/u_macro fakeram_256x64 + FIXED ( 2000 1000 ) FN ;
END COMPONENTS
END DESIGN
