VERSION 5.8 ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_input/_0001_ INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - mystery1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
