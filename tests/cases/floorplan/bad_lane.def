VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 59000 1350 ) FS ;
END COMPONENTS
PINS 8 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 0 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 60000 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 60000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 31000 60000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 32000 60000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -12 0 ) ( 12 100 ) + PLACED ( 33000 60000 ) S ;
    - lane_word[0] + NET lane_word[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 30000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 40000 ) E ;
END PINS
NETS 7 ;
    - rx_clk ( PIN rx_clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ;
    - core_clk ( PIN core_clk ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ( flop_c SI ) ;
    - chain_a ( flop_a QN ) ;
    - chain_b ( flop_b QN ) ( PIN scan_out[0] ) ;
    - lane_word[0] ( PIN lane_word[0] ) ( flop_c QN ) ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
