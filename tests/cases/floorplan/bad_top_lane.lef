# Written by bad_layout.tcl for make layout-check-bad
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sgr_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
  SYMMETRY X Y ;
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 0 4.012 0.084 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 0 8.012 0.084 ;
    END
  END rx_data[1]
  PIN rx_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.988 0 12.012 0.084 ;
    END
  END rx_rst_n
END sgr_lane
END LIBRARY
