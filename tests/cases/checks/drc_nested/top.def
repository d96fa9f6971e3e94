# A hand-written stand-in for the top, for the bad-input test of
# checks/drc_nested_macros.py: one block instance, flipped south.
VERSION 5.8 ;
DESIGN spu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 1 ;
    - u_slice0 spu_slice + FIXED ( 10000 5000 ) FS ;
END COMPONENTS
END DESIGN
