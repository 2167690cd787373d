VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 374976 497426 ) ;
TRACKS X 16 DO 5859 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 7772 STEP 64 LAYER M7 ;
TRACKS X 12 DO 7812 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 7772 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
    - u_north dpd_tile + FIXED ( 25920 268736 ) N ;
    - u_south dpd_tile + FIXED ( 25920 25934 ) FS ;
END COMPONENTS
END DESIGN
