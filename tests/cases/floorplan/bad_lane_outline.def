# Written by bad_layout.tcl for make layout-check-bad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 85500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 885 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
