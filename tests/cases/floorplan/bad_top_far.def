# Written by bad_layout.tcl for make layout-check-bad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 137160 39690 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 38340 N DO 2500 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_lane0 sgr_lane + FIXED ( 11880 4320 ) N ;
    - buffer_rx_data0_0 BUFx2_ASAP7_75t_L + PLACED ( 15768 1080 ) N ;
    - buffer_rx_data0_1 BUFx2_ASAP7_75t_L + PLACED ( 19764 1080 ) N ;
    - buffer_rx_rst_n0 BUFx2_ASAP7_75t_L + PLACED ( 23760 1080 ) N ;
    - u_lane1 sgr_lane + FIXED ( 42680 4320 ) N ;
    - buffer_rx_data1_0 BUFx2_ASAP7_75t_L + PLACED ( 51570 1080 ) N ;
    - buffer_rx_data1_1 BUFx2_ASAP7_75t_L + PLACED ( 50544 1080 ) N ;
    - buffer_rx_rst_n1 BUFx2_ASAP7_75t_L + PLACED ( 54540 1080 ) N ;
    - u_lane2 sgr_lane + FIXED ( 73480 4320 ) N ;
    - buffer_rx_data2_0 BUFx2_ASAP7_75t_L + PLACED ( 77328 1080 ) N ;
    - buffer_rx_data2_1 BUFx2_ASAP7_75t_L + PLACED ( 81324 1080 ) N ;
    - buffer_rx_rst_n2 BUFx2_ASAP7_75t_L + PLACED ( 85320 1080 ) N ;
    - u_lane3 sgr_lane + FIXED ( 104280 4320 ) N ;
    - buffer_rx_data3_0 BUFx2_ASAP7_75t_L + PLACED ( 108162 1080 ) N ;
    - buffer_rx_data3_1 BUFx2_ASAP7_75t_L + PLACED ( 112158 1080 ) N ;
    - buffer_rx_rst_n3 BUFx2_ASAP7_75t_L + PLACED ( 116154 1080 ) N ;
    - buffer_core_rst_n BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - buffer_ring_rst_n BUFx2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - buffer_rsd_tready BUFx2_ASAP7_75t_L + PLACED ( 135810 1350 ) FS ;
    - buffer_host_tready BUFx2_ASAP7_75t_L + PLACED ( 59832 38340 ) N ;
END COMPONENTS
PINS 16 ;
    - rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 15880 0 ) N ;
    - rx_data0[1] + NET rx_data0[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 19880 0 ) N ;
    - rx_rst_n0 + NET rx_rst_n0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 23880 0 ) N ;
    - rx_data1[0] + NET rx_data1[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 46680 0 ) N ;
    - rx_data1[1] + NET rx_data1[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 50680 0 ) N ;
    - rx_rst_n1 + NET rx_rst_n1 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 54680 0 ) N ;
    - rx_data2[0] + NET rx_data2[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 77480 0 ) N ;
    - rx_data2[1] + NET rx_data2[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 81480 0 ) N ;
    - rx_rst_n2 + NET rx_rst_n2 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 85480 0 ) N ;
    - rx_data3[0] + NET rx_data3[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 108280 0 ) N ;
    - rx_data3[1] + NET rx_data3[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 112280 0 ) N ;
    - rx_rst_n3 + NET rx_rst_n3 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 116280 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 1485 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 1755 ) N ;
    - rsd_tready + NET rsd_tready + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 137160 1485 ) N ;
    - host_tready + NET host_tready + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 60000 39690 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 136080 1350 )
      NEW M1 0 ( 2000 1350 ) VIA12
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 136080 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 136080 1890 )
      NEW M1 0 ( 2000 1890 ) VIA12
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 136080 1890 )
      NEW M5 120 + SHAPE STRIPE ( 6384 1080 ) ( 6384 38610 )
      NEW M2 0 ( 6384 1350 ) VIA23
      NEW M3 0 ( 6384 1350 ) VIA34
      NEW M4 0 ( 6384 1350 ) VIA45
      NEW M2 0 ( 6384 1890 ) VIA23
      NEW M3 0 ( 6384 1890 ) VIA34
      NEW M4 0 ( 6384 1890 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 37184 1080 ) ( 37184 38610 )
      NEW M2 0 ( 37184 1350 ) VIA23
      NEW M3 0 ( 37184 1350 ) VIA34
      NEW M4 0 ( 37184 1350 ) VIA45
      NEW M2 0 ( 37184 1890 ) VIA23
      NEW M3 0 ( 37184 1890 ) VIA34
      NEW M4 0 ( 37184 1890 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 67984 1080 ) ( 67984 38610 )
      NEW M2 0 ( 67984 1350 ) VIA23
      NEW M3 0 ( 67984 1350 ) VIA34
      NEW M4 0 ( 67984 1350 ) VIA45
      NEW M2 0 ( 67984 1890 ) VIA23
      NEW M3 0 ( 67984 1890 ) VIA34
      NEW M4 0 ( 67984 1890 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 98784 1080 ) ( 98784 38610 )
      NEW M2 0 ( 98784 1350 ) VIA23
      NEW M3 0 ( 98784 1350 ) VIA34
      NEW M4 0 ( 98784 1350 ) VIA45
      NEW M2 0 ( 98784 1890 ) VIA23
      NEW M3 0 ( 98784 1890 ) VIA34
      NEW M4 0 ( 98784 1890 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 129584 1080 ) ( 129584 38610 )
      NEW M2 0 ( 129584 1350 ) VIA23
      NEW M3 0 ( 129584 1350 ) VIA34
      NEW M4 0 ( 129584 1350 ) VIA45
      NEW M2 0 ( 129584 1890 ) VIA23
      NEW M3 0 ( 129584 1890 ) VIA34
      NEW M4 0 ( 129584 1890 ) VIA45 ;
    - VSS + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 136080 1080 )
      NEW M1 0 ( 2000 1080 ) VIA12
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 136080 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 136080 1620 )
      NEW M1 0 ( 2000 1620 ) VIA12
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 136080 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 136080 2160 )
      NEW M1 0 ( 2000 2160 ) VIA12
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 136080 2160 )
      NEW M5 120 + SHAPE STRIPE ( 6576 1080 ) ( 6576 38610 )
      NEW M2 0 ( 6576 1080 ) VIA23
      NEW M3 0 ( 6576 1080 ) VIA34
      NEW M4 0 ( 6576 1080 ) VIA45
      NEW M2 0 ( 6576 1620 ) VIA23
      NEW M3 0 ( 6576 1620 ) VIA34
      NEW M4 0 ( 6576 1620 ) VIA45
      NEW M2 0 ( 6576 2160 ) VIA23
      NEW M3 0 ( 6576 2160 ) VIA34
      NEW M4 0 ( 6576 2160 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 37376 1080 ) ( 37376 38610 )
      NEW M2 0 ( 37376 1080 ) VIA23
      NEW M3 0 ( 37376 1080 ) VIA34
      NEW M4 0 ( 37376 1080 ) VIA45
      NEW M2 0 ( 37376 1620 ) VIA23
      NEW M3 0 ( 37376 1620 ) VIA34
      NEW M4 0 ( 37376 1620 ) VIA45
      NEW M2 0 ( 37376 2160 ) VIA23
      NEW M3 0 ( 37376 2160 ) VIA34
      NEW M4 0 ( 37376 2160 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 68176 1080 ) ( 68176 38610 )
      NEW M2 0 ( 68176 1080 ) VIA23
      NEW M3 0 ( 68176 1080 ) VIA34
      NEW M4 0 ( 68176 1080 ) VIA45
      NEW M2 0 ( 68176 1620 ) VIA23
      NEW M3 0 ( 68176 1620 ) VIA34
      NEW M4 0 ( 68176 1620 ) VIA45
      NEW M2 0 ( 68176 2160 ) VIA23
      NEW M3 0 ( 68176 2160 ) VIA34
      NEW M4 0 ( 68176 2160 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 98976 1080 ) ( 98976 38610 )
      NEW M2 0 ( 98976 1080 ) VIA23
      NEW M3 0 ( 98976 1080 ) VIA34
      NEW M4 0 ( 98976 1080 ) VIA45
      NEW M2 0 ( 98976 1620 ) VIA23
      NEW M3 0 ( 98976 1620 ) VIA34
      NEW M4 0 ( 98976 1620 ) VIA45
      NEW M2 0 ( 98976 2160 ) VIA23
      NEW M3 0 ( 98976 2160 ) VIA34
      NEW M4 0 ( 98976 2160 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 129776 1080 ) ( 129776 38610 )
      NEW M2 0 ( 129776 1080 ) VIA23
      NEW M3 0 ( 129776 1080 ) VIA34
      NEW M4 0 ( 129776 1080 ) VIA45
      NEW M2 0 ( 129776 1620 ) VIA23
      NEW M3 0 ( 129776 1620 ) VIA34
      NEW M4 0 ( 129776 1620 ) VIA45
      NEW M2 0 ( 129776 2160 ) VIA23
      NEW M3 0 ( 129776 2160 ) VIA34
      NEW M4 0 ( 129776 2160 ) VIA45 ;
END SPECIALNETS
NETS 28 ;
    - rx_data0[0] ( PIN rx_data0[0] ) ( buffer_rx_data0_0 A ) ;
    - buffer_rx_data0_0_out ( buffer_rx_data0_0 Y ) ( u_lane0 rx_data[0] ) ;
    - rx_data0[1] ( PIN rx_data0[1] ) ( buffer_rx_data0_1 A ) ;
    - buffer_rx_data0_1_out ( buffer_rx_data0_1 Y ) ( u_lane0 rx_data[1] ) ;
    - rx_rst_n0 ( PIN rx_rst_n0 ) ( buffer_rx_rst_n0 A ) ;
    - buffer_rx_rst_n0_out ( buffer_rx_rst_n0 Y ) ( u_lane0 rx_rst_n ) ;
    - rx_data1[0] ( PIN rx_data1[0] ) ( buffer_rx_data1_0 A ) ;
    - buffer_rx_data1_0_out ( buffer_rx_data1_0 Y ) ( u_lane1 rx_data[0] ) ;
    - rx_data1[1] ( PIN rx_data1[1] ) ( buffer_rx_data1_1 A ) ;
    - buffer_rx_data1_1_out ( buffer_rx_data1_1 Y ) ( u_lane1 rx_data[1] ) ;
    - rx_rst_n1 ( PIN rx_rst_n1 ) ( buffer_rx_rst_n1 A ) ;
    - buffer_rx_rst_n1_out ( buffer_rx_rst_n1 Y ) ( u_lane1 rx_rst_n ) ;
    - rx_data2[0] ( PIN rx_data2[0] ) ( buffer_rx_data2_0 A ) ;
    - buffer_rx_data2_0_out ( buffer_rx_data2_0 Y ) ( u_lane2 rx_data[0] ) ;
    - rx_data2[1] ( PIN rx_data2[1] ) ( buffer_rx_data2_1 A ) ;
    - buffer_rx_data2_1_out ( buffer_rx_data2_1 Y ) ( u_lane2 rx_data[1] ) ;
    - rx_rst_n2 ( PIN rx_rst_n2 ) ( buffer_rx_rst_n2 A ) ;
    - buffer_rx_rst_n2_out ( buffer_rx_rst_n2 Y ) ( u_lane2 rx_rst_n ) ;
    - rx_data3[0] ( PIN rx_data3[0] ) ( buffer_rx_data3_0 A ) ;
    - buffer_rx_data3_0_out ( buffer_rx_data3_0 Y ) ( u_lane3 rx_data[0] ) ;
    - rx_data3[1] ( PIN rx_data3[1] ) ( buffer_rx_data3_1 A ) ;
    - buffer_rx_data3_1_out ( buffer_rx_data3_1 Y ) ( u_lane3 rx_data[1] ) ;
    - rx_rst_n3 ( PIN rx_rst_n3 ) ( buffer_rx_rst_n3 A ) ;
    - buffer_rx_rst_n3_out ( buffer_rx_rst_n3 Y ) ( u_lane3 rx_rst_n ) ;
    - core_rst_n ( PIN core_rst_n ) ( buffer_core_rst_n A ) ;
    - ring_rst_n ( PIN ring_rst_n ) ( buffer_ring_rst_n A ) ;
    - rsd_tready ( PIN rsd_tready ) ( buffer_rsd_tready A ) ;
    - host_tready ( PIN host_tready ) ( buffer_host_tready A ) ;
END NETS
END DESIGN
