# Abstract comparison bad case: the reference with tx_start moved 5 um down the notch edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kayagum_sar
  FOREIGN kayagum_sar 0 0 ;
  CLASS BLOCK ;
  SIZE 3500 BY 3020 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1587.08 3019 1587.38 3020 ;
    END
  END ahb_haddr[0]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1748.5 1449.95 1749.5 1450.25 ;
    END
  END ring_clk
  PIN rx_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2883.82 1510.5 2884.12 1511.5 ;
    END
  END rx_start
  PIN tx_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1748.5 1404.83 1749.5 1405.13 ;
    END
  END tx_start
  OBS
    LAYER OVERLAP ;
     POLYGON 0 0 0 3020.0 3500.0 3020.0 3500.0 1510.0 1750.0 1510.0 1750.0 0 ;
  END
END kayagum_sar
END LIBRARY
