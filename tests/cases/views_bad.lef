VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO magpie_l2
  FOREIGN magpie_l2 0 0 ;
  CLASS BLOCK ;
  SIZE 2810.65 BY 1764.155 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 879.43 0.6 879.73 ;
    END
  END clk
  PIN core_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  0 1267.71 0.8 1268.01 ;
    END
  END core_req_ready
  PIN core_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 995.71 0.8 996.01 ;
    END
  END core_req_valid
  PIN err_corrected
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 901.21 0.8 901.51 ;
    END
  END err_corrected
  PIN fab_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2809.85 412.31 2810.65 412.61 ;
    END
  END fab_req_valid
  PIN fab_rsp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1021.55 0.8 1021.85 ;
    END
  END fab_rsp_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 870.95 0.8 871.25 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 862.21 0.8 862.51 ;
    END
  END scan_en
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2809.85 208.31 2810.65 208.61 ;
    END
  END scan_out[0]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 1750.88 2800.48 1752.48 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
      RECT  0 0 2810.65 1764.155 ;
  END
END magpie_l2

END LIBRARY
