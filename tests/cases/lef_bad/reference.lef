# Abstract of release 1.0, cut down to seven pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vervain_ra
  FOREIGN vervain_ra 0 0 ;
  CLASS BLOCK ;
  SIZE 139.32 BY 208.98 ;
  PIN agent_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.88 208.896 68.904 208.98 ;
    END
  END agent_clk
  PIN fab_rdat_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 160.368 0.084 160.392 ;
    END
  END fab_rdat_data[0]
  PIN fab_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.392 0.069 99.424 ;
    END
  END fab_req_valid
  PIN lnk_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.236 76.464 139.32 76.488 ;
    END
  END lnk_rx_valid
  PIN lnk_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  139.251 157.504 139.32 157.536 ;
    END
  END lnk_tx_valid
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.976 208.911 55.008 208.98 ;
    END
  END reg_rdata[19]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  126.56 3.231 128.16 205.749 ;
        RECT  115.76 3.231 117.36 205.749 ;
        RECT  104.96 3.231 106.56 205.749 ;
        RECT  94.16 3.231 95.76 205.749 ;
        RECT  83.36 3.231 84.96 205.749 ;
        RECT  72.56 3.231 74.16 205.749 ;
        RECT  61.76 3.231 63.36 205.749 ;
        RECT  50.96 3.231 52.56 205.749 ;
        RECT  40.16 3.231 41.76 205.749 ;
        RECT  29.36 3.231 30.96 205.749 ;
        RECT  18.56 3.231 20.16 205.749 ;
        RECT  7.76 3.231 9.36 205.749 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 139.32 208.98 ;
    LAYER LVTP ;
     RECT  0 0 139.32 208.98 ;
    LAYER RVTN ;
     RECT  0 0 139.32 208.98 ;
    LAYER RVTP ;
     RECT  0 0 139.32 208.98 ;
    LAYER SLVTN ;
     RECT  0 0 139.32 208.98 ;
    LAYER SLVTP ;
     RECT  0 0 139.32 208.98 ;
    LAYER M1 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M2 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M3 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M4 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M5 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M6 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M7 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M8 ;
     RECT  0 0 139.32 208.98 ;
    LAYER M9 ;
     RECT  0 0 139.32 208.98 ;
  END
END vervain_ra
END LIBRARY
