# Written by bad_layout.tcl for make layout-check-bad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - decap_0_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - decap_0_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - decap_0_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 1080 ) N ;
    - inv0 INVx1_ASAP7_75t_SL + PLACED ( 4752 1080 ) N ;
    - inv1 INVx1_ASAP7_75t_SL + PLACED ( 4914 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - decap_1_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
    - decap_1_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 1350 ) FS ;
    - decap_1_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 1350 ) FS ;
    - inv2 INVx1_ASAP7_75t_L + PLACED ( 4752 1350 ) FS ;
    - inv3 INVx1_ASAP7_75t_L + PLACED ( 4914 1350 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - decap_2_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
    - decap_2_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
    - decap_2_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 1620 ) N ;
    - tap3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - decap_3_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 1890 ) FS ;
    - decap_3_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 1890 ) FS ;
    - decap_3_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 1890 ) FS ;
    - tap4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - decap_4_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 2160 ) N ;
    - decap_4_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 2160 ) N ;
    - decap_4_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 2160 ) N ;
    - tap5 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
    - decap_5_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 2430 ) FS ;
    - decap_5_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 2430 ) FS ;
    - decap_5_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 2430 ) FS ;
    - tap6 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - decap_6_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 2700 ) N ;
    - decap_6_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 2700 ) N ;
    - decap_6_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 2700 ) N ;
    - tap7 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2970 ) FS ;
    - decap_7_0 DECAPx10_ASAP7_75t_L + PLACED ( 1188 2970 ) FS ;
    - decap_7_1 DECAPx10_ASAP7_75t_L + PLACED ( 2376 2970 ) FS ;
    - decap_7_2 DECAPx10_ASAP7_75t_L + PLACED ( 3564 2970 ) FS ;
END COMPONENTS
PINS 2 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER M6 ( -100 -12 ) ( 100 12 ) + PLACED ( 4000 2000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 7560 1080 )
      NEW M8 1600 + SHAPE STRIPE ( 0 2000 ) ( 8640 2000 ) ;
END SPECIALNETS
NETS 3 ;
    - rx_clk ( PIN rx_clk ) ;
    - wired ( inv0 Y ) ( inv1 A )
      + ROUTED M2 ( 4900 1215 ) ( 5200 * )
      NEW M7 ( 5040 1080 ) ( * 3000 ) ;
    - open ( inv2 Y ) ( inv3 A ) ;
END NETS
END DESIGN
