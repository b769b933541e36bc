# Written by bad_layout.tcl for make layout-check-bad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 134400 140000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2448 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 138240 N DO 2448 BY 1 STEP 54 0 ;
TRACKS X 16 DO 2100 STEP 64 LAYER M7 ;
BLOCKAGES 7 ;
    - LAYER M7 RECT ( 6400 0 ) ( 12800 140000 ) ;
    - LAYER M7 RECT ( 25600 0 ) ( 32000 140000 ) ;
    - LAYER M7 RECT ( 44800 0 ) ( 51200 140000 ) ;
    - LAYER M7 RECT ( 64000 0 ) ( 70400 140000 ) ;
    - LAYER M7 RECT ( 83200 0 ) ( 89600 140000 ) ;
    - LAYER M7 RECT ( 102400 0 ) ( 108800 140000 ) ;
    - LAYER M7 RECT ( 121600 0 ) ( 128000 140000 ) ;
END BLOCKAGES
COMPONENTS 18 ;
    - u_lane0 sgr_lane + FIXED ( 11880 1080 ) N ;
    - u_lane1 sgr_lane + FIXED ( 64800 1080 ) N ;
    - u_lane2 sgr_lane + FIXED ( 48600 1080 ) N ;
    - u_lane3 sgr_lane + FIXED ( 99900 5400 ) N ;
    - u_sram fakeram_256x128 + FIXED ( 64800 51080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - inv0 INVx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - inv1 INVx1_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
    - inv2 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - inv3 INVx1_ASAP7_75t_L + PLACED ( 1674 1080 ) N ;
    - decap0 DECAPx1_ASAP7_75t_L + PLACED ( 1836 1080 ) N ;
    - decap1 DECAPx1_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
    - decap2 DECAPx1_ASAP7_75t_L + PLACED ( 2268 1080 ) N ;
    - decap3 DECAPx1_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - decap4 DECAPx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - decap5 DECAPx1_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
    - decap6 DECAPx1_ASAP7_75t_L + PLACED ( 3132 1080 ) N ;
    - decap7 DECAPx1_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - ord_tvalid + NET ord_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 60000 ) N ;
    - host_tvalid + NET host_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 40000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 134400 70000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 80000 ) N ;
    - rx_clk1 + NET rx_clk1 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 105000 0 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 90000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER M8 ( -100 -12 ) ( 100 12 ) + PLACED ( 60000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 134400 20000 )
      NEW M7 6352 + SHAPE STRIPE ( 3176 0 ) ( * 140000 )
      NEW M7 12704 + SHAPE STRIPE ( 19200 0 ) ( * 140000 )
      NEW M7 12704 + SHAPE STRIPE ( 38400 0 ) ( * 140000 )
      NEW M7 12704 + SHAPE STRIPE ( 57600 0 ) ( * 140000 )
      NEW M7 12704 + SHAPE STRIPE ( 76800 0 ) ( * 140000 )
      NEW M7 12704 + SHAPE STRIPE ( 96000 0 ) ( * 140000 )
      NEW M7 12704 + SHAPE STRIPE ( 115200 0 ) ( * 140000 )
      NEW M7 6352 + SHAPE STRIPE ( 131224 0 ) ( * 140000 ) ;
END SPECIALNETS
NETS 9 ;
    - ord_tvalid ( PIN ord_tvalid ) ;
    - host_tvalid ( PIN host_tvalid ) ;
    - core_clk ( PIN core_clk ) ;
    - ring_clk ( PIN ring_clk ) ;
    - rx_clk1 ( PIN rx_clk1 ) ;
    - spare_in ( PIN spare_in ) ;
    - reserved_track ( inv0 Y ) ( inv1 A )
      + ROUTED M2 ( 1300 1215 ) ( 1700 * )
      NEW M7 ( 7056 40000 ) ( * 60000 )
      NEW M6 ( 25936 50000 ) VIA67
      NEW M6 ( 25552 70000 ) VIA67 ;
    - high ( inv1 Y ) ( inv2 A )
      + ROUTED M8 ( 20000 100000 ) ( 40000 * ) ;
    - open ( inv2 Y ) ( inv3 A ) ;
END NETS
END DESIGN
